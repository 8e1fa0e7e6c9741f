Floorplan, power grid and placement
===================================

The block is a rectangle of about 1.6 to 1 with its 24 SRAMs in full-width
rows. The figures below are those of one run of ``make ci-flow`` at
``LANES`` = 12 on the RTL with the units' timing fixes (called the reference
run here), with the slow corner, the 5% derates and the 230 ps setup
uncertainty of the SDC. ``flow/floorplan.tcl``
computes the floorplan from the synthesized netlist, so it follows the RTL
and ``LANES`` on every run, and writes it to ``build/spello/2_floorplan.rpt``.

Outline
-------

Utilization is counted as the cell area after scan plus the macro area, over
the core. The floorplan counts every flop at the area of its scan twin,
because the scan swap follows the floorplan.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after scan
     - 1.881 mm2 (86,861 cells, 19,504 flops, run 016)
   * - Macro area
     - 2.361 mm2
   * - Core area at 62%
     - (1.881 + 2.361) / 0.62 = 6.84 mm2
   * - Core
     - 3,307.68 x 2,067.66 um (1.60 to 1), release 1.1's
   * - Die, with a margin of one row and two sites
     - 3,327.84 x 2,090.34 um, 6.956 mm2 (limit 6.96 mm2)

The north row needs four window banks, two spacings of 10 um and the AXI
channel of 60 um, which is 3,220 um. At twelve lanes the core is wider than
that at 1.6 to 1, so the aspect ratio sets the width and the height follows
from the area. The floorplan stops with an error if the die exceeds the
specification's 6.96 mm2.

Once a layout is released, its core is kept (``held_core`` in
``flow/settings.tcl``), so that the outline stays where the chip's
floorplan has it. The floorplan stops with an error if the cells would
fill the kept core more than a point above the planned utilization. Release
1.3's cells fill it to 62.0%; derived from the area, its core would have
been 1.44 um wider.

Rows and bands
--------------

Macros are only placed as R0 (pins down) or MX (pins up), because their
supply pins run upright on Metal4 and their signal pins are all on one long
edge. Each pin edge faces the logic that uses the macro.

.. list-table:: Rows and bands, bottom to top
   :header-rows: 1

   * - Row or band
     - y (um)
     - Holds
   * - South row, MX
     - 11.34 to 202.68
     - LB0, LB1, DCS packed from the west; south pins east of DCS
   * - Frame band
     - 202.68 to 680.40
     - edge unit, labeler, candidate filter, register port, test register, BIST
   * - Labeler row, R0
     - 680.40 to 900.17
     - PRL, EQ, BOX0, BOX1 from 100 um east of the core edge, 100 um apart
   * - Routing strip
     - 900.17 to 941.22
     - no cells
   * - Lower lane row, MX
     - 941.22 to 1,078.19
     - ACC6 to ACC11, with equal gaps of 112.8 um
   * - Lane band
     - 1,078.19 to 1,296.54
     - each lane's logic at its own accumulator, point bus
   * - Upper lane row, R0
     - 1,296.54 to 1,433.51
     - ACC0 to ACC5, with equal gaps of 112.8 um
   * - North band
     - 1,433.51 to 1,886.22
     - fetch unit, extractor, EPL (MX, 40 um over the upper lane row), warp
   * - North row, R0
     - 1,886.22 to 2,079.00
     - WB0, WB1 from the west, WB2, WB3 from the east

The height left by the macro rows is 1,179 um. Each band first gets its
halos and ten rows, and the rest is shared in proportion to the room that its
logic needs at the placement density of 0.68 (the north band also counts the
EPL and its halo). The logic areas of the reference run were 1.157 mm2 for the
frame band, 0.311 mm2 for the lane band and 0.411 mm2 for the north band, by
the top-level instance that holds each cell. Each lane row has seven equal
gaps, the two at the core's edges included (112.8 um at twelve lanes).

The labeler row spans most of the core width, and every route from the frame
band to the lanes and the north band has to pass it. On the netlist of the
first integration, with the row packed at 10 um, global route overflowed on
2,856 gcell edges, most of them on Metal2 in the row's gaps, and the detours
cost up to 5.7 ns at the lanes. The row therefore starts 100 um from the west
edge and keeps 100 um between its macros (``label_channel``), which brought
the same netlist down to 175 edges and +0.175 ns on the global routes.

The labeler row's channels and the lower lane row's gaps do not line up, so
every route between the frame band and the lanes jogs sideways between the
two rows. With 10 um there and the lane macros centred in equal pitches
(gaps of 65 um at the core's edges, 131 um between macros), global route
overflowed on 560 edges in run 006, most of them on Metal2 in the 65 um east
of the lower lane row and in the strip below it. The strip is now 40 um
(``lane_strip``) and free of cells, the lane rows have equal gaps, and the
EPL stands over the upper lane row with a strip of the same width below it,
which had the same fault on a smaller scale. Metal2's layer adjustment went
from 0.65 to 0.5 (see Congestion).

Halos and keep-outs
-------------------

- Every pin edge has a 40 um halo. Its first four rows (15.12 um) are an
  exclusive fence for the macro's read-data registers, and the rest is a hard
  placement blockage.
- The read-data registers are found by connection (a flop whose D pin is on
  a DOUT net). Read data goes straight into its register, so the buffers and
  inverter pairs that timing-driven global placement puts on DOUT nets are
  taken off first (40 buffers and 5 pairs in run 007's placement). Each
  register is then put on the fence row nearest its pin edge, beside its
  pin, legalized, fixed in place and kept, with its DOUT net, from every
  later repair. The row against an R0 macro's pin edge is cut under the
  macro, and registers set down there were moved up to 243 um along the
  fence before (run 006: 102 beyond 30 um, most at the upper lane row).
  ``check_floorplan.py`` measures every register against its own DOUT pin
  and fails beyond 30 um (``read_register_reach``) or on a DOUT net with any
  sink other than a D pin. It failed on run 006's placement (81 beyond
  30 um, 21 DOUT nets through buffers).
- Macros side by side are 10 um apart, and the gaps between them, the
  labeler row's channels and the 10 um strip between the labeler row and the
  lower lane row are hard blockages.
- Every SRAM's NWell runs out to its side edges, so a 2.5 um hard blockage
  lies along both sides of each macro, from one row below it to one row
  above. A cell's NWell reaches 0.24 um past its edge, so a cell closer than
  2.04 um leaves less than the kit's 1.8 um PWell width (NW.b1). Runs 004
  and 005 kept one marker, a tie cell 2.03 um east of the labeler's
  equivalence macro (1.79 um of PWell), the second with a 2 um blockage.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``pix_*``
     - west
     - beside the frame band
   * - ``plate_*``
     - east
     - beside the north band
   * - ``axi_*``
     - north
     - over the channel between WB1 and WB2 (1,589.44 to 1,738.56 um)
   * - all others
     - south
     - east of DCS

Pins lie on Metal3 (east and west) and on Metal2 and Metal4 (north and
south). Signals are routed on Metal1 to Metal5.

Power grid
----------

- Metal1 rails follow the rows and connect to the TopMetal1 straps by via
  stacks.
- TopMetal1 straps run upright, 3 um wide, with a VDD strap every 40 um and
  the VSS strap half a pitch from it. They are the block's supply pins.
- Metal5 row straps, 3.0 um wide, lie over every fifth VDD rail (a pitch of
  37.8 um), each with a VSS strap over the VSS rail above it. They keep 3 um
  clear of the macro grids. Where a row strap crosses a TopMetal1 strap of
  its net, a TopVia1 array of 3 x 3 cuts joins them and takes the place of
  the rail stack's own cut there. ``flow/pdn.tcl`` draws these straps
  itself, because pdngen wants every rail joined to a Metal5 layer above it
  and stops with PDN-0179.
- Over each SRAM a macro grid runs Metal5 straps across the Metal4 supply
  pins (``VDD!``, ``VDDARRAY!`` to VDD and ``VSS!`` to VSS), 3.0 um wide at a
  pitch of 20 um, joined to TopMetal1.
- A TopMetal1 strap that carries a tap joins the Metal1 rails only through
  the row straps: ``flow/pdn.tcl`` takes the rail stacks (Via1 to TopVia1
  and their Metal2 to Metal5 pads) off every other rail under it, outside
  the macros' keep-clear boxes, and prints how many it took.

The grid is sized for 1.25 times the workload's current at 70% of the
technology LEF's DC limits, which gives 0.98 mA a TopVia1 cut, 1.40 mA/um on
Metal5, 10.5 mA/um on TopMetal1 and 0.70 mA/um on Metal1. The workload draws
137.1 mW (run 005), 114 mA a net at 1.2 V and 143 mA at 1.25 times. With six
taps a rail, each tap feeds 23.8 mA.

- Without row straps (run 005) a TopMetal1 strap without a tap reached the
  taps only through the Metal1 rails and the macro grids. Sign-off's supply
  currents put the worst rail at 1.29 mA/um (1.84 times the allowed density)
  and the worst TopVia1 at 2.29 mA a cut (2.34 times), both beside taps.
- A tap's current now leaves its TopMetal1 strap through the row straps'
  crossings along it and spreads sideways in Metal5. The nearest crossings
  take the most, and a tap that sat on one put about half its current
  through it. The taps therefore stand midway between two row straps of
  their net (``flow/pdn.tcl`` moves them from the quarter heights to the
  nearest such point), so that two crossings share it. At 3 um the
  TopMetal1 strap holds three columns of cuts and a 3.0 um row strap three
  rows, nine cuts for 8.8 mA at the allowed density.
- The row strap pitch sets how much of Metal5 the grid takes from signal
  routing: two straps of 3.0 um in 37.8 um, with their spacing, hold back
  about 18% of its tracks (15% at 2.4 um).

.. list-table:: Current density at 1.25 times the workload, worst segment over the allowed density
   :header-rows: 1

   * - Layer
     - Run 006 (no row straps, sign-off)
     - Row straps (estimate)
     - Run 007 (row straps, sign-off)
     - Feed points (estimate)
     - Run 009 (feed points, sign-off)
   * - Metal1
     - 1.95
     - 0.58
     - 1.25
     - 0.34
     - 0.85
   * - Metal5
     - 0.93
     - 0.77
     - 0.90
     - 0.77
     - 0.87
   * - TopVia1
     - 2.33
     - 0.77
     - 0.73
     - 0.64
     - 0.64
   * - TopMetal1
     - 0.79
     - 0.51
     - 0.48
     - 0.57
     - 0.54

The estimates solve a grid with the router's own grid solver and read its
currents with ``scripts/check_current.py``. The row straps' estimate was
drawn on run 005's placement with run 005's instance powers; the same solver
read run 005's grid as 1.01 on Metal1, 0.76 on Metal5, 2.16 on TopVia1 and
0.85 on TopMetal1, so it reads Metal1 low by about half, and it did so again
on the new grid (0.58 against sign-off's 1.25). The static drop fell from
1.40% to 0.68% (VDD) and from 1.31% to 0.66% (VSS).

In run 007 Metal1 still missed. Its worst segment lay on a VSS rail 5.4 um
from the VSS tap at x = 1,700.08 um, under the tap's TopMetal1 strap. The
estimate's currents on run 007's placement showed why: every rail under a
tapped strap was joined to it by its own stack, so the tap's current also
left the strap through the rails beside it and ran sideways along them to
the next strap (a VDD rail at y = 521.64 um carried 0.29 mA over 65 um from
the tap's stack). The row straps took the rest. A wider strap on its own
cannot help there, and at 3.6 um or more the VDD and VSS row straps, 3.78 um
apart, leave less than the spacing rule between them.

The tapped straps therefore feed the rows only through the row straps'
crossings (feed points above): the rails under them are fed from the other
straps like any rail, and the row straps and macro straps are 3.0 um wide
for the current that now all passes through them. The estimate on run
007's placement and powers read Metal1 0.34, Metal5 0.77, TopVia1 0.64 and
TopMetal1 0.57, and a drop of about 1.0% on each net. Against sign-off on
run 007, that solver read Metal1 low by a factor of about 2.1, Metal5 by
1.14 and TopVia1 alike, so sign-off was expected near 0.72 on Metal1 and
0.88 on Metal5 (estimates). Run 009, the first sign-off of this grid, read
Metal1 0.85 (worst on a VDD rail at x = 502.23 um, y = 1,602.72 um, away
from the taps), Metal5 0.87, TopVia1 0.64 and TopMetal1 0.54 times the
allowed density, so every layer and via passes. Metal1 read above the
calibrated estimate of 0.72; the worst segment was not traced further. The
static drop is 0.67% on each net (0.68% and 0.66% in run 007).

The technology LEF is the one of the flow scripts' IHP platform, which
sign-off also reads. The kit's own LEF names the TopVia1 rule of the straps
``viaTop1Array``, and a DEF written with it does not load in sign-off.

The chip grid crosses the block on TopMetal2, two straps a rail near a
quarter and three quarters of the die height, the VDD strap midway between
two VDD row straps and the VSS strap 40 um above it. Each crossing gives
three taps, on the TopMetal1 strap of its net nearest to a sixth, a half and
five sixths of the width. ``flow/pdn.tcl`` finds these straps in the grid,
checks that every tap lies on a strap of its net, and writes the points to
``build/spello/power_sources.toml`` for sign-off, whose committed copy is
``signoff/power_sources.toml``.

.. list-table:: Supply taps, on TopMetal1 (um)
   :header-rows: 1

   * - Net
     - x
     - y
   * - VDD
     - 560.08, 1,680.08, 2,760.08
     - 525.42 and 1,583.82
   * - VSS
     - 580.08, 1,700.08, 2,780.08
     - 565.42 and 1,623.82

Placement
---------

Global placement is timing driven. The scan flops are swapped in before it
and stitched after it, so the placer sees no scan path. The placer buffers
high-fanout nets of its own accord, so the reset nets are marked dont_touch
while it runs and keep their single driver for the trees below.

After stitching, ``flow/place.tcl`` runs these steps:

1. The read-data registers are put back at their DOUT pins.
2. Reset trees are built (next section).
3. Every data port gets a buffer of its own (clock and constant ports
   aside), and each net that joins a port to its buffer alone is marked
   dont_touch, so later repair keeps the buffer.
4. ``repair_design`` fixes slew, capacitance and the fanout limit of 8 from
   the Liberty files. The scan enable and reset trees are dont_touch, and
   ``scan_en`` and ``test_mode`` are freed from case analysis for this step,
   so that the nets that they hold constant in func are repaired for scan
   test too.
5. The cells are legalized, and ``repair_timing`` repairs setup at the slow
   corner on the placement's wire estimate. Hold is left to the clock tree
   stage, because the clocks are still ideal.
6. The cells are legalized again and mirrored for wire length.

Reset trees
-----------

Each reset synchronizer drives its flops through a multiplexer that selects
the reset pin in test mode. Left to repair, the core reset (about 2,500 reset
pins) became a chain of buffers, and recovery failed by up to 15 ns in run
002.

Every net from a logic cell that drives more than 8 reset pins now gets a
tree by location before repair. Its pins are split in two along the longer
side of their bounding box until no group has more than 8, a ``buf_4`` at the
centre of each group drives it, and the buffers are grouped the same way
until one root buffer is left at the centre of all pins. ``buf_8`` repeaters
at most 400 um apart carry the synchronized reset from the multiplexer to
the root. Repair may resize these cells but does not rebuild the trees.
Tie nets are left to repair.

.. list-table:: Reset trees of the reference run
   :header-rows: 1

   * - Reset
     - Pins
     - Buffers
     - Levels
     - Repeaters
   * - Core reset (``u_core_reset``)
     - 2,501
     - 359
     - 4
     - 2
   * - Test register reset (``u_test_register.u_test_reset``)
     - 44
     - 7
     - 2
     - 1

The register port's own core reset drives 6 reset pins and needs no tree.
The scan stitch builds the scan enable tree in the same way, from the
``scan_en`` port (2,811 buffers in 5 levels and 4 repeaters in the reference
run). It also places each chain's scan-out gate at its port, because the
gate's output is constant in functional mode and so is not repaired there.

Timing at placement
-------------------

``make timing`` reads the placed design once for each mode with that mode's
SDC (``constraints/func.sdc``, ``mbist.sdc`` and ``shift.sdc``), estimates the
wires from the placement, and writes ``build/spello/4_place_timing.rpt`` with
WNS, TNS and the number of failing endpoints for each path group, the count
of slew, capacitance and fanout violations, and the 20 worst endpoints of
each mode. Each clock is a path group of its own, recovery and removal checks
fall in the asynchronous group, and ``set_max_delay`` bounds in the path delay
group.

.. list-table:: Setup at placement in the reference run (ns)
   :header-rows: 1

   * - Mode
     - Group
     - WNS
     - TNS
   * - func
     - clk
     - 0.230
     - 0
   * - func
     - asynchronous
     - 1.899
     - 0
   * - func
     - reg_clk
     - 2.909
     - 0
   * - func
     - tck
     - 24.441
     - 0
   * - mbist
     - clk
     - 0.230
     - 0
   * - mbist
     - asynchronous
     - 1.899
     - 0
   * - shift
     - tck
     - 22.909
     - 0
   * - shift
     - asynchronous
     - 22.827
     - 0

In both func and mbist the worst paths run from an SRAM's DOUT into its
read-data register (BOX1 first), whose 5.1 to 6.7 ns clock-to-output leaves
little for the wire. Before ``repair_timing`` the placement read 0.219 ns in
func. On the netlist of the first integration the same flow went from
-1.712 ns (TNS -22.3 ns, 119 endpoints) before ``repair_timing`` to 0.105 ns
after it. Hold is not judged here. No mode has a slew, capacitance or fanout violation on the
placement's wires.

Congestion
----------

``make groute`` runs global routing on the placed design and writes
``build/spello/5_groute.odb``. ``build/spello/5_groute.rpt`` holds the WNS
and TNS of func on the routes and the overflow by layer, and
``5_groute_congestion.rpt`` lists the overflowing gcells. Nets of more than
500 pins are not routed, because these are the clock nets, which the tree
stage rebuilds. The global route that counts is the one after the clock
trees (``make grt``, ``5_grt.rpt``), which detailed routing follows.

The layer adjustments hold back 65% of Metal1, 50% of Metal2 and Metal3 and
15% of Metal4 and Metal5. A crowded Metal2 slows detailed routing most on
this kit, but at 65% Metal2 left too few vertical tracks in the lane rows'
gaps, and detailed routing takes about a minute at this size. Metal1 keeps
65%, since the cells' pins take most of it.

.. list-table:: Global route after the clock trees, overflowing gcell edges
   :header-rows: 1

   * - Layer
     - Run 006
     - Run 007
     - Run 008
     - Run 009
     - Run 016
   * - Metal1
     - 98
     - 0
     - 0
     - 0
     - 0
   * - Metal2
     - 335
     - 13
     - 12
     - 3
     - 24
   * - Metal3
     - 36
     - 0
     - 0
     - 0
     - 0
   * - Metal4
     - 79
     - 10
     - 6
     - 1
     - 16
   * - Metal5
     - 12
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 560
     - 23
     - 18
     - 4
     - 40

In run 006 the overflow sat in the 65 um east of the lower lane row and in
the 10 um strip below it (see Rows and bands). The routing strip under the
labeler row, the equal gaps and Metal2 at 50% took the total to 101 edges on
a scratch build, most of them in the strip under the EPL, and that strip to
23 edges in run 007. These lie at the pin edge of ACC4, between ACC3 and
ACC4, each at most one track over, and detailed routing ended with no
violation.

Run 008 (the grid of Power grid, same floorplan) had 18 edges, all at
y = 1,288 to 1,303 um and x = 2,138 to 2,246 um: the mouth of the gap
between ACC3 and ACC4 where it opens on the lane band, beside the read-data
fences at the two macros' pin edges. Every vertical route past the upper
lane row turns into a gap there, and the cells placed in the mouth take the
tracks it needs. Each gap of the upper lane row, the two at the core's
edges included, now has a partial placement blockage at 50% density over
the pin halo's height on either side of the row's pin edge
(``flow/floorplan.tcl``). Run 009 has 4 edges: two in the same gap 43 um
above its mouth (x = 2,218 to 2,246 um, y = 1,339 um), one at the top of the
lower lane row's gap between ACC7 and ACC8 (x = 1,181 um, y = 1,073 um) and
one in the upper lane row's west edge gap (x = 115 um, y = 1,426 um), each
one or two tracks over the adjusted capacity, which the router reports as
having free tracks. Setup on the global routes rose from +0.221 to
+0.334 ns. Global
route therefore still does not end with no overflow; detailed routing ends
with no violation.

Release 1.3's placement (run 016, the same floorplan) crowds the same gap
harder: all 40 edges lie in 27 gcells between ACC3 and ACC4, at x = 2,138
to 2,246 um and 25 to 60 um above the row's pin edge, up to four tracks
over, on vertical routes of lanes 3 and 4, the fetch unit's BIST fail bits
and clock leaves. A half-density region raised to twice the pin halo moved
the crowding up the gap and gave 88 edges on a scratch build, so the
region stays as it is. Detailed routing again ends with no violation.

Release 1.4's placement (run 017) leaves that gap clear. Its 3 edges lie
at the corners of WB1 and WB2 where the AXI channel opens under the north
row (x = 1,584 to 1,735 um, y = 1,814 to 1,886 um), each one track over,
on Metal1 and Metal3. With the macro clock buffers at the macros the same
placement had 6 to 7 edges there and above the EPL; a half-density region
at the channel's mouth gave 3 to 4 edges on a scratch build but later
clock trees, and was not kept.

Clock trees to GDS
------------------

After placement the layout goes through the stages below, each one script of
``flow/`` with its own checkpoint under ``build/spello/``. The figures in
this part come from one run of ``make ci-flow`` and then ``make route-timing
eco final gds views check-layout`` at ``THREADS`` = 8 on the RTL that keeps
the extractor's row words as separate registers (called the back-end run
here).

.. list-table:: Stages after placement
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Time (s)
   * - ``spares``
     - ``spares.tcl``
     - ``4_spares.odb``
     - 1
   * - ``cts``
     - ``clock_tree.tcl``
     - ``5_cts.odb``
     - 115
   * - ``grt``
     - ``route_global.tcl``
     - ``5_grt.odb``
     - 115
   * - ``decap``
     - ``decap.tcl``
     - ``5_decap.odb``
     - 1
   * - ``route``
     - ``route_detail.tcl``
     - ``5_route.odb``, ``5_route.def``, ``5_route.spef``
     - 55
   * - ``clock-balance``
     - ``clock_balance.tcl``
     - ``5_clock.odb``, ``5_clock.spef``
     - 45 (run 017)
   * - ``eco``
     - ``eco.tcl``
     - ``6_eco.odb``
     - 70
   * - ``final``
     - ``final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 3
   * - ``gds``
     - ``stream_gds.py``, ``fill_gds.py``
     - ``6_final.gds``
     - 160
   * - ``views``
     - ``views.tcl``
     - ``build/views/``
     - 59

``make cts-timing`` and ``make route-timing`` run ``flow/timing.tcl`` once for
each mode on the tree and on the extracted routes. After the tree each
report also holds hold slack by path group at the fast corner, and the port
budgets count from the registers' mean clock arrival.

Clock trees
~~~~~~~~~~~

The tree builder runs on the functional constraints. The leaves drive at
most 8 pins, which is the fanout limit of the Liberty files
(``default_max_fanout``, which sign-off applies to clock nets too), and the
trees are built of ``buf_2`` to ``buf_16`` with a ``buf_16`` at each root.
The clock muxes, the clock gates and the two lockup latches are part of the
trees, so in scan shift ``tck`` reaches every flop through the same tree as
``clk`` and ``reg_clk`` do in func.

An SRAM's clock-to-output takes most of the period, so its clock must not
reach it later than its read-data registers. The SRAMs' clock pins are
taken off the clock before the tree is built. Afterwards each macro gets a
``buf_8`` of its own for its clock pins. The read-data registers load
through the wrapper's read clock gate, while the macro takes the wrapper's
clock ahead of that gate, so the buffer is driven from the net at the
gate's clock input (the gate with the most registers, where a wrapper has
two), or from a buffer level above it where that net has no room under the
fanout limit. The walk up the tree passes only through buffers. The buffer
stands beside the pin of that net nearest the macro's clock pins and
drives the rest of the way. Placed at the macro's pin edge, as up to
release 1.3, its input wire ran up to 700 um from a tap a few levels up
the tree, loaded that net and made every register below it up to 90 ps
late: on release 1.4's placement the latest register came at 2.716 ns on
placement estimates with the buffers at the macros and at 2.638 ns with
them at their taps. The stage stops with an error if any macro's clock arrives
later than its earliest read-data register, and ``build/spello/5_cts.rpt``
lists both arrivals for every macro. After the tree each macro's clock
arrives about 0.5 to 0.6 ns before its read-data registers at the slow
corner.

The ``clk`` tree from the floorplan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``clk`` has 19,587 flops, 152 clock gates and 39 SRAM clock pins, spread
over the whole core of 3,308 x 2,068 um. Its port sits on the south edge at
x = 2,494 um: west of x = 2,390 um the south edge is taken by the south
macro row, and the clock and reset ports stand together east of it. The
clock mux is placed beside the port. The flop farthest from the port, at
the north-west corner, is about 4,500 um away along the rows and columns.

The figures below come from trials of the tree stage alone on run 009's
placed database (``4_spares.odb``), judged by the clock report on placement
estimates (``runs/010_tree_trials.rst``); the routed figures of the chosen
tree are in the run records.

- *Trunk.* Run 009's tree reached the middle of the core only after 1.42 ns:
  its levels 2 to 6 were single ``buf_16`` driving 930 to 1,870 um each,
  by way of the east edge (6,500 um of net for 2,000 um of distance). A
  ``buf_16`` drives 600 to 1,000 um of clock wire in 0.17 to 0.22 ns at the
  slow corner, so the distance alone costs about 0.9 ns, the port buffer and
  mux 0.35 ns, a clock gate 0.25 ns and the buffers below it about 0.35 ns:
  a floor of about 1.9 ns for the latest register. A scripted trunk of
  three ``buf_16`` round the macros from the mux to the centre of the
  flops' bounding box, (1,655, 1,047) um, brought the clock there at
  0.92 ns. The tree builder then hung its top clusters from that point on
  nets of 1,800 to 2,900 um and padded the near ones, so the latest
  register gained only 0.19 ns (3.075 against 3.269 ns), and with the slew
  aim below it lost 0.23 ns (3.022 against 2.789 ns). A single ``buf_16``
  at the mux output, in place of the mux driving the first net itself, also
  lost (2.891 against 2.789 ns). The flow
  therefore builds no trunk of its own: the tree builder starts at the mux.
- *Leaf clusters.* The fanout limit of 8 sets the cluster size. The slew
  limit sets the leaf buffer: sign-off allows 150 ps at the clock pins at
  the typical corner, and run 009 read 110.9 ps at the slow corner where
  sign-off read 70.6 ps at typical (a ratio of 0.64). The builder's default
  aim of 92.5 ps at the slow corner (about 60 ps at typical) makes it drive
  most clusters with ``buf_4``, which took 17.7 of the 25.3 mW of clock
  power in run 009 (sign-off's power by instance: 7.2 mW internal,
  10.5 mW switching). An aim of 0.16 ns at the slow corner, about 0.10 ns
  at typical, leaves a third of the limit for routing and lets a ``buf_2``
  drive a cluster of 8 flops: 2,081 of the tree's buffers are ``buf_2``
  (190 before), the tree
  lost three levels, and the latest register came 0.48 ns earlier
  (2.789 ns). Aims of 0.14, 0.18 and 0.20 ns gave 3.250, 2.975 and
  3.283 ns: the builder's result moves by a few tenths of a nanosecond from
  one setting to the next, so the chosen aim is the one measured best, not
  a trend.
- *Clock gates.* The placer puts a gate by its enable logic, since the
  clock is ideal there: the median gate stands 286 um from the centre of
  its flops (90% within 483 um), and its flops span 769 um (median
  bounding box half-perimeter), because a gated register is often a wide
  word spread along a lane or a macro's pin edge. The builder reaches each
  gate about 1.0 to 1.1 ns before its last register and builds two to three
  levels below it. Moving every gate to the centre of its flops before the
  tree (42,600 um in all) made the latest register later (3.470 ns), so the
  gates stay where the placer puts them.
- *SRAM clock pins.* Their place in the tree is set by the rule below: a
  macro is clocked from the net ahead of its read clock gate.
- *Leaf cluster span.* The switching of the leaf nets, which the ``buf_2``
  leaves drive, is about half of the clock network's power. A leaf cluster
  spans at most 150 um (``clock_cluster_diameter``), so that a leaf drives
  a short net: on release 1.4's placement the router's power estimate of
  the tree at the typical corner fell from 16.4 to 16.0 mW, and sign-off's
  clock network power from 22.77 mW (release 1.3) to 21.44 mW on a routed
  trial without the clock balance below (run 017's trials).
- *Wire model.* The builder's estimates did not follow a clock wire model
  taken from run 009's routed clock nets (63% of their 636 mm on Metal4 and
  Metal5, about 1.1 ohm/um against the estimate's 2.5 ohm/um): the tree came
  out the same. That is why the routed skew grows: the builder pads near
  sinks with wire, which routes faster on the upper metals than it
  estimates, so their registers arrive earlier after routing (run 009:
  skew 0.226 ns on the tree's estimates, 0.388 ns routed).

``tck`` has 24 levels for 53 flops because its first 15 buffers are a
single delay chain beside the port (about 1.7 ns). In scan shift every flop
runs on ``tck`` and the shift constraints time all paths within it, among
them those between the test data register and the BIST start and result
registers of the core, which ``tck`` reaches through the clock muxes and the
whole ``clk`` tree. The chain balances the test data register against
those registers, which costs 15 small buffers in place of a hold delay on each such
path. It is not a fault, it shortens with the ``clk``
latency, and ``tck`` clock buffers took 0.08 mW in run 009's workload.

Once the tree is built, the constraints of all three modes are read again,
each with a slow and a fast scene, so that setup and hold repair see scan
shift and memory BIST too. Setup is repaired first, then hold with a margin
of 0.1 ns, which the SRAMs' inputs need at the fast corner, and the cells
are legalized again.

Clock balance on the routes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed tree is balanced again on its extraction, because the builder's
estimate of the wires is not the router's. On release 1.4's placement the
registers' ``clk`` arrival spread over 0.39 to 0.43 ns on the extracted
routes of four trial trees, against 0.17 to 0.19 ns on the builder's
estimates, with whole subtrees of the extractor and the lanes up to 0.2 ns
early. The stage after detailed routing (``flow/clock_balance.tcl``) reads
the route stage's slow-corner extraction and works on the ``clk`` tree
below the clock mux, in this order:

- *Late registers.* For every register later than ``clock_latest``
  (2.60 ns), the lowest buffer above it that brings it earlier gets one
  size larger at a time. A size is kept only if the latest register below
  that buffer's driver comes at least 2 ps earlier, since a larger cell
  loads its driver more.
- *Power.* Every buffer larger than ``buf_2``, the largest first, gets one
  size smaller where its registers stay ``clock_power_margin`` (40 ps)
  inside the latest arrival and every pin it drives stays within
  ``clock_slew_limit`` (0.16 ns, the tree's slew aim). Larger buffers draw
  more internal power for the same load, and the delay this adds lifts the
  early registers. The macro clock buffers keep their size.
- *Early subtrees.* A ``buf_2`` goes in ahead of the highest buffer or
  clock gate whose registers all arrive before the latest less
  ``clock_spread`` (0.26 ns) and can all take the delay that the earliest
  of them needs without passing ``clock_latest``. A buffer that overshoots
  is taken out again and the cell's children are tried instead.

Only the new and resized cells are legalized, decap and fill make room and
go back, and the touched nets are routed again and extracted as sign-off
extracts them. A second and third round repeat the first and last steps on
the new extraction while the latest arrival or the spread is outside its
limit. The limits stand 21 ps and 18 ps inside the release's figures of
2.621 ns latest and 0.278 ns spread. The ECO stage then extracts the routes
again and repairs setup and hold as before.

Spare cells
~~~~~~~~~~~

Spare groups are placed after placement and ahead of the tree, so that the
tree clocks the spare flops too. The flops are binned on a 250 um
grid, and each bin gets a group at the flop nearest the middle of its flops,
so every group lands in a row. Flops still more than 185 um from every group
then get a group at their own place, the farthest first. The 15 um short of
the 200 um limit cover the moves of the tree's legalization, which took one
flop to 201.3 um when groups were placed for 200 um. Each group takes
the cells of the set in ``settings.tcl`` in turn (a scan flop, ``nand2``,
``nor2``, ``inv_4``, ``mux2``, ``buf_4``, ``a21oi``, ``xor2``) until it holds
its part of 1.5% of the cell area. A spare flop's clock pin joins the
ungated clock of the nearest flop, so it is clocked in every mode and an
ECO that uses it needs no clock wiring. Every other input is tied low
through a ``tielo`` for each 8 inputs, so the fanout limit holds, and the
spares and their tie nets are dont_touch.

Global route and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~

The global route uses the layer adjustments of the placement's route. On
the routes hold into the SRAMs reads worse than on the placement (-0.23 ns
in the first trial), so setup and hold are repaired again, with incremental
global routing around the repair. Slew and capacitance are repaired first
with a 10% margin, because sign-off's extraction read one repair buffer at
308.7 fF against its 300 fF limit where the flow's own read none. Antennas are then repaired with
``sg13g2_antennanp`` diodes at a ratio margin of 30%.

Decap and fill cells
~~~~~~~~~~~~~~~~~~~~

Decap goes in after global routing and before detailed routing, so the
router sees the decap cells' Metal1 and keeps clear of it. Every gap in the
rows outside the placement blockages takes as many ``decap_8`` as fit, then
a ``decap_4``, and ``fill_*`` cells take what is left. The procedures are in
``flow/row_fill.tcl``, because the ECO takes the cells out and puts them
back.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5 on 8 threads whatever ``THREADS``
is, because the router's result depends on its thread count. The routes are
extracted as sign-off extracts them (Timing closure, below) into
``5_route.spef``, with a copy for each corner beside it. The ECO reads the
extracted routes, and if any scene has less than 50 ps of setup or 30 ps of
hold slack it takes out the decap and fill cells, repairs slew and load,
then setup and hold to those margins, legalizes, puts the decap and fill
back and routes the touched nets again. A clean database is written back as
it was read (checked on the back-end run's own ``6_eco.odb``, which came
back with no cell added).

Timing closure
~~~~~~~~~~~~~~

Up to run 009 the ECO closed to a figure that sign-off did not see: on run
009's database the ECO read +0.176 ns of setup at the slow corner and
sign-off +0.073 ns. The two were taken apart on run 009's final database,
one item at a time, with the router's timer on the functional constraints
at the slow corner (``runs/010_tree_trials.rst``):

.. list-table:: Worst setup slack of run 009's final database, func, slow corner (ns)
   :header-rows: 1

   * - Parasitics
     - Timer
     - Slack
   * - the ECO's own: via cuts at 2 ohm, nominal capacitance
     - router
     - +0.176
   * - via cuts at the LEF's 20 ohm (TopVia1 4 ohm), nominal capacitance
     - router
     - +0.154
   * - the ECO's own, capacitance unit 1.12 pF
     - router
     - -0.177
   * - via cuts at the LEF's values, capacitance unit 1.12 pF
     - router
     - -0.201
   * - sign-off's slow-corner SPEF
     - router
     - -0.135
   * - sign-off's slow-corner SPEF
     - sign-off
     - +0.073

- *Extraction.* The platform's RC script sets the via cuts to a tenth of the
  technology LEF's resistance for its estimates, and the database keeps that
  value, so the flow's extraction used it. Sign-off takes the LEF's values:
  0.02 ns on the worst path.
- *Corner capacitance.* Sign-off times the slow corner at maximum and the
  fast corner at minimum capacitance, written as a capacitance unit of
  1.12 pF and 0.88 pF in its SPEF files. The ECO read the nominal
  capacitance at both: 0.35 ns on the worst path, the whole gap and more.
- *Extractor.* On the same wires the router's extractor reads 4% more
  capacitance than sign-off's (1,091 against 1,048 pF over all nets at
  nominal): 0.07 ns against the flow.
- *Timer.* On sign-off's own SPEF the router's timer reads 0.21 ns less
  slack than sign-off's on this path: each stage comes out 1 to 3% slower
  (the arrival at the endpoint 9.921 against 9.721 ns). Both read the
  same constraints, derates and uncertainty included; path pessimism
  removal credits 0.141 ns in the router's timer and 0.118 ns in
  sign-off's on this path.

The flow now extracts the routes as sign-off does (``extract_for_signoff``
in ``flow/settings.tcl``): the cut layers get the LEF's resistance, the
nominal SPEF is written, and each mode's slow and fast scene reads a copy
with the corner's capacitance unit. The ECO keeps its margins of 50 ps
setup and 30 ps hold on that reading, which now stands about 0.2 ns on the
safe side of sign-off for setup. On run 009's detailed routes the new ECO
started from -0.201 ns, repaired to +0.065 ns with 409 cells, and sign-off's
slack check read +0.273 ns setup and +0.071 ns hold on the result, against
+0.073 and +0.066 ns for run 009's own ECO.

.. list-table:: Results of the back-end run (run 005)
   :header-rows: 1

   * - Item
     - Value
   * - Clock buffers (including the 24 macro clock buffers)
     - 5,098
   * - Cells added by repair after the tree / on the global routes / by the ECO
     - 3,443 / 1,862 / 77
   * - Global route overflow (gcell edges, Metal1 to Metal5)
     - 91, 431, 11, 122, 0 (total 655)
   * - Antenna violations on the global routes, diodes
     - 0, 0
   * - Spare groups, cells, share of cell area, farthest flop
     - 114, 1,710, 1.49%, 180.5 um
   * - Empty sites, share taken by decap
     - 985,933, 92.6%
   * - Router violations, unrouted nets, antenna violations
     - 0, 0, 0

.. list-table:: Worst slack by mode, run 005 (ns, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Mode
     - After the tree
     - On the global routes
     - After detailed route
     - After the ECO
   * - func and mbist, setup
     - 0.029
     - 0.322
     - 0.351
     - 0.351
   * - func and mbist, hold
     - 0.100
     - 0.092
     - 0.066
     - 0.074
   * - shift, setup
     - 19.830
     - 20.549
     - 20.779
     - 20.756
   * - shift, hold
     - 0.100
     - 0.092
     - -0.012
     - 0.031

In run 004 the setup misses after detailed routing were four paths of lane
11, at the east end of the lower lane row, where the global route
overflowed most (871 edges). With the 40 um grid and the spare cells placed
ahead of the tree, run 005 routed with 655 overflow edges and no setup miss;
the ECO added hold buffers only.

Fill and GDS
~~~~~~~~~~~~

``flow/stream_gds.py`` reads ``6_final.def`` with the technology and cell LEF
files and the platform's layer map in KLayout, and takes every cell's layout
from the kit's cell and SRAM GDS files. Pins land on datatype 2 and their
labels on datatype 25, as the map gives them. ``flow/fill_gds.py`` then adds
metal fill to the GDS alone, in tiles of 200 um on 4 processes. Each tile
takes the largest fill shapes that fit first and smaller ones in what is
left. The kit's rules bound every fill shape below the top metals to 1 um
to 5 um on a side (MnFil.a1 among the extra rules, MnFil.a2 among the main
ones; 5 x 20 um strips broke the second in run 004), and ask 0.42 um
between fill shapes (MnFil.b) and from fill to other metal (MnFil.c). Fill
keeps 0.45 um between its shapes on Metal2 and Metal3 and 0.6 um on Metal4
and Metal5, and 0.43 to 0.5 um from other metal. On Metal2 and Metal3,
which carry most of the routing, a fill pattern on the tile's grid leaves
the gaps between routes that are off the grid, so what it leaves takes
further patterns, each aligned to the gaps it fills, and 1 um strips along
the routing direction (1 x 5 and 1 x 2 um on Metal2, 5 x 1 and 2 x 1 um on
Metal3) come before the 1 um squares. On the top metals each free gap gets
a fill pattern aligned to its own corner, because the gaps between the
40 um grid's straps are barely wider than one shape with its space, and a
tile-aligned pattern missed them (TopMetal1 at 13.2% in run 005); there
fill is 10 x 5 um (TopMetal1) or 5 x 10 um (TopMetal2), 3 um apart and
3.5 um from other metal (3 um is the rule). The chip grid's TopMetal2
straps cross the block at the rows of the supply taps, so a band of 15 um
each side of those rows takes no TopMetal2 fill. Activ and GatPoly need no
fill, since the decap and fill cells already bring them above the rules.

.. list-table:: Densities of 6_final.gds in run 018 (``scripts/check_density.py``; window: 800 x 800 um, step 400 um)
   :header-rows: 1

   * - Layer
     - Global
     - Window min
     - Window max
     - Rule (global, window)
   * - Activ
     - 35.2%
     - 33.3%
     - 39.6%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 20.4%
     - -
     - -
     - at least 15%
   * - Metal1
     - 37.0%
     - 34.6%
     - 40.5%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 37.5%
     - 33.5%
     - 41.0%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 40.6%
     - 36.7%
     - 43.8%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 43.6%
     - 34.7%
     - 49.5%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 47.7%
     - 42.2%
     - 51.0%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 46.0%
     - -
     - -
     - 25 to 70%
   * - TopMetal2
     - 43.0%
     - -
     - -
     - 25 to 70%

Metal2 is the tightest layer, because it carries most of the routing in
the logic bands. On the same routed layout, fill on the tile's grid alone,
with the same shapes and spaces, gave Metal2 31.7% and Metal3 34.9% of
global density, below the rule's 35%; the further patterns bring them to
37.5% and 40.6%. Activ's global density of 35.2% comes from the cells and
takes no fill.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the block's views into ``build/views``, each view in a
session of its own: the filled GDS, a LEF abstract, the final netlist
without decap and fill cells, a SPEF and a Liberty model for each of the
slow, typical and fast corners, and the constraints of each mode as read on
the built tree. The Liberty models read copies of the constraints without
the ``set_driving_cell`` lines, because a model counts the input driver of
the slow library into every arc from an input. The platform has one set of
extraction rules, so the three SPEF files hold the same parasitics.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF, the
scan chain list and ``flow/settings.tcl``. It fails on a die over the limit,
an aspect ratio more than 10% off, a utilization outside 57% to 70%, a macro
that is not R0 or MX or whose pin edge faces another macro or the core edge,
a cell in a keep-out, a read-data register outside its fence, a port on the
wrong edge or outside the AXI channel, a signal pin or wire above Metal5, a
supply shape on TopMetal2, and a scan chain that is missing, unbalanced by
more than 5%, not stitched, crosses a domain without a lockup latch or ends
on a synchronizer's first stage. A chain may pass the buffers and the pairs
of inverters that repair puts on a flop's output, and an odd number of
inverters fails it.

``make check-layout`` runs three checks of the final layout.
``scripts/check_spares.py`` measures the spare groups' share of the cell
area (1.5% within 0.25 points) and fails on a flop more than 200 um from
every group. ``scripts/check_decap.py`` counts the row sites that no logic
cell, macro or placement blockage covers and fails if decap takes less than
60% of them. ``scripts/check_density.py`` sums each layer's drawn and fill
area in tiles of the GDS and holds it to the kit's global and window
density rules. Each of them was seen to fail once on a bad input (a DEF
without most spare groups, a DEF with half its decap swapped for fill, and
the GDS before fill).

``make ci-flow`` runs synthesis, floorplan, grid, scan, placement, the timing
report, global routing, the clock trees with their timing report, spare
cells, global routing with antenna repair, decap and detailed routing at
full size. It then runs the early sign-off on the stitched and placed DEF
(``signoff run signoff/spello.toml --early``, into ``build/signoff/early``),
``make check``'s script, ``scripts/check_route.py`` and the spare and decap
checks on ``5_route.def``. The route check lists the router's violations by
rule and layer and fails on an unrouted net. A failed check fails the target,
and the timing reports are not a gate. The target prints its own run time,
468 s in the back-end run on 8 threads.
