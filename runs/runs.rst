Runs
====

One row per run that decided something; each has a record beside this file.
Figures are at the slow corner with 5% derates and 230 ps of setup
uncertainty. WNS and TNS are for the ``func`` mode unless the record says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 001
     - first integration, working tree
     - synthesis, floorplan
     - -1.59 (synthesis)
     - -454.8 (synthesis)
     - not run
     - not run
     - not run
     - 3.886 with macros
     - 001_first_synthesis.rst
   * - 002
     - first integration, working tree, 10 lanes
     - placement, no repair
     - -15.35 (-2.51 on clk)
     - -402.6
     - not run
     - not run
     - not run
     - die 6.53
     - 002_first_placement.rst
   * - 003
     - ``139d975``, 12 lanes
     - placement with repair, global route
     - +0.229
     - 0
     - not repaired
     - 396 edges
     - not run
     - die 6.956
     - 003_placement_repaired.rst
   * - 004
     - ``fb79931`` (RTL ``4f5d3cc``)
     - filled GDS, views, whole sign-off
     - +0.050 after the ECO
     - 0
     - +0.025
     - 871 edges at global route
     - 0 router violations
     - die 6.956
     - 004_back_end_and_signoff.rst
   * - 005
     - ``320dd6e`` (RTL ``4f5d3cc``)
     - filled GDS, views, whole sign-off (28 of 29 checks pass)
     - +0.351 after the ECO (sign-off +0.408)
     - 0
     - +0.031 (sign-off +0.076)
     - 655 edges at global route
     - 0 router violations, 2 kit DRC faults
     - die 6.956
     - 005_signoff_fixes.rst
   * - 006
     - ``2a38e7b`` (RTL ``4f5d3cc``)
     - ``make signoff`` from a clean checkout (28 of 29 checks pass)
     - sign-off +0.268
     - 0
     - sign-off +0.061
     - 560 edges at global route
     - 0 kit DRC markers; drc fails on two stale pending rows
     - die 6.956
     - 006_first_make_signoff.rst
   * - 007
     - ``8fb5b73`` (RTL ``4f5d3cc``)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (31 checks); own current check fails
     - sign-off +0.224 (+0.260 after the ECO)
     - 0
     - sign-off +0.067
     - 23 edges at global route
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 007_grid_and_floorplan.rst
   * - 008
     - ``4da0b5e`` (RTL ``4f5d3cc``)
     - detailed routing and ECO, no sign-off (grid with feed points)
     - +0.267 after the ECO
     - 0
     - +0.070 after the ECO
     - 18 edges at global route
     - 0 router violations
     - die 6.956
     - 008_feed_points.rst
   * - 009
     - ``bfe9be9`` (RTL ``4f5d3cc``)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (31 checks), every own check passes, exit 0; release run on the same build SIGNOFF PASS (32 checks), release 1.0
     - sign-off +0.073 (+0.176 after the ECO)
     - 0
     - sign-off +0.066
     - 4 edges at global route
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 009_signoff_pass.rst
   * - 010
     - ``ff7933a`` flow on run 009's databases (RTL ``4f5d3cc``)
     - tree-stage trials on the placement; ECO with sign-off's extraction on the detailed routes, sign-off slack check only
     - sign-off +0.273 after the new ECO (run 009's routes)
     - 0
     - sign-off +0.071
     - not run
     - not run
     - die 6.956
     - 010_tree_trials.rst
   * - 011
     - ``a722965`` (RTL ``4f5d3cc``)
     - ``make signoff`` from a clean checkout; flow, own checks and simulations pass; sign-off stopped after 24 checks: 23 passed, ``rebuilt`` failed on release 1.0's committed views
     - sign-off +0.177 (+0.120 after the ECO, sign-off's extraction)
     - 0
     - sign-off +0.076
     - 4 edges at global route
     - 0 router violations; sign-off DRC not run
     - die 6.956
     - 011_tree_and_eco.rst
   * - 012
     - ``6403e8a`` (RTL ``4f5d3cc``)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (31 checks), every own check passes, exit 0; release run on the same build SIGNOFF PASS (32 checks), release 1.1
     - sign-off +0.177 (+0.120 after the ECO, sign-off's extraction)
     - 0
     - sign-off +0.076
     - 4 edges at global route
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 012_release_1_1.rst
   * - 013
     - ``6403e8a`` build of run 012, views stage of this commit
     - hand-off views again from sign-off's extraction; integrator's read-in passes at three corners; routed database unchanged
     - unchanged (run 012)
     - 0
     - unchanged (run 012)
     - unchanged
     - unchanged
     - die 6.956
     - 013_views_signoff_extraction.rst
   * - 014
     - release 1.1's build (run 012) with the ECO of ``79de20d`` (patched RTL)
     - metal-only ECO and its views; ``signoff run signoff/spello_eco.toml --record`` SIGNOFF PASS (32 checks); release run on the same build SIGNOFF PASS (33 checks, record 19 of 19); ``make signoff`` from a clean checkout not run
     - sign-off +0.177 (+0.120 at the ECO stage)
     - 0
     - sign-off +0.076
     - unchanged (4 edges at release 1.1's global route)
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 014_eco_release_1_2.rst
   * - 015
     - ``ae57230`` (RTL ``4f5d3cc``; release 1.2 with ``eco/rtl.patch``)
     - ``make signoff`` from a clean checkout: release 1.1 SIGNOFF PASS (31 checks), ECO configuration SIGNOFF PASS (32 checks), every own check of both passes, exit 0; release run on the ECO's build SIGNOFF PASS (33 checks, record 19 of 19); release 1.2
     - sign-off +0.177 (both releases)
     - 0
     - sign-off +0.076
     - unchanged (4 edges at release 1.1's global route)
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 015_release_1_2_signoff.rst
   * - 016
     - ``ea146d5`` (RTL ``4f5d3cc`` with ``eco/rtl.patch``; release 1.3)
     - new layout of the patched RTL on release 1.1's core; ``make signoff`` from a clean checkout SIGNOFF PASS (31 checks), every own check passes, exit 0; release run on its build SIGNOFF PASS (32 checks, record 19 of 19); release 1.3
     - sign-off +0.534 (+0.324 routed before the ECO stage, which added no cell)
     - 0
     - sign-off +0.063
     - 40 edges (Metal2 24, Metal4 16), all between ACC3 and ACC4
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 016_release_1_3.rst
   * - 017
     - ``1a4d73e`` (RTL ``4f5d3cc`` with ``eco/rtl.patch`` of ``6d35464``; release 1.4)
     - new layout of the patched RTL on release 1.1's core, with 150 um leaf clusters, macro clock buffers at their taps and the clock balance stage; ``make signoff`` from a clean checkout SIGNOFF PASS (31 checks), every own check passes, exit 0; release run on its build SIGNOFF PASS (32 checks, record 19 of 19); release 1.4
     - sign-off +0.480 (+0.289 on the ECO stage's extraction, which added no cell)
     - 0
     - sign-off +0.042
     - 3 edges (Metal1 1, Metal3 2), at the AXI channel's corners
     - 0 router violations, 0 kit DRC markers
     - die 6.956
     - 017_release_1_4.rst
   * - 018
     - ``f9e1078`` (RTL ``4f5d3cc`` with ``eco/rtl.patch`` of ``6d35464``; release 1.5)
     - release 1.4's layout with the metal fill redone within the kit's extra fill rules, and sign-off's DRC with the kit's extra rules; ``make signoff`` from a clean checkout SIGNOFF PASS (31 checks), every own check passes, exit 0; release run on its build SIGNOFF PASS (32 checks, record 19 of 19); release 1.5
     - sign-off +0.480 (final DEF and netlist those of run 017)
     - 0
     - sign-off +0.042
     - 3 edges (Metal1 1, Metal3 2), at the AXI channel's corners
     - 0 router violations, 0 kit DRC markers (main, extra and density rules)
     - die 6.956
     - 018_release_1_5.rst
