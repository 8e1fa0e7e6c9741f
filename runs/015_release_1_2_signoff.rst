Run 015: release 1.2, make signoff from a clean checkout
========================================================

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` ran on
a clean clone of ``ae57230`` with ``build/`` linked to an empty cache
folder: ``git clone``, ``ln -s`` of ``build``, one ``make signoff``, no
hand step. It built release 1.1 from the locked RTL, its GDS and views,
applied the patches of ``eco/`` to copies, ran the ECO on release 1.1's
routed database with its GDS and views, ran the own checks, simulations
and proofs on both final netlists, and then the whole sign-off of each
configuration, one after the other. It took 213 minutes of wall time
(11:01 to 14:34) and left 13 GB in the build folder:

- synthesis to release 1.1's final DEF 18 minutes, its filled GDS and
  views 8, the ECO with its GDS and views 5;
- own checks, simulations, both proofs, BIST with planted faults and both
  integrator read-ins 33 minutes;
- ``signoff run signoff/spello.toml`` 76 minutes, ``signoff run
  signoff/spello_eco.toml`` 74 minutes, each at ``-j 10``;
- the current checks of both releases; ``make signoff: exit 0``.

Then ``signoff run signoff/spello_eco.toml --release -j 10 --out
build/signoff/eco_release`` ran on the same build, with the record that
the first run renewed.

The build is the one that runs 012 and 014 made: release 1.1's final DEF
and final netlist are byte for byte run 012's (md5
``35eab32a0d58cc6005905e9bc8b1c7a3`` for the DEF), and the ECO's final DEF
is byte for byte run 014's (``abd462d7c680d4160bf128fe4eba911f``). Both
``--record`` runs wrote to ``runs/signoff.csv`` the figures already
committed there, so the file did not change.

Sign-off
--------

.. code-block:: text

   signoff run signoff/spello.toml (release 1.1):
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  slack        63 of 63 items passed, 615 s
   PASS  clocks       27 of 27 items passed, 1206 s
   PASS  gatesim      24 of 24 items passed, 1782 s
   PASS  power        5 of 5 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 2862 s
   PASS  lvs          14 of 14 items passed, 3150 s
   PASS  routing      6 of 6 items passed, 3630 s
   PASS  drc          3 of 3 items passed, 4534 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record

   signoff run signoff/spello_eco.toml (release 1.2):
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        63 of 63 items passed, 642 s
   PASS  equiv        6 of 6 items passed, 724 s
   PASS  frozen       6 of 6 items passed, 777 s
   PASS  gatesim      24 of 24 items passed, 1605 s
   PASS  power        5 of 5 items passed, 1772 s
   PASS  lvs          14 of 14 items passed, 3192 s
   PASS  drc          3 of 3 items passed, 4308 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spello_eco: 32 passed; not applicable: levels, record

   make signoff: exit 0

The release run on the same build, with the record of the first run:

.. code-block:: text

   signoff run signoff/spello_eco.toml --release -j 10 (82 minutes):
   PASS  frozen       6 of 6 items passed, 942 s
   PASS  lvs          14 of 14 items passed, 3555 s
   PASS  drc          3 of 3 items passed, 4879 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spello_eco: 33 passed; not applicable: levels

Figures
-------

.. list-table:: Sign-off's figures of both configurations in this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (the ECO)
   * - Setup slack, func and mbist, slow
     - +0.17701 ns
     - +0.17696 ns
   * - Hold slack
     - +0.075931 ns
     - +0.075931 ns
   * - Power, typical, workload window
     - 130.54 mW
     - 130.55 mW
   * - Cells added, removed, moved, resized (frozen)
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted (frozen)
     - not applicable
     - 34
   * - Frozen items
     - not applicable
     - placement, base layers, clock tree, pins, pin order, outline: 0 changes each
   * - IR drop, VDD
     - 0.649%
     - 0.649%
   * - Wire length
     - 7.0887e+06 um
     - 7.0923e+06 um
   * - Timed endpoints
     - 1.5302e+05
     - 1.5303e+05
   * - Coverage, lines and branches
     - 98.70%, 97.46%
     - 98.70%, 97.47% (patched RTL and bench)
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Views rebuilt against the committed ones
     - ``views/``: LEF equal, 0 entries differ in each Liberty file
     - ``views/eco/``: the same

Own checks
----------

Release 1.1: floorplan check pass (24 macros, 1,088 read-data registers
within 11.3 um, 16 chains of 1,213 to 1,219 flops); spares 1.47%, farthest
flop 185.7 um; decap 91.9%; well gap and density on every layer pass; scan
shift through all 16 chains of the placed and the final netlist; the
equivalence checker proves the final netlist EQUIVALENT to the RTL, 6,018
of 6,018 compare points, 306 s; memory BIST 24 of 24 macros with each of
the five planted faults reported alone; the integrator's read-in passes at
the slow, typical and fast corners (model within 34.9, 20.7 and 14.7 ps of
the block) and fails on its damaged LEF as it should.

Release 1.2: route comparison 12 new nets, 19 with changed pins, 3
rerouted without a pin change, none removed; nets changed on Metal1 31,
Metal2 33, Metal3 33, Metal4 22, Metal5 11; spares 1.45% (12 taken: the
same twelve as run 014), farthest flop 185.7 um; decap, well gap and
density pass; scan shift through all 16 chains of the final netlist; the
X check knows its 14 controls 600 cycles after reset; BIST 24 of 24 with
the five planted faults alone; the equivalence checker proves the ECO's
final netlist EQUIVALENT to the patched RTL, 6,018 of 6,018 compare
points, 306 s; the integrator's read-in of ``views/eco`` passes at three
corners (within 34.9, 20.7 and 14.6 ps).

Current density at 1.25 times the workload's current, against 70% of the
DC limit, passes for both releases with the same worst figures: Metal1
0.76, Metal5 0.84, TopVia1 0.62, TopMetal1 0.52 of the allowed.
