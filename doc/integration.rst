Integration notes
=================

Spello-PLD is delivered as one hard block, ``spello``, for the camera SoC's
top level. These notes say what the chip must provide around it. The ports,
protocols and registers are in :doc:`interface`.

Clocks and resets
-----------------

- ``clk`` (130 MHz), ``reg_clk`` (50 MHz) and ``tck`` (20 MHz) are
  asynchronous to each other. ``tck`` must run whenever ``rst_n`` or
  ``trst_n`` is applied, because the test-side end of the BIST start is
  cleared through its synchronizer.
- ``rst_n`` is the AXI ARESETn of the block's read master. The interconnect
  port that faces the block, and the receiver of the plate stream, must be
  reset with it. For a reset of the block alone, software clears
  ``CTRL.enable`` and waits for ``STATUS.idle`` first.
- The requester on the register port must be reset with ``reg_rst_n`` and
  hold ``reg_req`` low until its release.
- Minimum reset lengths: ``reg_rst_n`` 100 ns, ``rst_n`` and ``trst_n``
  200 ns.

Test
----

- The chip's TAP selects the test data register with a user instruction of
  its own choosing and drives ``tdr_sel``, ``tdr_capture``, ``tdr_shift`` and
  ``tdr_update`` from its controller states (Capture-DR, Shift-DR and
  Update-DR while the instruction is selected); it retimes ``tdr_tdo``. The
  register's bit map is in :doc:`interface` (Test data register).
  ``trst_n`` comes from the TAP's TRST* or its Test-Logic-Reset state. The
  register ignores the first two ``tck`` edges after the release of
  ``trst_n``.
- Memory BIST: with ``CTRL.enable`` low and the frame path idle, shift in
  an update word with bit 0 low and then one with bit 0 high; the 0 to 1
  change starts a run of all 24 macros (10,273 ``clk`` cycles). Then
  capture and shift out the capture word until ``done`` (bit 0) or
  ``refused`` (bit 1) is set. ``pass`` (bit 2) set and bits 26:3 clear mean
  every macro passed; a set bit names its macro in the order of the
  specification's macro table. ``make bist-sim`` runs this sequence on the
  final netlist.
- ``test_mode`` and ``scan_en`` are low in functional operation. In scan test
  ``test_mode`` is held high for the whole test and every flop runs on
  ``tck``. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``, of
  1,214 to 1,221 flops (run 017); chains that cross from one clock domain to
  another do so through a lockup latch. The spare flops are on no chain.

Outline, supplies and keep-outs
-------------------------------

- The block is 3,327.84 x 2,090.34 um (6.957 mm2), origin at 0 0. Its
  signal pins lie on Metal2 and Metal4 (north and south edges) and Metal3
  (east and west), in the table at the end.
- The LEF obstructs Metal1 to TopMetal1 over the whole block. The chip may
  route over it on TopMetal2 only.
- VDD and VSS are the TopMetal1 straps, 3 um wide and upright, a VDD strap
  every 40 um and the VSS strap 20 um east of it. The chip grid is expected
  to cross them on TopMetal2 with two straps a rail, the VDD straps at
  y = 525.42 and 1,583.82 um and the VSS straps 40 um above them, and to tap
  them on the TopMetal1 straps at x = 560.08, 1,680.08 and 2,760.08 um (VDD)
  and 580.08, 1,700.08 and 2,780.08 um (VSS). These twelve points are the
  sources of the block's IR drop and current-density figures; other taps
  are not covered by them.
- Power: 130.4 mW at the typical corner on the workload (run 017, see the README).

Spare cells
-----------

There are 111 spare groups, each of 11 cells: one each of ``sdfrbpq_1``,
``nand2_2``, ``nor2_2``, ``inv_4``, ``mux2_2``, ``buf_4``, ``a21oi_2`` and
``xor2_1``, and the set begun again, with ``tielo`` cells holding their
inputs low (at most 8 inputs a tie). They make 1.46% of the final cell
area (1.52% of the cell area when they are placed, before the clock trees
and repair), and every flop has a group within 180.8 um (run 017). The groups sit on a grid
of about 250 um, with extra groups where a flop was out of reach. Each
spare flop is clocked from the ungated clock of the nearest flop; its other
inputs, reset included, are tied low like every other spare input. The cells are named ``spare_<group>_<index>`` and
their places are in the final DEF.

A metal-only fix uses them as follows: pick the nearest group with the cell
kinds the fix needs, cut the tie nets of their inputs, and route the new
connections on Metal1 to Metal5 without moving any cell. A flop taken for a
fix keeps its clock. After the fix the final netlist must be proved again,
and sign-off rerun.

Earlier changes
---------------

Release 1.3 is laid out anew from the patched RTL, so the changes after
RTL freeze are ordinary cells of the layout and no spare cell is taken.
Release 1.2 was a metal-only change of release 1.1's layout made of spare
cells; its scripts (``flow/plate_sent_eco.tcl``, ``scripts/eco_nets.py``,
``flow/refill_gds.py``, ``scripts/route_diff.py``) and its sign-off
configuration (``signoff/spello_eco.toml``) stay in the tree and run at
commit ``2e33f78``. ``make`` does not call them.

Physical views
--------------

The hand-off views are built by ``make views`` into ``build/views``: the
filled GDS, the LEF abstract, Liberty at the slow, typical and fast corners,
the final netlist, SPEF and one SDC per mode. The LEF and the three Liberty
files are also committed in ``views/``, and sign-off holds every build to
them. The outline is kept from release 1.1. The pins stay in their edge
regions, but the floorplan places them anew with each layout, so release
1.3's pin places differ from release 1.1's (the pin table is in
``doc/generated/pins.rst``). Their state is in the README.

The GDS holds its own metal fill on Metal2 to TopMetal2 (datatype 22), in
the block's top cell, within the kit's main and extra fill rules: shapes 1
to 5 um wide on Metal2 to Metal5, 0.45 to 0.6 um apart and 0.43 to 0.5 um
from other metal, and 10 x 5 um or 5 x 10 um on the top metals. On run 018's
GDS the fill stays at least 0.225 um inside the outline on Metal2 and
Metal3, 0.44 um on Metal4 and Metal5 and 1.5 um on the top metals, so
chip metal less than 0.195 um outside the outline on Metal2 and Metal3 would come
closer to the block's fill than the kit's 0.42 um (MnFil.c). The chip's own
fill is to keep out of the block's outline, and a band of 15 um each side
of the rows of the supply taps takes no TopMetal2 fill, for the chip
grid's straps.

The timing models are written from the routed design with its extracted
parasitics, one corner a session (slow, typical, fast). The SPEF files come
from the extraction that sign-off and the flow's routed timing use: the via
cuts carry the technology LEF's resistance, and the file's capacitance unit
scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast
one (1 at the typical). Each model is written on its corner's SPEF. They model the
port-to-register and register-to-port paths of the functional constraints;
they leave out the reset ports' timing (the block does not time its
resets), the scan and BIST modes, and the internal paths.

Known limits
------------

- The three reset ports have no hold or recovery checks in the model.
- The model's setup and hold checks include the block's 5% derates, its
  clock-to-output arcs do not; the chip must derate the same way.

Reading in the views
--------------------

We read the views in as the chip integrator will, in OpenROAD with the
installed kit and nothing of the flow's databases, except where the flat
block is needed for comparison:

.. code-block:: sh

   make integrator

It reads ``VIEWS`` (``build/views``) and, from ``BUILD`` (``build/spello``),
the routed DEF, whose die area the LEF must match and whose timing the model
is held against. The logs go to ``INTEGRATOR_WORK``
(``build/integrator``), one folder a corner. For each corner of
``INTEGRATOR_CORNERS`` (slow, typical and fast by default) the target runs
four sessions of ``scripts/integrator_readin.tcl`` one after the other on
that corner's Liberty and SPEF, the corners side by side, then
``scripts/integrator_gds.py`` and the pin table check once. Every part runs even
when an earlier one fails, and the target fails if any did.

.. list-table:: Parts of the read-in
   :header-rows: 1

   * - Part
     - Reads
     - Fails when
   * - chip
     - kit LEF and Liberty, ``spello.lef``, ``spello_slow.lib``,
       ``tests/cases/integrator/chip.v`` and ``chip.sdc``
     - one of the checks listed below fails
   * - netlist
     - kit LEF and Liberty, ``spello.v``, ``spello_slow.spef``
     - the netlist does not link, its ports differ from the LEF's pins, or
       a net is left without parasitics
   * - model, block
     - ``spello_slow.lib`` in a wrapper, then the routed DEF with
       ``spello_slow.spef``, both on ``tests/cases/integrator/ports.sdc``
     - a port is timed on one side only, or its worst setup or hold slack
       differs by more than the tolerance
   * - GDS
     - ``spello.gds``, ``spello.lef``, the kit's layer map
     - the top cell is not ``spello`` alone, its bounding box or boundary
       differs from the LEF outline, a LEF pin has no label or a label no
       LEF pin, or a label lies outside its LEF pin or off the GDS pin shapes
   * - pin table
     - ``spello.lef``, ``doc/generated/pins.rst``
     - the table below is not what the LEF gives (``make pins-doc``
       rewrites it)

The chip session fails when any of these does not hold:

- The macro is CLASS BLOCK at origin 0 0, on the CoreSite grid, within the
  die limit and equal to the routed DIEAREA.
- Every signal pin has a shape on a routing layer at the outline.
- Metal1 to Metal5 each carry an obstruction.
- VDD and VSS are USE POWER and USE GROUND, with straps across the whole
  block on TopMetal1 and shapes on no other layer.
- The Liberty cell has the LEF's signal pins, by name and direction, and the
  supplies VDD and VSS.
- The chip links, places and shows non-negative setup and hold slack through
  ``u_spello/pix_data[0]``, ``u_spello/plate_data[0]`` and
  ``u_spello/pix_ready``.

The chip netlist holds the block as ``u_spello``, a flop driving
``pix_data[0]``, a flop capturing ``plate_data[0]``, a buffer on
``pix_ready`` and a tie cell on ``test_mode`` and ``scan_en``. The block is
placed FIRM with 100 um of margin and each cell 20 um outside the pin it
serves. Clocks are ideal, so OpenROAD takes the model's clock tree path arcs
(1.52 to 2.42 ns on ``clk`` at the slow corner and zero input slew, run 017)
as the
insertion delay that the chip's tree must match at the block.

An output pin without a net is counted but does not fail the SPEF check. In
the final netlist these are the outputs of the spare cells and of 16
unloaded ``sg13g2_buf_1`` from synthesis.

Model accuracy
~~~~~~~~~~~~~~

``ports.sdc`` repeats the functional mode's clocks, uncertainty, derates and
case analysis with every external delay at zero, no input driver and 20 fF on
each output, so that each slack reads as the port's own setup, hold or
clock-to-out figure. The worst max and min slack of every data port is
compared between the model and the flat block.

The tolerance is 40 ps, about 0.5% of the ``clk`` period. A model that lost
the 5% late derate would move the ``clk`` clock-to-out figures (about
3.9 ns) by some 190 ps, and a model of another corner moves every figure by
far more, so both fail. The tolerance must also cover the difference
between two timers, because the router's timer writes the model and
OpenROAD reads it. On run 017's views all 565 figures agree within 34.8 ps
at the slow corner, 20.2 ps at the typical and 14.8 ps at the fast one, the
worst each time at ``tdr_update`` hold (run 016's views: 4.2, 1.7 and
8.2 ps). Why that figure grew was not examined.

Two properties of the model matter to the chip's constraints:

- Its setup and hold arcs already carry the block's 0.95 and 1.05 derates,
  and its clock-to-out arcs do not. The figures match only when the chip
  derates as the block does.
- The resets have no removal arcs, because the block's constraints leave
  hold from ``rst_n``, ``reg_rst_n`` and ``trst_n`` untimed.

Damaged views
~~~~~~~~~~~~~

``make integrator-damaged-case`` links the views into
``INTEGRATOR_WORK/damaged`` with a LEF from which
``tests/cases/integrator/damage_lef.py`` has taken ``reg_irq``. The chip
session must fail on the Liberty pin comparison and the GDS check on a label
of no LEF pin, both naming ``reg_irq``, and the target passes only then.

Results
~~~~~~~

.. list-table:: Read-in of run 017's views at the slow, typical and fast corners
   :header-rows: 1

   * - Part
     - Result
   * - LEF
     - 3327.84 x 2090.34 um at 0 0, equal to the routed DIEAREA. 341 signal
       pins, shapes 176 on Metal2, 88 on Metal3 and 77 on Metal4.
       Obstructions cover the whole outline on Metal1 to TopMetal1. 82 VDD
       and 83 VSS straps cross the block on TopMetal1 at a 40 um pitch.
   * - chip, slow
     - links and places, with setup slack 6.249, 6.656 and 4.594 ns and
       hold slack 1.594, 1.365 and 3.548 ns through ``pix_data[0]``,
       ``plate_data[0]`` and ``pix_ready``
   * - chip, typical
     - setup 6.661, 7.052 and 4.982 ns, hold 0.998, 0.723 and 2.855 ns
   * - chip, fast
     - setup 6.896, 7.261 and 5.211 ns, hold 0.670, 0.395 and 2.488 ns
   * - netlist
     - 112,845 instances and 341 ports, 112,837 of 112,837 nets annotated
       from each corner's SPEF
   * - model
     - 565 slacks compared at each corner; worst delta -34.8 ps (slow),
       -20.2 ps (typical) and -14.8 ps (fast), each at ``tdr_update`` hold,
       against the tolerance of 40 ps
   * - GDS
     - one top cell ``spello``, bounding box and boundary equal to the LEF
       outline, a label on every one of the 341 signal pins
   * - run time
     - 132 s for the three corners side by side (93 to 100 s each in the
       block session), within ``make signoff`` of run 017

The three SDC views are not read by the read-in; the chip session applies
its own constraints and ``ports.sdc``.

Pins
~~~~

.. include:: generated/pins.rst
