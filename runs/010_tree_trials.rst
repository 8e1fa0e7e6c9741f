Run 010: tree-stage trials and timing correlation on run 009's database
=======================================================================

Trials on run 009's databases (design ``bfe9be9``), each in a scratch
folder, with the flow's scripts of ``ff7933a`` and the changes named below.
They decided the clock tree options and the ECO's extraction of
``a722965``. No layout of these trials was routed or signed off.

Clock tree trials
-----------------

Each trial ran the tree stage (``flow/clock_tree.tcl`` up to the macro clock
buffers, without the timing repair after the tree) on run 009's
``4_spares.odb`` at 4 threads, and ``make clock-report``'s script on the
result (placement estimates, func, slow corner). One trial at 8 threads gave
the same tree to the picosecond as at 4. Latency is the late rising arrival
at the register clock pins, derates included; skew is the latest less the
earliest. These are estimates on placement, not routed figures.

.. list-table:: ``clk`` tree on run 009's placement
   :header-rows: 1

   * - Trial
     - Change against run 009's tree stage
     - Buffers (``buf_2``)
     - Levels
     - Latency (ns)
     - Skew (ns)
     - Net capacitance (pF)
   * - base
     - none (skew bound 0.2 ns)
     - 3,411 (190)
     - 15
     - 3.045 to 3.269
     - 0.224
     - 171.0
   * - t900
     - trunk of three ``buf_16`` from the mux to the flops' centre
     - 3,423 (249)
     - 15
     - 2.870 to 3.075
     - 0.205
     - 171.2
   * - bs14
     - slew aim 0.14 ns
     - 3,351 (1,517)
     - 12
     - 3.026 to 3.250
     - 0.224
     - 166.6
   * - **bs16**
     - **slew aim 0.16 ns**
     - **3,397 (2,081)**
     - **12**
     - **2.598 to 2.789**
     - **0.191**
     - **166.0**
   * - bs18
     - slew aim 0.18 ns
     - 3,369 (1,925)
     - 12
     - 2.791 to 2.975
     - 0.184
     - 165.9
   * - bs20
     - slew aim 0.20 ns
     - 3,408 (2,200)
     - 11
     - 3.047 to 3.283
     - 0.236
     - 165.7
   * - bs16nt
     - slew aim 0.16 ns, tree built without timing
     - 3,511 (2,211)
     - 13
     - 2.925 to 3.123
     - 0.198
     - 166.8
   * - t900s16
     - trunk and slew aim 0.16 ns
     - 3,463 (2,050)
     - 13
     - 2.777 to 3.022
     - 0.245
     - 166.0
   * - t900s20
     - trunk and slew aim 0.20 ns
     - 3,363 (2,389)
     - 11
     - 2.654 to 2.989
     - 0.334
     - 164.1
   * - m16
     - one ``buf_16`` at the mux output, slew aim 0.16 ns
     - 3,523 (2,140)
     - 11
     - 2.642 to 2.891
     - 0.249
     - 167.3
   * - g16
     - every clock gate moved to the centre of its flops, slew aim 0.16 ns
     - 3,393 (2,122)
     - 13
     - 3.150 to 3.470
     - 0.320
     - 166.2

Two further trials gave the tree of their reference to the picosecond: a
clock wire model from run 009's routed clock nets (resistance 1.14 ohm/um,
capacitance 0.162 fF/um, on base and on bs16), and a useful-skew limit of 0
(on bs16). The tree builder's estimates do not follow the wire model.

The clock cells' power of base and bs16 was estimated with the router's
power report at the typical corner on placement estimates, with its default
activity: 18.5 mW and 15.7 mW (-15%). This is an estimate; sign-off's power
of the routed tree is in run 011.

bs16 was taken into the flow (``76d56e5``). Its first stage is run 011's
tree stage: run 011 built the same tree (3,373 buffers, latency 2,472.6 to
2,629.8 ps in the builder's own report).

What the trials show
--------------------

- The builder's latency moves by a few tenths of a nanosecond from one
  setting to the next (0.14, 0.16, 0.18 and 0.20 ns of slew aim: 3.250,
  2.789, 2.975 and 3.283 ns), so no trend can be read from them; bs16 was
  taken as the best measured.
- A scripted trunk brings the clock to the middle of the core at 0.92 ns
  (run 009's tree at 1.42 ns), but the builder hangs its top clusters from
  that point on nets of 1,800 to 2,900 um, and pads the near ones.
- Moving the clock gates to their flops made the tree later.
- No trial came near the 2.2 ns latency asked of release 1.1 on these
  estimates. The floor from the port's place is about 1.9 ns
  (doc/floorplan.rst, Clock trees).

Timing correlation
------------------

The router's timer read run 009's final database on the functional
constraints with the slow-corner libraries, once with each SPEF:

.. list-table:: Worst setup slack, func, slow corner
   :header-rows: 1

   * - SPEF
     - Slack (ns)
   * - run 009's ECO SPEF (via cuts 2 ohm, nominal capacitance)
     - +0.176
   * - new extraction, via cuts at the LEF's values, nominal capacitance
     - +0.154
   * - run 009's ECO SPEF with a capacitance unit of 1.12 pF
     - -0.177
   * - new extraction with a capacitance unit of 1.12 pF
     - -0.201
   * - sign-off's slow-corner SPEF of run 009
     - -0.135

Sign-off's own timer read +0.073 ns on its SPEF. Over the 110,624 nets in
both, the new extraction's resistance is within 0.5% of sign-off's (it was
a quarter of it), and its capacitance 4.1% above.

The ECO of ``a722965`` then ran on run 009's ``5_route.odb`` at 4 threads,
and the final stage on its result; ``signoff run --only slack`` judged that
database with run 009's synthesized netlist:

.. code-block:: text

   before the ECO
     func_slow    setup   -0.201 hold    0.217
     func_fast    setup    1.514 hold    0.038
     shift_slow   setup   18.458 hold    0.070
     shift_fast   setup   24.232 hold   -0.044
   after the ECO
     func_slow    setup    0.065 hold    0.226
     func_fast    setup    1.471 hold    0.067
     shift_slow   setup   18.463 hold    0.226
     shift_fast   setup   24.233 hold    0.067
   eco_cells 409

   PASS  slack        63 of 63 items passed, 306 s
   figures: period_ns=7.692 setup_slack_ns=0.27314 hold_slack_ns=0.070916

(mbist lines equal func's and are left out.) The worst setup path that
sign-off read on run 009 is analysed stage by stage in run 011's record.
