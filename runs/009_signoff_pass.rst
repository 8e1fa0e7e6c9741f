Run 009: feed points and half-density gap mouths, make signoff from a clean checkout
====================================================================================

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` ran on
a clean clone of ``bfe9be9`` (RTL as at ``4f5d3cc``) with ``build/`` linked
to an empty cache folder. It is the first sign-off of the grid of run 008
(doc/floorplan.rst, Power grid) and of the half-density mouths of the upper
lane row's gaps (doc/floorplan.rst, Congestion). The committed views came
from a scratch build of the same flow at the same thread count, whose final
DEF, netlist and LEF are byte for byte those of this run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Global route overflow after the trees (edges)
     - 18 (Metal2 12, Metal4 6)
     - 4 (Metal2 3, Metal4 1)
   * - Setup on the global routes, func (ns)
     - +0.221
     - +0.334
   * - Setup after the ECO, func (ns)
     - +0.267
     - +0.176
   * - Hold after the ECO, worst mode (ns)
     - +0.070 (fast)
     - +0.076 (fast)
   * - ECO cells
     - 230
     - 330
   * - Router violations, unrouted nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Clock buffers (``clk``, ``reg_clk``, ``tck``)
     - 4,135, 24, 35
     - 3,411, 23, 54
   * - ``clk`` register latency, slow corner (ns)
     - 2.070 to 2.317
     - 2.688 to 3.076
   * - Spare cells, final share and farthest flop
     - not run
     - 1.45%, 186.0 um
   * - Decap in empty sites
     - not run
     - 91.9%

The four overflowing edges, each one or two tracks over the adjusted
capacity: two in the ACC3 to ACC4 gap 43 um above its mouth, one at the top
of the lower lane row's ACC7 to ACC8 gap, one in the upper lane row's west
edge gap. They stand in ``signoff/pending``.

.. list-table:: Clock trees of run 009's build, func, slow corner, on the routes with the router's extraction after the ECO (``make clock-report``)
   :header-rows: 1

   * - Clock
     - Buffers
     - Levels
     - Register latency (ns)
     - Register skew (ns)
     - Net capacitance (pF)
   * - ``clk``
     - 3,411 (152 clock gates)
     - 15
     - 2.688 to 3.076
     - 0.388
     - 160.1
   * - ``reg_clk``
     - 23
     - 4
     - 0.923 to 0.945
     - 0.022
     - 0.71
   * - ``tck``
     - 54
     - 24
     - 3.137 to 3.210
     - 0.073
     - 1.31

The report came from the scratch build whose final DEF and netlist equal run
009's. The ``clk`` tree has 120 fewer buffers than run 007's and 724 fewer
than run 008's, but its latency is 0.45 to 0.6 ns longer: levels 2 to 6
are single buffers driving nets of 930 to 1,870 um from the root to the
tree's centre. Timing is met with it; why the tree builder chose this
trunk on this placement was not investigated. The read-data registers stay
clocked no earlier than their macros (0 late macros after the trees).

Own checks and simulations
--------------------------

Floorplan, spare, decap, well-gap and density checks pass: 1,088 read-data
registers, the farthest 11.3 um from its DOUT pin; spares 1.45% of the cell
area, every flop within 186.0 um of a group; decap in 91.9% of the empty
sites; the closest cell to an SRAM's NWell a tie cell at 2.270 um (NW.b1
asks 1.8); every layer's fill density in range. The scan shift passes on
all 16 chains (15 of 1,219 flops, one of 1,213) of the placed and of the
final netlist, and the reset X check on the RTL and on the placed netlist.
The equivalence checker proves the final netlist EQUIVALENT to the RTL.
Memory BIST on the final netlist passes for all 24 macros through the test
data register (capture word ``b0000005``, pass at cycle 11,729), and each of
the five planted stuck bits (PRL, EPL, BOX1, EQ, ACC7) is reported as its
own macro alone. The integrator's read-in passes at the slow, typical and
fast corners (565 port slacks within 34.2, 20.8 and 14.8 ps of the flat
block; 110,629 of 110,629 nets annotated from each SPEF) in 281 s, and
fails on its damaged LEF as it should.

Sign-off
--------

::

  PASS  slack        63 of 63 items passed, 757 s
  PASS  power        5 of 5 items passed, 2435 s
  PASS  ir           2 of 2 items passed, 3805 s
  PASS  lvs          14 of 14 items passed, 4238 s
  PASS  routing      6 of 6 items passed, 4709 s
  PASS  drc          3 of 3 items passed, 5903 s
  PASS  faults       5 of 5 items passed, 88 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record

Setup slack +0.073 ns at the slow corner (run 007: +0.224), hold +0.066 ns
at the fast corner (+0.067). Power 135.6 mW at the typical corner (clock
25.3, macros 40.6, leakage 0.12; run 007: 137.1), IR drop 0.67% on VDD and
VSS (0.68% and 0.66%), wire length 7.10 m, coverage 98.7% of lines and
97.5% of branches, mutants 27 of 30 and 20 of 20 in control. DRC ran 590
rules and the density deck with no marker; the kit's extra rules were not
run (the configuration turns them off above 10,000 cells), and the SRAMs
are black boxes. LVS compared 284,451 instances and 111,868 nets with no
fault; routing has 0 opens, 0 shorts and 0 rule violations of 110,645
signal nets; no net breaks an antenna rule; the committed LEF and Liberty
equal the build's (rebuilt, 4 of 4). The figures were written to
``runs/signoff.csv``.

The setup slack fell from +0.224 to +0.073 ns with the new floorplan and
grid; the ECO's own timing read +0.176 ns. Sign-off's worst setup
endpoint is in the labeler, from ``u_label.u_decide.window[0]`` to
``u_label.box1_data_q[3]``; the path's stages were not read further.

The current-density check on sign-off's supply currents::

  layer       segments    worst   limit  allowed  ratio  net            x          y  result
  Metal1       2705907    0.595    1.00    0.700   0.85  VDD      502.230   1602.720  ok
  Metal4         16984    0.677    2.00    1.400   0.48  VSS     1703.835   1574.535  ok
  Metal5         39703    1.216    2.00    1.400   0.87  VDD     1678.557   1589.200  ok
  TopVia1        34096    0.626    1.40    0.980   0.64  VDD     1680.080   1589.200  ok
  TopMetal1      41074    5.638   15.00   10.500   0.54  VDD     1680.080   1586.510  ok
  current density: 0 layers over

(Via1 to Via4 read 0.16 to 0.18.) Metal1 went from 1.25 to 0.85 times the
allowed density, and the current_density row left ``signoff/pending``.
``make signoff`` exited 0.

A new user's clean checkout
---------------------------

The run was made as a new user would make it: ``git clone`` of the
repository, ``ln -s`` of ``build`` to an empty folder, then one
``make signoff`` with no hand step. It took 142 minutes of wall time
(861 CPU minutes) at ``THREADS=8`` and ``-j 10`` for the sign-off on the
15-core machine, and left 6.2 GB in the build folder. The views are built
by the same command (``make views`` is one of its prerequisites). The only
things it needs beyond the repository are the tools of ``tools/README.rst``,
the ``signoff`` command and the kit under ``$PDK_ROOT``.

Not run or not read: the stages of sign-off's worst setup path, the cause
of the longer ``clk`` trunk, the kit's extra DRC rules. The release run on
this build is below.

Release run
-----------

With run 009's record committed (``33b6e80``),
``signoff run signoff/spello.toml --release -j 10`` judged the same build
again in release mode (94 minutes)::

  PASS  drc          3 of 3 items passed, 5592 s
  PASS  faults       5 of 5 items passed, 38 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spello: 32 passed; not applicable: frozen, levels

Every recorded figure was measured again within its band (setup
+0.072683 ns, hold +0.065656 ns, 135.61 mW, as recorded). This is the
verdict of release 1.0.
