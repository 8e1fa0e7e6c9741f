Run 016: release 1.3, three RTL fixes laid out anew, and its sign-off
=====================================================================

Release 1.3 mends three faults of release 1.2's RTL, each shown from the
ports by a check of the patched bench, and is laid out anew from the
patched RTL on release 1.1's outline.

The faults
----------

- Frame start. ``edge_unit`` raised ``pix_ready`` from ``start_blocked``
  as it was a cycle earlier, but decided ``take_sof`` a cycle after the
  handshake from ``start_blocked`` as it was then. A ``pix_sof`` pair
  accepted as ``CTRL.enable`` fell started no frame, and the input stalled
  mid-frame until the enable was set again. The state in which
  ``pix_ready`` is decided is now registered beside it and carried with the
  input register, and ``take_sof`` reads that copy. ``frame_entering``
  keeps the frame path busy from the handshake until ``frames_in_flight``
  counts the frame, so that a BIST start in those cycles is refused.
- Bursts after an error. ``fetch_unit`` set ``error_seen`` only when the
  error beat left the read-data slice, and while a good beat waited ahead
  of it bursts were still requested, up to nine cycles after the error
  beat. ``error_accepted`` is now set at the port handshake of an error
  beat and stops the issue, the address slice drops a burst still in its
  skid register, and the burst count takes it off.
- Capture word after a start. ``test_register`` showed ``done`` and
  ``refused`` of the last run until the start had crossed and its
  acknowledge had come back, and ``pass`` and the fail bits straight from
  ``clk``, which clears them as the start arrives. The results now read 0
  from the update of a start until one tck after its request falls, and
  ``pass`` and the fail bits are taken only with the synchronized
  ``done``. The crossing of ``u_mbist.pass`` and ``u_mbist.fail_register``
  is listed as qualified data instead of static data, and sign-off verifies
  it against the ``done`` synchronizer (25 crossings).

The patched bench's new checks fail on release 1.2's RTL in exactly the
three runs that hold them, and all twelve runs pass on release 1.3's
(``eco/tb.patch`` at ``ea146d5``, sign-off bench 17 of 17 items):

.. code-block:: text

   release 1.2 RTL:
   registers: pix_sof offered 5 clk cycles after reg_req of a write clearing CTRL.enable:
              the frame did not end within 8192 cycles, 2 of 1024 pairs taken, pix_ready 0
   axi:       AR 80023198 len 4 requested 7 cycles after the first error beat of slot 1 of
              frame 1, with 2 bursts owed
   bist:      accepted start after a pass: capture at tck edge u+2 reads b0000005, expected b0000000
   release 1.3 RTL:
   registers: pix_sof against writes clearing CTRL.enable from -2 to 10 clk cycles, with BIST
              starts from 2 to 7, passed
   axi:       64 candidates failed on a DECERR, 7 of them with an AR waiting; axi_rready low for
              11915 cycles
   axi:       bursts of a failed candidate requested at most 1 cycles after its first error beat
   bist:      captures from 2 to 5 tck after the update of a start show no earlier result

Why a new layout
----------------

The fixes sit in three units far apart and add four registers (three on
``clk``, one on ``tck``), a burst count that can drop two in a cycle and an
address slice that can take a burst back. Made of spare cells, the
synthesized counter and slice control would have had to be rebuilt gate by
gate beside release 1.2's change, so the patched RTL was laid out whole.
The flow, its scripts and its settings are release 1.1's but for one
setting: the floorplan keeps release 1.1's core, because derived from the
area the 214 more cells would have widened the die by 1.44 um.

Runs
----

- First layout, with the core derived from the area (die 3,329.28 x
  2,090.34 um): global route 46 edges over, routed setup -0.319 ns on the
  flow's timer before the ECO stage (one BIST compare flop of the fetch
  unit), which resized two cells and added 1,425 hold buffers to end at
  +0.088 ns; sign-off slack alone gave +0.262 ns setup and +0.074 ns hold.
  Not kept, because its outline was not release 1.1's.
- Scratch build with the upper lane row's half-density mouths raised from
  one to two pin halos above the pin edge: 88 edges, the same crowding
  moved up the gap between ACC3 and ACC4. Rejected.
- Release 1.1's core kept: 40 edges, setup +0.502 ns at global route,
  +0.324 ns routed before the ECO stage, which found nothing to repair
  (0 cells). A sign-off run of this build without ``--record`` passed every
  check it reached (slack, clocks, electrical, power and 18 others) and was
  stopped before DRC, LVS, IR and routing to leave memory to run 016.
- Run 016: ``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10
  --record"`` on a clean clone of ``ea146d5`` with ``build/`` linked to an
  empty cache folder, no hand step, 79 minutes (4,747 s). Its final DEF and final
  netlist are byte for byte those of the build above (md5
  ``c2e15be2e84831ee256fe8afc8cc10d8`` and
  ``81cd97baeb23a806a60ac6ca3ca1985f``).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  crossings    13 of 13 items passed, 401 s
   PASS  slack        63 of 63 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  clocks       27 of 27 items passed, 1272 s
   PASS  power        5 of 5 items passed, 1276 s
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 1999 s
   PASS  lvs          14 of 14 items passed, 2428 s
   PASS  mutants      2 of 2 items passed, 2530 s
   PASS  routing      6 of 6 items passed, 2530 s
   PASS  rtl          7 of 7 items passed, 3032 s
   PASS  drc          3 of 3 items passed, 3343 s
   PASS  faults       5 of 5 items passed, 20 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: power_mw=132.51 setup_slack_ns=0.53446 hold_slack_ns=0.062804 synth_cells=86837
   SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record
   current density: 0 layers over (Metal1 0.90, Metal5 0.94, TopVia1 0.69, TopMetal1 0.51 of the allowed)
   make signoff: exit 0

Flow figures of run 016: 3,756 clock buffers and 4,189 cells from the tree
stage's repair, global route 2,379 repair cells and no antenna violation,
detailed route with 0 violations, 0 unrouted nets and 0 antenna
violations, 7,158,648 um of wire and 872,738 vias.

Sign-off's worst setup path is the new one from ``axi_rresp[1]`` into
``u_fetch.error_accepted`` (+0.534 ns); the worst hold is +0.063 ns at the
fast corner into the extractor list's DIN. Power is 132.5 mW (clock network
22.77 mW, macros 40.6 mW, leakage 0.12 mW), 2.0 mW over release 1.1's
layout and 1.5 mW over the 131.0 mW target, most of it in the clock network:
the tree stage built 3,756 clock buffers against 3,480 under the same
settings. The miss is listed in ``signoff/pending``; the layout was not run
again to chase it. IR drop is 0.66% (7.9 mV). The clock report on the ECO
stage's SPEF gives ``clk`` register latency 2.348 to 2.626 ns and skew
0.278 ns, and sign-off's largest clock-pin slew is 103.8 ps at the typical
corner (limit 150).

Own checks and simulations of run 016: floorplan, spare, decap, well-gap
and density checks pass (1,088 read-data registers within 11.3 um of their
DOUT pins; 112 spare groups, 1.47% of the cell area, every flop within
189.4 um; decap in 91.7% of the empty sites). The scan shift passes on all
16 chains of 1,219 flops each on the placed and the final netlist, every
register of the design among them. The equivalence checker proves the
final netlist EQUIVALENT to the patched RTL (6,018 of 6,018 compare points).
Memory BIST on the final netlist passes for all 24 macros, and each of the
five planted stuck bits is reported as its own macro alone. The
integrator's read-in passes at the three corners (565 port slacks within
4.2, 1.7 and 8.2 ps of the flat block) in 196 s and fails on its damaged
LEF as it should.

Release run on the same build, ``signoff run signoff/spello.toml --release
-j 10`` with the record of the first run in the clone's ``runs/signoff.csv``
(committed in ``d70046f``): exit 0 after 3,691 s.

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 2435 s
   PASS  rtl          7 of 7 items passed, 3252 s
   PASS  drc          3 of 3 items passed, 3651 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spello: 32 passed; not applicable: frozen, levels

A clean-clone rehearsal of CI at ``ce661e8`` (``.ci/run``, empty HOME)
passed in 993 s with the flow and the test command side by side, on a
machine shared with run 016's sign-off, and ``make test`` on a clean clone
of ``d70046f`` with an empty HOME passed in 355 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.2, run 015
     - Release 1.3, run 016
   * - Setup slack, func and mbist, slow
     - +0.176961 ns
     - +0.53446 ns
   * - Hold slack, fast
     - +0.075931 ns
     - +0.062804 ns
   * - Power, typical, workload window
     - 130.545 mW
     - 132.508 mW
   * - Clock network power
     - 20.88 mW
     - 22.77 mW
   * - Synthesized cells, registers
     - 86,764 (the ECO's patched RTL), 19,500
     - 86,837, 19,504
   * - Wire length, vias (router)
     - 7,092,322 um, 864,458
     - 7,158,648 um, 872,738
   * - Global route overflow after the trees
     - 4 edges (release 1.1's)
     - 40 edges
   * - ``clk`` register latency and skew, clock report
     - 2.621 and 0.282 ns (release 1.1's)
     - 2.626 and 0.278 ns
   * - Registers on scan chains
     - 19,498 of 19,500
     - 19,504 of 19,504
   * - Spares, reach
     - 1.45% free, 185.7 um
     - 1.47%, 189.4 um
   * - CI, clean clone, shared machine
     - 2,109 s (with the ECO step)
     - 993 s (``ce661e8``)

Not done or not met
-------------------

- Power is 132.5 mW against the 131.0 mW target, global route overflows
  on 40 edges against the flow's rule, all in the gap between ACC3 and
  ACC4, and the clock targets of release 1.1 stay missed
  (``signoff/pending``).
- The bench's resets hold ``rst_n`` for 100 ns, below the 200 ns that the
  specification now gives; the bench is locked and was not changed.
- The new checks run at 12 lanes only; the frame-start check estimates the
  BIST start's arrival in ``clk`` from the clock periods.
- ``reset_all`` with ``+seed=2`` was not run on release 1.3.
