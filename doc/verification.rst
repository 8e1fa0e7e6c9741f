Verification
============

The block is verified against a bit-exact reference model by a self-checking
top-level testbench, by unit benches of every unit, and by the sign-off
command's checks of the RTL and the netlists. Our own simulations cover what
the sign-off command does not: the scan chains and the reset state of the
control outputs.

Reference model and cases
-------------------------

``model/spello_model.py`` follows the specification bit for bit for every
output the testbench compares, the labeler's label budget included.
``model/make_cases.py`` draws synthetic frames with fixed seeds and writes
each case's register set-up, frames, memory image, expected plate stream,
counters and boxes into ``tests/cases/``. ``--check`` fails when a committed
file differs from what the generator writes, and ``model/test_model.py``
holds the model to hand-worked values and to a flood fill.

Top-level testbench
-------------------

``tb/spello_tb.sv`` was written from the specification and the cases, not
from the RTL. It compares every plate beat, every AR burst, the counters and
the registers, and checks the port protocols with assertions. It has twelve
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - workload
     - full pixel rate with 64-cycle gaps while a 256 x 64, 1,024-point
       candidate votes in every lane; ``candidate_cycles``,
       ``pixel_stall_cycles`` and the power window
   * - ``plates``
     - plates
     - level plate, tilted and slanted plates, plates at every corner, two
       frame buffers, random memory latency and gaps; a third frame with a
       1 degree plate, two near-tied angle sets that need every forwarded
       vote, and a window whose last four points sit at the 1,024-point limit
   * - ``labels``
     - labels, forwarding
     - merge chains within and across rows, combs, spiral, nested U shapes,
       staircase, more than 512 merges in a frame; a third frame whose free
       list runs out right after merged labels return to it; then a root
       looked up while its merge and the next box write-back are in flight
   * - ``exhaustion``
     - exhaustion
     - label overflow count and bit, more than 32 passing boxes with tied
       scores
   * - ``axi``
     - axi
     - SLVERR during the first tilt pass and on a first beat, then a good
       candidate
   * - ``backpressure``
     - plates
     - ``plate_ready`` low across a frame end; abandoned count, plates matched
       by frame and slot
   * - ``registers``
     - single
     - reset values, masks, W1C against a hardware event, counters, IRQ, ID
   * - ``reset_core``
     - single
     - ``rst_n`` alone with four bursts outstanding, the idle procedure, an
       access on every port in the first cycle after release
   * - ``reset_reg``
     - single
     - ``reg_rst_n`` alone in four phases of an access after odd and even
       access counts; no access repeated; ``reg_irq`` low from the moment
       ``reg_rst_n`` falls, and high again after it while its bit is set
   * - ``reset_test``
     - single
     - ``trst_n`` in every phase of a BIST start and during a run
   * - ``reset_all``
     - single
     - all resets together from a random start state and in each phase of a
       crossing
   * - ``bist``
     - single
     - memory BIST of all 24 macros through the test data register; a start
       raised while enabled stays refused when the enable is cleared during
       the handshake; a start raised during a run gives a second run

Checks after RTL freeze
-----------------------

The changes after RTL freeze are tested by the patched bench
(``eco/tb.patch``, applied with the RTL patch to copies in
``build/eco/src``); ``tb/`` itself is release 1.1's and locked. Sign-off
takes at most twelve runs, so the new checks join existing runs, and the
workload's stimulus is unchanged, so its log and power window are release
1.1's. Every run's ``STATUS`` checks expect bit 7 as the plate stream sets
it. The checks of the plate-sent bit (release 1.2) are:

- ``registers``: bit 7 set after plates, kept by writes of 0 and by writes
  of 1 to the other bits, cleared by a write of 1; ``IRQ_ENABLE`` reads
  back bit 7 and masks the other unused bits; ``reg_irq`` with the enable
  set and not without it. Then one-beat plates of failed candidates are
  held at the plate port and let through at offsets of clk cycles around a
  ``STATUS`` access: at each offset a read tells whether the plate came
  before the access, and a W1C write at the same offset must leave the bit
  set exactly when the plate met or followed the write, so the offsets
  cover the cycle in which a set and a clear meet, where the set wins.
- ``reset_core``: with the bit set and enabled, ``rst_n`` alone in mid
  traffic clears bit, enable and ``reg_irq``, and a read raised during the
  reset gives the reset value in the first access after the release.
- ``reset_reg``: the bit and its enable are kept through ``reg_rst_n``; a
  W1C write cut off by ``reg_rst_n`` while a failed candidate sets the bit
  again is performed at most once; a W1C write in the first access after
  the release clears it.
- ``reset_test``: ``trst_n`` while a plate is sent leaves the bit to be
  set, and an access at the release of ``trst_n`` reads it.
- ``reset_all``: all resets together while a frame streams, with the bit
  set and enabled, clear both bits and ``reg_irq``, and a read raised during
  them gives the reset value.

These checks fail on release 1.1's RTL in every run, and on release 1.1's
final netlist in the two runs tried (run 014):

.. code-block:: text

   registers:  ERROR at 6647.8 ns: all ones: register 02 reads 00000038, expected 000000b8
   reset_core: ERROR at 123697.8 ns: reg_irq is 0, expected 1: STATUS.plate_sent set and enabled before rst_n

The checks of release 1.3 are:

- ``registers``: blank 128 x 16 frames whose ``pix_sof`` pair meets a write
  of 0 to ``CTRL`` from -2 to 10 clk cycles after ``reg_req``. A pair that
  is taken must start a frame that is counted in ``FRAME_COUNT`` and ends
  on its own; a pair that is held must stay held until ``CTRL.enable`` is
  set again, and its frame must then run and be counted. A second sweep
  adds a BIST start that reaches clk 1 to 7 cycles after the pair: if the
  pair was taken the start must be refused, and no pair may be taken while
  BIST runs.
- ``axi``: a monitor in every run fails a burst requested more than two
  cycles after the first error beat of its candidate is accepted, and a
  header sent while beats are still owed. The run then streams frames whose
  windows are 4 to 5 beats wide with every window pixel an edge point, so
  that the extractor's queue fills and holds ``axi_rready`` low, with read
  latency 1 to 20, ``axi_arready`` low in stretches so that a burst can wait
  in the address slice, and one DECERR on a middle beat of the third or a
  later burst of each of 64 candidates.
- ``bist``: with first captures 2, 3, 4 and 5 tck after the update of a
  start, an accepted start after a pass, a refused start after a pass and
  an accepted start after a refused one must read ``b0000000`` at every
  capture until their outcome.

On the RTL before these changes exactly these three runs fail:

.. code-block:: text

   registers: pix_sof offered 5 clk cycles after reg_req of a write clearing CTRL.enable:
              the frame did not end within 8192 cycles, 2 of 1024 pairs taken, pix_ready 0
   axi:       AR 80023198 len 4 requested 7 cycles after the first error beat of slot 1 of
              frame 1, with 2 bursts owed
   bist:      accepted start after a pass: capture at tck edge u+2 reads b0000005, expected b0000000

On the patched RTL the pair is taken up to an offset of 6 cycles and held
from 7, 7 of the 64 failed candidates had a burst waiting in the address
slice, and bursts come at most one cycle after the first error beat. The
bench is run at 12 lanes only, because sign-off sets no parameter of it, and
the BIST start's arrival in clk is estimated from the tck and clk periods
(one arrival a sweep offset, about 1.4 to 5.5 cycles after the pair).

The checks of release 1.4 are:

- ``bist``: frames of the ``forwarding`` case (64 x 12, one candidate) at a
  read latency of 2, with ``CTRL.enable`` cleared just after their
  ``pix_sof`` pair. A calibration frame gives the clk cycle of the list's
  first AR burst (1,165 cycles after ``pix_sof``, 78 after the last pair),
  and 50 later frames are placed against the tck grid so that a BIST start
  reaches clk one cycle later each time, from 39 cycles before that burst
  to 10 after it. Every start must read ``b0000002`` (refused), every
  burst must come at the calibrated cycle and every candidate must be
  sent. The case's candidate ends on an SLVERR at its first beat, so the
  check rests on the capture word and the candidate's error header, and
  the start's arrival in clk is estimated from the tck and clk periods.
- ``reset_core``: after each of 24 passing BIST runs, ``rst_n`` alone,
  held for its 200 ns minimum, falls 1/8 to 24/8 tck before the tck rise
  that takes Capture-DR of a scan without an update. The capture must read
  ``b0000005`` or ``b0000000``, the next scan ``b0000000``, and both
  outcomes must occur over the offsets.

On release 1.3's RTL exactly these two runs fail, and the other ten pass:

.. code-block:: text

   bist:       BIST start -14 clk cycles from the first AR burst of a list: capture b0000005,
               expected b0000002
   reset_core: capture with rst_n falling 1/8 tck before Capture-DR: capture b0000001,
               expected b0000005 or b0000000

On the patched RTL every start in the sweep is refused, and 16 of the 24
captures read the result and 8 the cleared word. The default watchdog is
400,000 cycles, which ``reset_core`` uses to 79%, and the twelve runs take
26 s of simulation together, against 22 s before.

Results
-------

Each figure names the commit it was run on.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Commit
   * - Sign-off bench (Verilator), 12 runs of the patched bench on the
       patched RTL
     - pass; ``candidate_cycles`` 12,154, ``pixel_stall_cycles`` 0
     - run 017 (``1a4d73e``)
   * - Sign-off mutants, draw 1
     - pass, 27 of 30 caught, 20 of 20 in control logic (3 more proved
       equivalent)
     - run 017
   * - Sign-off mutants, draw 2 (``--seed 2``)
     - pass, 26 of 30 caught, 17 of 20 in control logic
     - ``4f5d3cc`` with the tests of the ``forwarding`` case and the
       stronger ``bist`` and ``reset_reg`` runs
   * - Sign-off coverage
     - pass, 98.7% of lines (2,374 of 2,405), 97.5% of branches (887 of 910)
     - run 017
   * - Sign-off gate simulation, synthesized and final netlists
     - pass, 24 of 24 items
     - run 017
   * - Sign-off structure and crossings, final netlist
     - pass (7 of 7 and 13 of 13 items; the BIST results as qualified data
       into their ``tck`` copies, 25 crossings)
     - run 017
   * - Sign-off equivalence (synthesized against final netlist) and RTL
       against the final netlist
     - pass; 674 of 19,756 registers' next states in the RTL comparison rest on 64 random runs of 20,000 cycles, not on a proof
     - run 017
   * - Equivalence proof of the routed netlist by the equivalence checker (see ``tools/``) (``make equiv``, also in CI)
     - EQUIVALENT, 6,018 of 6,018 compare points
     - run 017
   * - Unit benches of the frozen units (``make unit-tests``)
     - 10 of 10 pass
     - CI rehearsal of ``1a4d73e``
   * - Scan shift simulation (``make scan-sim``)
     - all 16 chains shift with their exact length and order, placed and
       final netlists
     - run 017
   * - Reset X check (``make xsim``, ``make xsim-netlist``)
     - 14 control outputs known for 600 cycles after reset, RTL and netlist
     - run 017
   * - Supply current density (``scripts/check_current.py``)
     - passes on every layer and via: Metal1 0.87 of the allowed density, Metal5 0.91, TopVia1 0.67, TopMetal1 0.49
     - run 017
   * - Memory BIST on the final netlist (``make bist-sim``, ``make bist-faults``)
     - 24 of 24 macros pass; 5 of 5 planted faults reported as their macro alone
     - run 017
   * - Integrator's read-in of the views (``make integrator``)
     - pass at the slow, typical and fast corners; fails on its damaged LEF
     - run 017
   * - Well gap at the SRAMs (``scripts/check_well_gap.py``)
     - pass, closest cells a decap and a fill cell at 2.275 um
     - run 017
   * - Release 1.4's checks on release 1.3's RTL
     - fail: ``bist`` and ``reset_core``; the other ten runs pass
     - ``f411616``
   * - Release 1.3's checks on release 1.2's RTL
     - fail: ``registers``, ``axi`` and ``bist``; the other nine runs pass
     - ``ea146d5``
   * - Release 1.2, sign-off of its metal-only ECO configuration
       (``signoff/spello_eco.toml``)
     - SIGNOFF PASS, 32 checks, release run 33 checks
     - runs 014 and 015 (``ae57230``)

Of draw 1's three survivors, two (a read clock-gate enable stuck on, and the
extractor macro's BIST write bit stuck on) change no output, because a macro
output only changes on a read and a BIST read with the write bit on writes
back the expected pattern; the third masks only a real memory fault. None of
the three was proved by the check. Draw 2 first left eleven survivors. Four of them are now caught: a stale
box taken by the labeler's lookup while a merge moves the root (the
``forwarding`` case in the ``labels`` run), the BIST start request as a
one-cycle pulse (two mutants, caught by a second start held during a run in
the ``bist`` run), and ``reg_irq`` left high after ``reg_rst_n`` asserts
(the ``reset_reg`` run). Two are equivalent: the window fit at the frame
bottom, where both forms give the same window (an induction proof of the
filter window against the mutant), and the extra row start after a frame,
which the next frame's start clears with every output unchanged in the
labeler's unit bench. The other five look equivalent by reading (an unused
tag bit, a fail bit that a good memory never sets, a free-list head written
while the list is empty, resets of flops held at their reset values) and
have no test. Draw 2 sits exactly at its bar of 26. The scan check simulates shift only, without
timing; capture and shift timing are left to the timing analysis of the
``shift`` mode.

Own checks
----------

The scan shift simulation writes its bench from the build's chain list
(``scripts/scan_bench.py``). Each of the 16 ``scan_in`` ports gets its own
stream (the chain's index and length, a walking 1, a 0011 run and a
pseudo-random tail), which must come out of the matching ``scan_out`` exactly
one chain length later, and every flop must then hold the bit its place in
the list gives it. The two lockup latches add no shift cycle, because each is
transparent while its launching clock is low. The reset X check holds every
reset for its minimum length with the clocks running and requires every
control output to be 0 or 1 from 200 ns after the last release. Both checks
were seen to fail on a cut, swapped or bypassed scan connection and on a
control flop without reset. The scan check reads every flop once, after the
load, so two neighbouring flops swapped in a chain pass when they happen to
hold equal bits of the stream (seen in chain 0 for places 3 and 4); swaps
farther apart fail.

Memory BIST on the final netlist (``make bist-sim``) starts one run through
the test data register on tck, as the chip's TAP drives it, with clk at its
130 MHz period, and reads each of the 24 fail bits back through the
register. ``make bist-faults`` plants one stuck read-data bit in one macro
of each of the five masters, in a copy of the kit's model used by that
instance alone, and requires that macro's fail bit and no other. The same
five faults are planted by sign-off (``[[fault]]``). The faults are stuck
data bits only, and the netlist runs without timing, so 130 MHz is the
bench's clock, not a timing check.

The integrator's read-in (``make integrator``, doc/integration.rst) reads
the hand-off views in fresh sessions and fails on a damaged LEF in its own
case (``make integrator-damaged-case``).

The floorplan check measures every read-data register against its own
DOUT pin (at most 30 um) and requires that every DOUT net ends on D pins
alone. The well-gap check (``scripts/check_well_gap.py``) measures the
drawn NWell of every cell within 10 um of an SRAM against the macro's NWell
and fails under the 1.8 um of NW.b1; cells whose well meets the macro's
share it and are counted apart. ``make test`` runs it on a case with a tie
cell 1.68 um from an SRAM, and it reproduced run 005's one NW.b1 marker
(1.79 um) on that run's DEF.

The current-density check reads the supply current files of sign-off's IR
drop run with the final DEF and the LEF limits. Each grid segment is held
to the width of the supply wire it lies on, and each via row to the cuts of
its via, at 1.25 times the workload's current against 70% of the DC limit.
A segment on no supply wire, an unknown layer or an unreadable line fails
it. ``make test`` runs it on a small hand-written case whose rail is over
the limit, and passes only if the check fails there for that reason.
