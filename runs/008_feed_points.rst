Run 008: feed points at the tapped straps, 3.0 um Metal5 straps
===============================================================

``make final THREADS=4`` built ``4da0b5e`` (RTL as at ``4f5d3cc``) through
detailed routing and the ECO on a scratch folder. It ran no sign-off and made
no views; it decided the grid and the next congestion fix.

Change
------

The power grid of run 007 with two changes (doc/floorplan.rst, Power grid):
the tapped TopMetal1 straps join the Metal1 rails only through the row
straps' crossings, and the row and macro Metal5 straps are 3.0 um wide
(2.4 and 2.2 um before). The grid stage printed::

  feed points: 5820 rail vias and pads taken off the tapped straps

The taps are where they were; ``power_sources.toml`` is unchanged.

Before the run, the router's grid solver on run 007's placement and instance
powers read the new grid at Metal1 0.34, Metal5 0.77, TopVia1 0.64 and
TopMetal1 0.57 times the allowed density (run 007's grid: 0.59, 0.79, 0.72
and 0.50 on the same solver). These are estimates; sign-off's own currents
come in run 009.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Global route overflow after the trees (edges)
     - 23 (Metal2 13, Metal4 10)
     - 18 (Metal2 12, Metal4 6)
   * - Setup on the global routes, func (ns)
     - not kept
     - +0.221
   * - Setup after the ECO, func (ns)
     - +0.260
     - +0.267
   * - Hold after the ECO, worst mode (ns)
     - +0.031 (shift, fast)
     - +0.070 (func and shift, fast)
   * - ECO cells
     - not kept
     - 230
   * - Router violations, unrouted nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0

All 18 overflowing edges lay at y = 1,288 to 1,303 um and x = 2,138 to
2,246 um, the mouth of the gap between ACC3 and ACC4 where it opens on the
lane band beside the read-data fences at the two macros' pin edges. This
led to the half-density mouths of run 009 (doc/floorplan.rst, Congestion).
