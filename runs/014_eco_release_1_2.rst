Run 014: release 1.2's metal-only ECO and its sign-off
======================================================

Release 1.2 adds ``STATUS.plate_sent`` and ``IRQ_ENABLE`` bit 7 to release
1.1's layout with spare cells and new wires only. The RTL, testbench and
model changes are the patches in ``eco/``; ``rtl/``, ``tb/`` and the cases
are release 1.1's and locked.

Run
---

On a copy of run 012's build (release 1.1, ``6403e8a``), with the views
stage of run 013:

- ``make build/eco/7_final.gds eco-views``, ``make eco-equiv``, ``make
  eco-simulations``, ``make eco-check-layout``, ``make eco-integrator``,
  ``scripts/route_diff.py``, and the current check on the ECO's supply
  currents, at the commits up to ``79de20d``;
- ``signoff run signoff/spello_eco.toml -j 7 --record`` on that build
  (``79de20d``): **SIGNOFF PASS**, 32 checks passed, ``levels`` and
  ``record`` not applicable, exit 0, 97 minutes;
- ``signoff run signoff/spello_eco.toml --release -j 10`` on the same
  build, with the record of the first run (``900eb55``): **SIGNOFF PASS**,
  33 checks passed (the record's 19 items among them), ``levels`` not
  applicable, release mode, exit 0, 91 minutes.

Not run: ``make signoff`` from a clean checkout, which rebuilds release
1.1 and runs both configurations.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1183 s
   PASS  equiv        6 of 6 items passed, 1517 s
   PASS  power        5 of 5 items passed, 2941 s
   PASS  lvs          14 of 14 items passed, 4392 s
   PASS  gatesim      24 of 24 items passed, 4634 s
   PASS  rtl          7 of 7 items passed, 5305 s
   PASS  routing      6 of 6 items passed, 5340 s
   PASS  mutants      2 of 2 items passed, 5467 s
   PASS  drc          3 of 3 items passed, 5777 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 24 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spello_eco: 32 passed; not applicable: levels, record

   release run:
   PASS  drc          3 of 3 items passed, 5452 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spello_eco: 33 passed; not applicable: levels

The ECO
-------

``scripts/eco_nets.py`` found each net of the change as the one net of
release 1.1's final netlist with the required function (one match for
every role). ``flow/plate_sent_eco.tcl`` then took twelve spares, the
nearest free ones of each kind (the table is in ``doc/integration.rst``),
from groups 4, 5, 11 and 16, up to 179.8 um from their aims. 218 of the
222 spare flops are on the core clock; the two taken keep their clocks and
join two reset nets of the register file with room under the fanout limit.

A first pass joined both flops to the reset net of ``u_reg_file.sticky[0]``,
which then drove 10 loads against the library's limit of 8; sign-off's
electrical check failed on it (``fanout: 1 pins over; worst
rebuffer21335/X 10 (at most 8)``). The script now takes the nearest reset
net of the register file with room, and the check passes.

.. code-block:: text

   tie nets cut: spare_11_low_1 spare_16_low_0 spare_4_low_0 spare_4_low_1 spare_4_low_2 spare_5_low_0 spare_5_low_1 spare_5_low_2
   route_seconds 4
   router_violations 0
   antenna_violations 0
   route diff: 12 new nets, 19 with changed pins, 3 rerouted without a pin change, 0 removed;
     nets changed by layer: Metal1 31, Metal2 33, Metal3 33, Metal4 22, Metal5 11
   refill: 63 windows on 4 layers (Metal2 18, Metal3 25, Metal4 8, Metal5 12); TopMetal1 and TopMetal2 unchanged

The three nets rerouted without a pin change are ``_041039_``,
``_043215_`` and ``scan_enable_195``, displaced by the new routes. The
stage took about 70 s at 8 threads.

Frozen figures (sign-off, start release 1.1's final DEF): placement, base
layers, clock tree, pins, pin order and outline show 0 changes; cells
added, removed, moved and resized 0; nets rerouted 34. No ``except`` entry
was needed, because the taken spares and tie nets keep their cells and
places.

New checks on release 1.1's final netlist
-----------------------------------------

The patched bench, one run at a time on the final netlist without timing
(``make netlist-bench``):

.. code-block:: text

   release 1.1: ERROR at 6647.8 ns: all ones: register 02 reads 00000038, expected 000000b8
   release 1.1: BENCH FAIL reset_core: reg_irq is 0, expected 1: STATUS.plate_sent set and enabled before rst_n
   ECO:         registers BENCH PASS, reset_core BENCH PASS

On release 1.1's RTL every one of the twelve runs fails on the new bit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1, run 012
     - Release 1.2, run 014
   * - Setup slack, func and mbist, slow
     - +0.177013 ns
     - +0.176961 ns
   * - Hold slack, fast
     - +0.075931 ns
     - +0.075931 ns
   * - Shift setup slack
     - +20.101 ns
     - +20.099 ns
   * - Power, typical, workload window
     - 130.545 mW
     - 130.545 mW (+0.6 uW)
   * - Clock power
     - 20.8785 mW
     - 20.8787 mW
   * - IR drop
     - 0.649%
     - 0.649%
   * - Wire length, vias
     - 7,088,729 um, 864,289
     - 7,092,322 um, 864,458
   * - Registers, timed endpoints
     - 19,498, 153,021
     - 19,500, 153,033
   * - Clock skew and latency (sign-off)
     - 0.2566, 2.5840 ns
     - 0.2566, 2.5851 ns
   * - Free spares, reach
     - 1.47%, 185.7 um
     - 1.45%, 185.7 um

The new paths have room: the flops' inputs +2.36 and +3.56 ns of setup
and +0.40 and +0.44 ns of hold, ``read_hold[7]`` +2.28 ns setup, and
``irq_level`` +5.42 ns, on the router's timer with sign-off's extraction.

Other results on the ECO's layout: equivalence proof of the final netlist
against the patched RTL EQUIVALENT, 6,018 of 6,018 compare points, 285 s;
sign-off equiv and rtl pass; gate-level simulation 24 of 24; coverage
98.7% of lines and 97.5% of branches; mutants 27 of 30 and 20 of 20 in
control logic; scan shift through all 16 chains; memory BIST 24 of 24 with
the five planted faults each reported alone; density, decap (91.9%), well
gap and current density (Metal1 0.76, Metal5 0.84 of the allowed) pass;
the integrator's read-in of the ECO's views passes at three corners.

A CI rehearsal on a clean clone of ``79de20d`` passed the flow (1,868 s)
and the ECO step (622 s) on a machine shared with this sign-off run; its
test step failed on the case check of the two new hand-written cases,
mended in ``ad6abf8``, after which ``make test`` passed on a clean clone
with an empty HOME. The rehearsal's release 1.1 final DEF is byte for byte
run 012's (md5 ``35eab32a0d58cc6005905e9bc8b1c7a3``), and its ECO took the
same spares and changed the same 34 nets.

The recipe of ``make signoff`` was run once on a clean clone of ``579af01``
whose build was a copy of this one, with ``SIGNOFF_ARGS="--only lock"`` to
leave out the two whole sign-off runs: the GDS and views of both releases
were rebuilt (the clone's scripts are newer than the copied build), and
every own check and simulation of both releases passed, including both
proofs, BIST with its faults on both final netlists and both integrator
read-ins. The target then failed, as it must with ``--only lock``: the
sign-off runs judged nothing and left no supply currents for the current
checks. ``make ci-eco`` on that clone passed in 572 s at 4 threads, with
the ECO configuration's bench beside the proof.
