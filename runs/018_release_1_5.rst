Run 018: release 1.5, metal fill within the kit's extra rules, and its sign-off
===============================================================================

Release 1.5 is release 1.4's layout with the metal fill of its GDS redone.
The routed database, the final netlist and the views are those of release
1.4; only the fill shapes on datatype 22 of Metal2 to Metal5 change.

The fault
---------

Release 1.4's fill put strips 0.3 and 0.5 um wide on Metal2 and Metal3
(0.5 x 2, 0.3 x 1.5 and 0.3 x 0.8 um, and their turned forms on Metal3),
and kept Metal2's fill shapes 0.3 um apart. The kit asks at least 1 um of
width of a fill shape on Metal1 to Metal5 (MnFil.a1) and 0.42 um between
fill shapes (MnFil.b). Both rules stand in the kit's extra deck
(``sg13g2_maximal.drc``) alone, and the configuration had turned the extra
rules off (``decks.extra_rules = false``), so sign-off's DRC ran the main
deck and passed.

Both kit decks were run by hand, with KLayout, on 19 windows of 50 x 50 um
cut from two GDS files of run 018's routed layout: run 018's
``6_final.gds`` and the same merged layout filled by release 1.4's
``flow/fill_gds.py`` (that of ``4c398a7``, which drew release 1.4's 822,882
Metal2 and 540,475 Metal3 fill shapes again). The windows are the three
places of the report, centred on (0.450, 275.500), (278.450, 1568.450) and
(551.650, 1345.050) um and held inside the die, and a grid of 16 centred at
x = 400, 1,216.7, 2,033.3 and 2,850 um and y = 300, 850, 1,400 and 1,950 um,
over logic and macros alike. The extra deck (``sg13g2_maximal.drc``) ran
flat, the main deck (``ihp-sg13g2.drc``) deep. A marker that reaches within
5 um of a window's cut edge (not the die's edge), where the cut leaves
shapes short, was set aside.

.. code-block:: text

   extra deck, markers more than 5 um inside a window's cut edges
     release 1.4's fill: M2Fil.a1 1,403 (12 windows)  M2Fil.b 1,955 (11)  M3Fil.a1 737 (9)
     release 1.5's fill: none
   at the report's three places, release 1.4's fill (M2Fil.a1, each on a
   Metal2 fill shape 0.3 um wide, centred on the place):
     (0.3, 275.1) to (0.6, 275.9) um
     (278.3, 1567.7) to (278.6, 1569.2) um
     (551.5, 1344.3) to (551.8, 1345.8) um
   main deck, both GDS files alike (the same counts by rule):
     3,538 markers in cells that the cut clipped, 452 at a cut edge, none elsewhere

The seven windows without such a marker in release 1.4's fill lie over
macros: five hold no Metal2 or Metal3 fill, and two hold 29 and 9 Metal2
and 43 and 70 Metal3 fill shapes at a macro's edge, none of them more than
5 um inside a cut edge with a marker.

The fill
--------

``flow/fill_gds.py`` now draws no fill shape narrower than 1 um: Metal2
and Metal3 take 5 x 5, 2 x 2, 1 um strips along the routing direction
(1 x 5 and 1 x 2 um on Metal2, 5 x 1 and 2 x 1 um on Metal3) and 1 x 1 um,
0.45 um apart; Metal4 and Metal5 keep 5 x 5, 2 x 2 and 1 x 1 um, 0.6 um
apart; the top metals keep theirs. On the tile's grid alone Metal2 and
Metal3 came to 31.7% and 34.9% of global density on this routed layout,
under the rule's 35%, so on those two layers what the grid leaves takes
further patterns, each aligned to the gaps it fills. The density check of
run 018 (``scripts/check_density.py``, window 800 x 800 um, step 400 um):

.. code-block:: text

   layer       global window min window max  result
   Activ        35.2%      33.3%      39.6%  pass
   GatPoly      20.4%          -          -  pass
   Metal1       37.0%      34.6%      40.5%  pass
   Metal2       37.5%      33.5%      41.0%  pass
   Metal3       40.6%      36.7%      43.8%  pass
   Metal4       43.6%      34.7%      49.5%  pass
   Metal5       47.7%      42.2%      51.0%  pass
   TopMetal1    46.0%          -          -  pass
   TopMetal2    43.0%          -          -  pass
   density: 0 layers out of range

Fill shapes: Metal2 310,293 (release 1.4: 822,882), Metal3 268,113
(540,475), Metal4 493,093, Metal5 408,218, TopMetal1 43,326, TopMetal2
59,760 (as in release 1.4).

Run 018
-------

``make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"`` on a
clean checkout of ``f9e1078`` ran from 01:30 to 03:22 UTC on 2026-12-27
(112 minutes) and exited 0. The final DEF and the final netlist are byte
for byte those of run 017 (MD5 ``a4219935...`` and ``82c4485d...``); the
equivalence checker proved the final netlist (6,018 of 6,018 compare
points), scan shift, memory BIST with its planted faults and the
integrator's read-in at three corners passed, and the density and current
checks passed. The record it wrote, ``runs/signoff.csv``, is run 017's,
figure for figure. Sign-off's summary:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2558 s
   PASS  drc          3 of 3 items passed, 5474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 16 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spello: 31 passed; not applicable: frozen, levels, record

Its DRC ran 862 KLayout rules and the density rules, the kit's extra rules
among them (MnFil.a1 and MnFil.b in the metal and fill group), and every
part's report (front, back, wells, density and the six groups of extra
rules) holds no marker. The SRAMs are black boxes in it. The figures of
the other checks are run 017's: setup slack +0.480 ns, hold +0.042 ns,
power 130.4 mW (clock network 20.68 mW), IR drop 0.66%, coverage 98.7% of
lines and 97.5% of branches, mutants 27 of 30 and 20 of 20 in control.

Release run
-----------

``signoff run signoff/spello.toml --release -j 10 --out
build/signoff/release`` on the same build, with the committed
``runs/signoff.csv``, ran 3,163 s (53 minutes) and exited 0:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2825 s
   PASS  drc          3 of 3 items passed, 3133 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 17 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spello: 32 passed; not applicable: frozen, levels

A clean-clone rehearsal of CI on ``f9e1078`` (``.ci/run`` with an empty
HOME) passed in 933 s beside the ``make signoff`` run above (3 passed, 0
failed).

Not done or not met
-------------------

- ``clk`` register latency (2.599 ns against 2.2) and skew (0.257 ns against
  0.200) stay missed against release 1.1's targets, and global route still
  overflows on 3 edges against the flow's rule (``signoff/pending``); the
  layout is release 1.4's.
- The release run leaves the kit's extra rules out (sign-off's rule for a
  release of over 10,000 cells); they ran in the ``make signoff`` run above.
- The windows were cut and checked by hand; the project keeps no script for
  it. The whole GDS is checked by sign-off's DRC, the kit's extra rules
  among them.
- The fill is not in the extraction that timing, the views and power read,
  as in earlier releases.
