Run 012: release 1.1, make signoff from a clean checkout
=======================================================

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` ran on
a clean clone of ``6403e8a`` (RTL as at ``4f5d3cc``) with ``build/`` linked
to an empty cache folder: ``git clone``, ``ln -s`` of ``build``, one
``make signoff``, no hand step. It took 143 minutes of wall time at
``THREADS=8`` and ``-j 10`` for the sign-off, and left 6.9 GB in the build
folder. The design is run 011's with the views committed from run 011's
build (``2849341``): the final DEF and the final netlist of the two runs are
byte for byte the same, so run 011's clock reports and path readings
(``011_tree_and_eco.rst``) hold for this run.

Flow figures
------------

Tree stage: the builder's own report gives 3,373 buffers for ``clk`` and a
latency of 2,472.6 to 2,629.8 ps on the placement; after the repair, setup
+0.335 ns and hold +0.100 ns at the fast corner; 3,480 clock buffers in all
(3,488 in run 009). Global route: setup +0.368 ns, 4 overflowing edges
(Metal2 1, Metal4 3) at two gcells 43 um up the ACC3 to ACC4 gap. Detailed
route in 70 s with 0 violations, 0 unrouted nets, 0 antenna violations.
The ECO, on sign-off's extraction, started from setup +0.123 ns and hold
-0.008 ns (fast; -0.077 ns in shift), added 238 cells and ended at setup
+0.120 ns and hold +0.048 ns.

Own checks and simulations
--------------------------

Floorplan, spare, decap, well-gap and density checks pass: 1,088 read-data
registers, the farthest 11.3 um from its DOUT pin; spares 1.47% of the cell
area, every flop within 185.7 um of a group; decap in 91.9% of the empty
sites; the closest cell to an SRAM's NWell a decap cell at 2.275 um (NW.b1
asks 1.8); every layer's fill density in range. The scan shift passes on all
16 chains (15 of 1,219 flops, one of 1,213) of the placed and of the final
netlist. The equivalence checker proves the final netlist EQUIVALENT to the
RTL (6,018 of 6,018 compare points). Memory BIST on the final netlist passes
for all 24 macros (capture word ``b0000005``, pass at cycle 11,729), and
each of the five planted stuck bits (PRL, EPL, BOX1, EQ, ACC7) is reported
as its own macro alone. The integrator's read-in passes at the slow,
typical and fast corners (565 port slacks within 34.6, 20.7 and 14.7 ps of
the flat block; 110,666 of 110,666 nets annotated from each SPEF) in 296 s,
and fails on its damaged LEF as it should; the pin table of the docs equals
the LEF.

Sign-off
--------

::

  PASS  rebuilt      4 of 4 items passed, 3 s
  PASS  slack        63 of 63 items passed, 844 s
  PASS  clocks       27 of 27 items passed, 1656 s
  PASS  power        5 of 5 items passed, 2168 s
  PASS  ir           2 of 2 items passed, 3159 s
  PASS  lvs          14 of 14 items passed, 3832 s
  PASS  routing      6 of 6 items passed, 4416 s
  PASS  drc          3 of 3 items passed, 5298 s
  PASS  faults       5 of 5 items passed, 60 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record

.. list-table:: Release 1.1's targets (sign-off's figures, and the clock report on run 011's identical final database)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009)
     - Run 012
     - Target
     - Met
   * - ``clk`` register skew, clock report on the ECO's SPEF (ns)
     - 0.388
     - 0.282 (0.271 on sign-off's slow SPEF)
     - at most 0.200
     - no, in ``signoff/pending``
   * - ``clk`` register latency, latest, clock report on the ECO's SPEF (ns)
     - 3.076
     - 2.621 (2.692 on sign-off's slow SPEF)
     - at most 2.2
     - no, in ``signoff/pending``
   * - Clock network power, sign-off's ``clock_power_mw`` (mW)
     - 25.34
     - 20.88 (-17.6%)
     - at most 22.8
     - yes
   * - Total power, typical, workload window (mW)
     - 135.61
     - 130.54
     - not above 135.6
     - yes
   * - Sign-off setup slack, func and mbist (ns)
     - +0.073
     - +0.177
     - at least +0.150
     - yes
   * - Sign-off hold slack (ns)
     - +0.066
     - +0.076, with the ECO's hold margin of 30 ps kept (+0.048 ns after the ECO)
     - positive
     - yes

Sign-off's own clock figures moved the same way: ``clock_skew_ns`` 0.257
(0.308), ``clock_latency_ns`` 2.584 (3.078), and the largest clock-pin slew
at the typical corner 101.3 ps against the limit of 150 (70.6 ps), at a
test data register flop. Power 130.5 mW at the typical corner (clock 20.9,
macros 40.6, leakage 0.12), IR drop 0.65% (7.8 mV), wire length 7.09 m,
coverage 98.7% of lines and 97.5% of branches, mutants 27 of 30 and 20 of
20 in control, the workload's 12,154 candidate cycles and no pixel stall.
DRC ran 590 rules and the density deck with no marker; the kit's extra
rules were not run (the configuration turns them off above 10,000 cells),
and the SRAMs are black boxes. LVS compared 286,643 instances, 111,905 nets
and 343 ports with no fault; routing has 0 opens, 0 shorts and 0 rule
violations of 110,682 signal nets. The figures were written to
``runs/signoff.csv`` and committed (``a5adf9f``).

The current-density check on sign-off's supply currents::

  layer       segments    worst   limit  allowed  ratio  net            x          y  result
  Metal1       2699641    0.532    1.00    0.700   0.76  VDD      612.875    544.515  ok
  Metal4         16984    0.653    2.00    1.400   0.47  VSS     1703.835   1574.535  ok
  Metal5         39703    1.173    2.00    1.400   0.84  VDD     1678.557   1589.200  ok
  TopVia1        34096    0.604    1.40    0.980   0.62  VDD     1680.080   1589.200  ok
  TopMetal1      41074    5.438   15.00   10.500   0.52  VDD     1680.080   1586.510  ok
  current density: 0 layers over

``make signoff`` exited 0.

What limits the worst setup paths now is in run 011's record: AXI read-data
inputs carrying 1.03 ns of hold delay cells from the tree stage's hold
repair, into registers clocked 0.30 ns before the mean arrival that the
port budget counts from.

Release run
-----------

With run 012's record committed (``a5adf9f``),
``signoff run signoff/spello.toml --release -j 10`` judged the same build
again in release mode (94 minutes)::

  PASS  slack        63 of 63 items passed, 960 s
  PASS  ir           2 of 2 items passed, 3746 s
  PASS  lvs          14 of 14 items passed, 4041 s
  PASS  drc          3 of 3 items passed, 5590 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       5 of 5 items passed, 29 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spello: 32 passed; not applicable: frozen, levels

Every recorded figure was measured again within its band. This is the
verdict of release 1.1.
