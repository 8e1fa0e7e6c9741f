Run 017: release 1.4, two RTL fixes, the clock tree balanced on its routes, and its sign-off
============================================================================================

Release 1.4 mends two faults of release 1.3's RTL, each shown from the
ports by a check of the patched bench, and is laid out anew from the
patched RTL on release 1.1's outline. The new layout brings back the three
figures that release 1.3 lost: power, global-route overflow and ``clk``
register latency.

The faults
----------

- BIST start at a list's handover. ``spello`` counted a frame out of the
  frame path at the labeler's ``frame_done``, while ``candidate_filter``
  hands the frame's list over five stages later (``done1`` to ``done5``),
  and the candidate path reads busy only after that. A start that reached
  ``clk`` in those cycles found ``block_idle`` high and was accepted, and
  the list's candidates were then fetched and warped while BIST ran.
  ``candidate_filter`` now flags the list from ``frame_done`` until the
  handover (``list_pending``), and ``block_idle`` stays low while it is set.
- Capture word at ``rst_n``. ``mbist_control`` clears ``done``, ``pass``
  and the fail bits at once when the core reset asserts, while
  ``test_register`` took ``done`` through a ``tck`` synchronizer that
  ``rst_n`` does not reset and ``pass`` and the fail bits straight from
  ``clk``. For up to two ``tck`` edges a capture read ``done`` with the
  cleared ``pass``. ``pass_held`` and ``fail_held`` now follow the results
  in ``tck`` while the synchronized ``done`` is low and hold while it is
  high, so a capture reads the whole result or the cleared word. The
  crossing entry of the BIST results in the sign-off configuration now
  describes these copies.

The two new checks of the patched bench (``eco/tb.patch`` at ``f411616``,
in the ``bist`` and ``reset_core`` runs, because sign-off takes at most
twelve runs) fail on release 1.3's RTL exactly in those two runs, and all
twelve runs pass on release 1.4's:

.. code-block:: text

   release 1.3 RTL:
   bist:       BIST start -14 clk cycles from the first AR burst of a list: capture b0000005,
               expected b0000002
   reset_core: capture with rst_n falling 1/8 tck before Capture-DR: capture b0000001,
               expected b0000005 or b0000000
   release 1.4 RTL:
   bist:       starts from -39 to 10 clk cycles around the first AR burst of a list refused,
               every candidate sent
   reset_core: rst_n from 1/8 to 24/8 tck before Capture-DR: 16 captures read b0000005,
               8 read b0000000

Layout trials
-------------

The patched RTL was laid out with release 1.3's flow first (the base
build), then with one change at a time in scratch folders. The layout
repeats exactly at a fixed thread count, so each trial reran only the
stages after its change. Latency and spread are the clock report's
``clk`` register figures on the ECO stage's slow-corner SPEF, power is
sign-off's ``power`` check alone on the build (typical corner, workload
window).

.. list-table::
   :header-rows: 1

   * - Build
     - Change against the one above it
     - Overflow (edges)
     - Latest, spread (ns)
     - Power (mW)
   * - base
     - release 1.3's flow on the patched RTL
     - 7
     - 3.133, 0.316
     - not run
   * - span 150
     - leaf clusters at most 150 um
     - 6
     - 2.694, 0.312
     - 131.23 (clock 21.44)
   * - taps
     - macro clock buffers at their taps, slew aim 0.15 ns
     - 3
     - 2.650, 0.422
     - 131.23 (clock 21.44)
   * - balance
     - clock balance stage after detailed routing
     - 3
     - 2.599, 0.257
     - 130.41 (clock 20.68)

The base tree reached the middle of the core through a chain of four
single ``buf_16`` that ran east of the labeler row, and its latest register
came at 3.133 ns. A leaf cluster span of 150 um gave a tree that branches at
the mux and smaller leaf drivers; its routed power was 131.23 mW, 0.23 mW
over the target. The latest registers were SRAM read-data registers
whose read clock gate hung on a net that also fed a macro clock buffer
placed at the macro, 700 um away: with the buffers at their taps the
latest register came 78 ps earlier on placement estimates and the overflow
fell to 3 edges (Metal1 1, Metal3 2), each one track over, at the corners
of WB1 and WB2 where the AXI channel opens under the north row.

On the extracted routes every trial tree spread over 0.29 to 0.44 ns, where
the builder's own figure was 0.15 to 0.19 ns: subtrees of the extractor and
the lanes came up to 0.2 ns early, with or without non-default rules on the
tree's nets. The clock balance stage (``flow/clock_balance.tcl``,
``doc/floorplan.rst``) balances the routed tree on its extraction. On the
balance build it made 2 cells larger, took 765 size steps off buffers
larger than ``buf_2`` and put in 4 delay buffers, in one round:

.. code-block:: text

   routed: registers 2.228 to 2.650 ns, spread 0.422 ns
   round 1: 2 sizes larger, 765 smaller, 4 delay buffers; routed: registers 2.343 to 2.599 ns, spread 0.257 ns

Changes that were tried and not kept:

- A half-density region at the AXI channel's mouth: 3 to 4 edges of
  overflow, but trees with latest registers of 2.70 to 3.38 ns on
  placement estimates.
- Non-default rules on every level of the tree (``-apply_ndr full``): 153
  edges of overflow. ``none`` and ``root_only`` left the routed spread at
  0.42 and 0.44 ns.
- 100 rounds for the global router in place of 50: it stopped at the same
  round and the same 6 edges.
- The clock mux moved to the centre of the flops before the tree: latest
  register 2.98 to 3.47 ns on placement estimates.
- The router's own repair of a routed tree (``tools/README.rst``): spread
  0.427 ns and latest register 2.816 ns, against 0.391 and 2.636 ns before.
- A first form of the balance stage that only made late drivers larger took
  592 size steps on one trial tree and left its latest register at
  2.650 ns; it now keeps a larger size only where the latest register
  below the cell's driver comes earlier.

Run 017
-------

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` on a
clean clone of ``1a4d73e`` with ``build/`` linked to an empty cache folder,
no hand step, 68 minutes (4,099 s), exit 0. Its final DEF and final netlist
are byte for byte those of the balance build above (md5
``a4219935255c0b3f3af212819cbf42b9`` and
``82c4485dce3dcf3f83a016191ae1c6f4``), so the views committed from that
build (``b168817``) passed ``rebuilt``. The figures were written to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 147 s
   PASS  crossings    13 of 13 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  slack        63 of 63 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 561 s
   PASS  clocks       27 of 27 items passed, 720 s
   PASS  power        5 of 5 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1349 s
   PASS  lvs          14 of 14 items passed, 1966 s
   PASS  ir           2 of 2 items passed, 2164 s
   PASS  routing      6 of 6 items passed, 2183 s
   PASS  mutants      2 of 2 items passed, 2265 s
   PASS  rtl          7 of 7 items passed, 2662 s
   PASS  drc          3 of 3 items passed, 2796 s
   PASS  faults       5 of 5 items passed, 16 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: power_mw=130.41 setup_slack_ns=0.47975 hold_slack_ns=0.042237 synth_cells=87040
   SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record
   current density: 0 layers over (Metal1 0.87, Metal5 0.91, TopVia1 0.67, TopMetal1 0.49 of the allowed)
   make signoff: exit 0

Flow figures: 4,120 clock buffers from the tree stage and 3,687 cells from
its repair, global route 3 edges over (Metal1 1, Metal3 2) and no antenna
violation, detailed route with 0 violations and 0 unrouted nets, the clock
balance in one round (2 cells larger, 765 size steps smaller, 4 delay
buffers, 0 router violations), and an ECO stage that found nothing to
repair (setup +0.289 ns, hold +0.032 ns at the fast corner on its
extraction). The clock report on the ECO stage's SPEF gives ``clk``
register latency 2.343 to 2.599 ns and skew 0.257 ns.

Sign-off's worst setup is +0.480 ns (func and mbist, slow) and its worst
hold +0.042 ns at the fast corner. Power is 130.4 mW (clock network
20.68 mW, macros 40.6 mW, leakage 0.12 mW), IR drop 0.66% (7.9 mV), the
largest clock-pin slew 99.5 ps at the typical corner (limit 150). The
crossings check passes the BIST results' entry as qualified data on 25
crossings, into ``pass_held`` and ``fail_held``. Sign-off's own
``clock_latency_ns`` and ``clock_skew_ns`` read 2.657 and 0.338 ns (2.626
and 0.402 ns in release 1.3); they are no bar of the configuration.

Own checks and simulations: floorplan, spare, decap, well-gap and density
checks pass (1,088 read-data registers within 11.3 um of their DOUT pins;
111 spare groups, 1.46% of the cell area, every flop within 180.8 um; decap
in 91.7% of the empty sites). The scan shift passes on all 16 chains (15 of
1,221 flops and one of 1,214, every register of the design among them) on
the placed and the final netlist. The equivalence checker proves the final
netlist EQUIVALENT to the patched RTL (6,018 of 6,018 compare points).
Memory BIST on the final netlist passes for all 24 macros, and each of the
five planted stuck bits is reported as its own macro alone. The
integrator's read-in passes at the three corners (565 port slacks within
34.8, 20.2 and 14.8 ps of the flat block, the worst each time at
``tdr_update`` hold) in 132 s, and fails on its damaged LEF as it should.

Release run on the same build, ``signoff run signoff/spello.toml --release
-j 10 --out build/signoff/release`` with the record of the first run in the
clone's ``runs/signoff.csv`` (committed in ``f4d58dd``): exit 0 after
2,889 s.

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 2311 s
   PASS  rtl          7 of 7 items passed, 2563 s
   PASS  drc          3 of 3 items passed, 2857 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spello: 32 passed; not applicable: frozen, levels

A clean-clone rehearsal of CI at ``1a4d73e`` (``.ci/run``, empty HOME)
passed in 991 s (3 passed, 0 failed), the flow and the test command side
by side, on the machine that ran this sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3, run 016
     - Release 1.4, run 017
   * - Setup slack, func and mbist, slow
     - +0.53446 ns
     - +0.479755 ns
   * - Hold slack, fast
     - +0.062804 ns
     - +0.042237 ns
   * - Power, typical, workload window
     - 132.508 mW
     - 130.411 mW
   * - Clock network power
     - 22.77 mW
     - 20.68 mW
   * - Synthesized cells, registers
     - 86,837, 19,504
     - 87,040, 19,529
   * - Global route overflow after the trees
     - 40 edges
     - 3 edges
   * - ``clk`` register latency and skew, clock report on the ECO's SPEF
     - 2.626 and 0.278 ns
     - 2.599 and 0.257 ns
   * - Clock buffers from the tree stage
     - 3,756
     - 4,120, then 765 size steps smaller and 4 delay buffers
   * - Wire length, vias (sign-off)
     - 7,158,648 um, 872,738
     - 7,189,253 um, 881,154
   * - Registers on scan chains
     - 19,504 of 19,504
     - 19,529 of 19,529
   * - Spares, reach
     - 1.47%, 189.4 um
     - 1.46%, 180.8 um
   * - Views' model against the flat block, slow
     - within 4.2 ps
     - within 34.8 ps

Not done or not met
-------------------

- ``clk`` register latency (2.599 ns against 2.2) and skew (0.257 ns against
  0.200) stay missed against release 1.1's targets, and global route still
  overflows on 3 edges against the flow's rule (``signoff/pending``).
- The clock balance works on the ECO stage's input; its limits (2.60 and
  0.26 ns) stand 21 and 18 ps inside the release's figures, and the ECO
  stage's own edits did not move them in this run (it made none).
- The views' timing model grew from 4.2 to 34.8 ps off the flat block at
  the slow corner, at ``tdr_update`` hold; the tolerance is 40 ps. Not
  examined.
- The BIST start check rests on the capture word and the candidate's error
  header: the ``forwarding`` case's one candidate fails on its first beat,
  so no plate pixels are compared. Both new checks run at 12 lanes only.
- The bench's watchdog default is now 400,000 cycles, which ``reset_core``
  uses to 79%; the gate-level runs of sign-off passed within their time.
- ``reset_all`` with ``+seed=2`` was not run on release 1.4.
