Run 011: the new tree and the ECO on sign-off's extraction
==========================================================

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` on a
clean clone of ``a722965`` (RTL as at ``4f5d3cc``), ``build/`` linked to an
empty folder. It was the first build of the release 1.1 changes: the tree
builder's slew aim of 0.16 ns (``76d56e5``) and the routed timing extracted
and read as sign-off does (``a722965``). The flow, the own checks and the
simulations all passed. Sign-off failed ``rebuilt``, as it had to: the
committed views were still release 1.0's, and the new routes change the
LEF's antenna areas and the timing models. The views and the pin table were
committed from this build (``2849341``), and the whole sign-off was stopped
after 47 minutes, once its power figures were in, to give the machine to
run 012, the clean build of that commit. Run 012 repeats this run's flow
and figures (``012_release_1_1.rst``).

Sign-off checks that ran
------------------------

Passed: lock, design, size, bench, structure, placement, antenna, coverage,
equiv, crossings, grid, parasitics, electrical, corners, slack, exceptions,
constrained, clocks, sdc, gatesim, mutants, power, macros. Failed: rebuilt
(0 of 4: the committed LEF and the three Liberty views). Not run: the checks
after macros (DRC, LVS, IR drop and the rest), stopped.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 690 s
   PASS  clocks       27 of 27 items passed, 1341 s
   PASS  power        5 of 5 items passed, 2485 s
   FAIL  rebuilt      0 of 4 items passed, 2 s
           fail views/spello.lef: differs from build/spello/../views/spello.lef

Before and after
----------------

Run 009 is release 1.0 (design ``bfe9be9``). Clock figures are from the
clock report (``make clock-report``'s script, func, slow corner) on the
final database. The reading of release 1.0's issue list is the report on
each run's own ECO SPEF; the like-for-like reading is the report on
sign-off's slow-corner SPEF of each run. Power is sign-off's, at the
typical corner over the workload window; the clock network is the sum of
sign-off's instance powers of the clock buffers, clock gates and clock
muxes, which gives 25.34 mW for run 009, its ``clock_power_mw``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 011
   * - ``clk`` buffers, of them ``buf_2`` / ``buf_4`` / ``buf_8`` / ``buf_16``
     - 3,411: 190 / 2,141 / 799 / 281
     - 3,397: 2,081 / 529 / 561 / 226
   * - ``clk`` levels (buffers to a sink, most)
     - 15
     - 12
   * - ``reg_clk`` buffers, levels; ``tck`` buffers, levels
     - 23, 4; 54, 24
     - 19, 3; 64, 19
   * - ``clk`` register latency on the ECO's SPEF (ns)
     - 2.688 to 3.076
     - 2.339 to 2.621
   * - ``clk`` register skew on the ECO's SPEF (ns)
     - 0.388
     - 0.282
   * - ``clk`` register latency on sign-off's slow SPEF (ns)
     - 2.947 to 3.281
     - 2.421 to 2.692
   * - ``clk`` register skew on sign-off's slow SPEF (ns)
     - 0.335
     - 0.271
   * - ``clk`` net capacitance on sign-off's slow SPEF (pF)
     - 164.6
     - 159.7
   * - Clock network power (mW)
     - 25.34
     - 20.87
   * - Total power (mW)
     - 135.61
     - 130.54
   * - Setup after the tree / on the global routes, func (ns)
     - +0.225 / +0.334
     - +0.335 / +0.368
   * - Setup before / after the ECO, func, as the ECO reads it (ns)
     - +0.176 / +0.176 (nominal capacitance, 2 ohm cuts)
     - +0.123 / +0.120 (sign-off's extraction)
   * - Hold before / after the ECO, fast (ns)
     - +0.057 / +0.076
     - -0.008 / +0.048
   * - ECO cells
     - 330
     - 238
   * - Sign-off setup, func and mbist; shift (ns)
     - +0.073; +18.5
     - +0.177; +20.1
   * - Sign-off hold, every mode (ns)
     - +0.066
     - +0.076
   * - Global route overflow after the trees (edges)
     - 4 (Metal2 3, Metal4 1)
     - 4 (Metal2 1, Metal4 3), at two gcells 43 um up the ACC3 to ACC4 gap
   * - Router violations, unrouted nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0

The ECO's own setup figure now sits 0.057 ns below sign-off's (+0.120
against +0.177 ns), where it sat 0.103 ns above it in run 009.

Worst setup paths, stage by stage
---------------------------------

*Run 009* (sign-off, func, slow corner, +0.073 ns):
``u_label.u_decide.window[0]`` to ``u_label.box1_data_q[3]``.

- Clock: the launch register's clock arrives at 3.054 ns through 13
  buffers; the capture register's at 2.700 ns, 0.354 ns earlier, on a
  branch that parts from the launch's after six buffers. Path pessimism
  removal gives back 0.118 ns, so the clock costs the path 0.236 ns.
- Data: 6.67 ns through 23 cells. Three weak cells on long nets take
  1.57 ns of it: an ``inv_1`` driving 84 fF (0.416 ns, 0.43 ns slew), an
  ``xnor2_1`` driving 42 fF (0.644 ns) and the last ``inv_1`` driving 90 fF
  into the D pin (0.505 ns, 0.57 ns slew), whose slow edge asks 0.487 ns of
  setup.
- Limits: the skew between the two registers, then the weak drivers on the
  long nets of the labeler's decision logic.

*Run 011* (sign-off, func and mbist, slow corner, +0.177 ns): the five
worst are AXI read-data inputs into the read slice of the fetch unit
(``axi_rdata[53]`` to ``u_fetch.u_r_slice.out_data[56]`` first, up to
+0.187 ns); the worst register-to-register paths are not among them.

- Budget: the input arrives 5.000 ns (65% of the period) after the
  registers' mean clock arrival, 2.534 ns.
- Data: 1.659 ns from the port to the D pin, of which 1.033 ns are two
  hold delay cells (``dlygate4sd3_1`` 0.672 ns, ``dlygate4sd2_1``
  0.361 ns) that the tree stage's hold repair put on the input (its hold
  margin of 0.1 ns is the SRAM inputs').
- Clock: the capture register's clock arrives at 2.237 ns, 0.297 ns before
  the mean that the budget counts from; setup 0.330 ns, uncertainty
  0.230 ns.
- Limits: the hold delay on the input, and the capture register's early
  clock against the mean arrival.

Notes
-----

- The clock trees were the same as run 010's bs16 trial to the picosecond
  in the builder's report (3,373 buffers, 2,472.6 to 2,629.8 ps).
- The CI rehearsal of ``.ci/run`` on a clean clone of ``a722965`` with an
  empty HOME passed (test 385 s, flow 1,608 s, about 33 minutes in all) on
  a machine shared with this run.
- The place-and-route tool's own repair of a routed tree (a command of its
  own, see ``tools/README.rst``), with a skew bound of 0.15 ns and judged by
  skew, was tried on this run's ``5_route.odb`` in a scratch folder: the
  register skew rose from 0.283 to 0.324 ns and the latest register from
  2.853 to 3.053 ns (router's timer, sign-off's extraction). It is not in
  the flow.
