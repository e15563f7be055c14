.. ===========================================================================
.. release14.rst  Runs 25 to 27, releases 1.4 and 1.5 and the derivative
.. ===========================================================================

===============================================================
Runs 25 to 27: releases 1.4 and 1.5 and the derivative's layout
===============================================================

Three faults of release 1.2's RTL, shared by the grade and the derivative,
are fixed by ``eco/eco3.patch``: a table write for a word that the
counter does not reach while it jumps waited in its slot past the ring's
answer, so that every later core access was answered BUSY; the fit took
``FIT_P_MAX`` where ``FIT_P_MIN`` exceeded it; and a trigger input held
high across ``rst_n`` or a core reset counted as a rising edge when the
reset ended. The patch also sets ``REVISION`` to 1.4 and adds one bench
test for each fault. The fixes need two registers on each trigger input
and a 16-bit comparator in the fit, more than the spare cells hold near
the logic they change, so each level was laid out afresh: release 1.4 on
release 1.0's scripts and floorplan with the spare groups placed in the
flow (run 25), the grade as release 1.5 (run 26) and the derivative
(run 27). Each ran at its pinned thread count (8, 6 and 8).

1. Fixes and their tests
========================

The bench's three new tests (bench README, 2.5) fail on release 1.2's
RTL and with each fix undone alone, and pass on the patched RTL at bclk
10 and 8 ns and with rclk at 99.7 ns. ``make ECO=kcbf14
ECO_DIR=build/kcbf14/source eco-bench-damaged`` gave, among its lines::

   table12 markers,trip,table_jump: failed, as it must: FAIL  4385747.5 ns  [table_jump]  STATUS read 400 bclk cycles after the write of word 120 answered OK with 00000022, expected OK with TABLE_BUSY and ALIGNED at
   limits12 tune_leak,fit_limits: failed, as it must: FAIL  2263247.5 ns  [fit_limits]  slot 0 reads 00025fb3 00000000 with FIT_P_MIN 5000 and FIT_P_MAX 3000, expected fff8b70f 00000000 as with both limits at 5000
   trigger12 excite,trigger_reset: failed, as it must: FAIL  178547.5 ns  [trigger_reset]  triggers high from 10 bclk cycles before rst_n to past its end: TRIGGER_IGNORED 1 three turns after the release, expected 0
   drive_edge excite,trigger_reset: failed, as it must: FAIL  190273.5 ns  [trigger_reset]  triggers high from 10 bclk cycles before rst_n to past its end: 352 of 352 DAC words nonzero over two aligned turns, expecte

The first run of the derivative's mutants on the patched RTL, before the
tests were added, left a new survivor in the fit's limit
(``cfg_fit_p_max[12]`` stuck at 1 in ``p_limited``). With the tests the
survivors are 23 and 90 again, as on every release.

2. Release 1.4 (run 25)
=======================

.. image:: kcbf14_routed.png
   :width: 360px
   :alt: Routed layout of release 1.4

Synthesis gave 38,308 cells with 4,217 registers. The first layout
(final DEF ``fc7cbe9ffaed``) routed with no violation and 2 tracks of
global-route overflow, and its whole sign-off failed hold in the shift
mode by 4 ps::

   FAIL  slack        38 of 39 items passed
         fail hold/shift/fast_1p32V_m40C: -0.003545 ns (at least 0), adc_data[1] to u_core.u_frontend.adc_sample[1]$_DFF_P_/D; 1 of 8871 endpoints miss

The shift constraints give the ADC pins an input delay of 0, so their
lines have less hold in shift than in the functional mode, and the route
stage of the release flow repaired the functional mode alone. The route
stage now repairs hold in both modes, two rounds as on the derivative
(``flow/kcbf14.mk``, commit 6e61d29); it inserted 164 hold buffers, and
the second layout (final DEF ``e20669798171``) gave:

================================  ==================  ==================
Figure                            First layout        Second layout
================================  ==================  ==================
Setup, worst of both modes        +1.612 ns           +1.612 ns
Hold, functional, fast            +0.069 ns           +0.069 ns
Hold, shift, fast                 -0.004 ns           +0.069 ns
IR drop, VDD and VSS              0.20 %, 0.24 %      0.20 %, 0.24 %
Power, workload at typ            90.10 mW            90.11 mW
================================  ==================  ==================

The whole sign-off of the second layout passed every check but the
routing tool row, whose pending row was added while it ran, so it ended
SIGNOFF FAIL on that row alone::

   FAIL  routing      5 of 6 items passed
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   SIGNOFF FAIL kcbf14 (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record

The same layout's whole sign-off, run again with the pending row in
place, ended open on that row alone and held its figures to those
recorded in ``runs/signoff.csv``::

   PASS  record       18 of 18 items passed
   SIGNOFF OPEN kcbf14 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

``make kcbf14-checks`` passed every own check and failed each damaged
input: utilization 55.94 % at the floorplan and 57.43 % routed, insertion
2.686 ns, skew 0.121, 0.100 and 0.093 ns in bclk, hclk and qclk and
0.209 ns across a crossing, ADC margin +1.723 ns (slow setup) or more,
7.47 bclk cycles from ADC to DAC pins, four chains of 1,054 or 1,055
flops flushed, no unknown output after reset, 30 spare groups, signal
wiring on Metal1 to Metal5, and the routed netlist equal to the patched
RTL. The insertion delay is 0.45 ns longer than release 1.2's (2.235 ns)
and stays under the 3.5 ns limit; its cause was not analysed.

``make kcbf14-views`` wrote release 1.4's hand-off views and read each
back: the layout, and the netlists with the Liberty and SPEF of each
corner in both modes (setup +1.461 ns and hold +0.277 ns at the slow
corner, +1.611 ns and +0.088 ns at the fast one, in the functional mode);
each damaged copy failed its read-back.

``make signoff-extra-drc-kcbf14`` ran the kit's deck with its extra rules
on the second layout (863 rules, 53 minutes) and found no marker::

   PASS  drc          3 of 3 items passed, 3200 s

3. Release 1.5, the grade (run 26)
==================================

.. image:: release15_routed.png
   :width: 360px
   :alt: Routed layout of release 1.5

The grade's flow took the patched sources with its own patch at six
threads (38,592 cells, 4,301 registers at synthesis; final DEF
``3340c150d55c``, 1 track of global-route overflow, no router violation).
Its whole sign-off ended open on the tool row alone::

   FAIL  routing      5 of 6 items passed
   SIGNOFF OPEN kcbf125 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         Release 1.3 (run    Release 1.5
                               21)
=============================  ==================  ==================
Setup, worst of both modes     +0.533 ns           +0.494 ns
Hold, worst of both modes      +0.044 ns           +0.055 ns
IR drop                        0.31 %              0.31 %
Power, workload at typ         109.30 mW           109.41 mW
Insertion delay                2.664 ns            2.673 ns
ADC margin, least side         1.251 ns            1.314 ns
=============================  ==================  ==================

``make grade-checks`` passed every own check but one, and each damaged
input failed. The fifteen tests of the four-state bench passed with no
failed assertion, so the offset RAM's port check held while the count
jumped. The DAC window of a second placement seed, which
``make grade-converter-pins`` holds within 0.1 ns of the first, differed
by 0.247 ns of setup at the slow corner::

   DAC setup slow +0.568 and +0.815 ns, apart 0.247 ns
   DAC setup typ  +0.529 and +0.695 ns, apart 0.166 ns
   DAC setup fast +0.479 and +0.584 ns, apart 0.105 ns
   CONVERTER PINS FAIL

At ``dac_data[13]`` the placement's timing repair sized the DAC data
register down from ``sg13g2_sdfrbpq_2`` to ``_1`` in the first seed and
left it in the second, which then has 0.12 ns less to the pad, and the
second seed's ``dac_clk`` line arrives 0.11 ns later. The flow holds the
DAC nets from repair but not the registers' size, and the line's delay
cells take their places from global placement. Holding both would
address the two parts; it was not tried. Both seeds keep at least
+0.479 ns of setup and +0.405 ns of hold. The miss stood in
``signoff/pending`` as ``kcbf125-converter-pins``. Run 28
(``runs/release15.rst``) holds the registers at one size, which brought
the split to 0.018 ns.

4. The derivative (run 27)
==========================

.. image:: kcbfc27_routed.png
   :width: 360px
   :alt: Routed layout of the derivative, run 27

The derivative's flow took the patched sources unchanged (final DEF
``401cc1d84a7f``, 7 tracks of global-route overflow, no router
violation). Its first whole sign-off passed every check but two::

   FAIL  goals        5 of 6 items passed
         fail pending/die_area_um2: nothing fails under the pending row kcbfc:goals:die_area_um2: remove the row
   SIGNOFF FAIL kcbfc (not signed off): 28 passed; failed: goals; open: routing

Setup was +1.608 ns and hold +0.082 ns in both modes, IR drop 0.27 %,
mutants 29 of 30 and 19 of 20 caught, coverage 99.5 % of lines and
99.1 % of branches. The die goal passes, so the pending row that held the
conflict between the die limit and the requirements' starting utilization
had to go. The conflict stays open as a row of the project's own, on the
release utilization check that ``make kcbfc-checks`` runs and that fails
at 69.88 % starting and 71.63 % routed against 56 % and 70 %. Every other
own check passed, among them insertion 2.181 ns, ADC margin +1.735 ns and
the 32 spare groups, and each damaged input failed.

Its whole sign-off, run again on the same layout with the row moved,
ended open on the tool row alone and held its figures to those recorded
in ``runs/signoff.csv``::

   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN kcbfc (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

5. CI
=====

CI now runs the derivative's lock, design, bench, mutants and coverage,
release 1.4's lock, design, bench and model, and the derivative's placed
design checks. On a clean checkout of commit 9266396 with an empty home
folder it passed in 919 s, with the derivative's second whole sign-off
running beside it for its first 8 minutes; the mutants and coverage part
took 918 s, within the 20-minute aim. CI of commit 6e61d29 had passed in
992 s beside release 1.4's first whole sign-off.

6. Not run or open
==================

* ``make signoff`` was not run end to end on a clean checkout. The
  layouts, sign-offs and checks above ran in the working build, one after
  another, on the files of commit 6e61d29 and the make targets of later
  commits.
* The grade's DAC window split between placement seeds fails its check
  (section 3), and the derivative's utilization fails the release check
  (section 4); both stand in ``signoff/pending``.
* The kit's extra DRC rules were run on the derivative's layout alone
  (``make signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbfc.toml
  EXTRA_DRC_NAME=kcbfc_extra_drc``, 29 minutes) and on the grade's
  (``EXTRA_DRC_CONFIG=signoff/kcbf125.toml``, about 50 minutes), and
  found no marker on either.
* Release 1.4's insertion delay is 0.45 ns higher than release 1.2's,
  within its 3.5 ns limit. The clock report run again on both final
  layouts gave 2.686 and 2.235 ns, and the extra delay was put in by the
  tree stage. Global placement of release 1.4's netlist put the transform
  clock gate (``u_core.u_xform.u_xform_gate``) south of the row of the
  offset RAM and the first history RAM, while 270 of its 400 registers
  lie north of it. The tree builder led that tree round the row, in 8
  levels where release 1.0 had 5 (1.61 ns against 0.82 ns at the tree
  stage), hclk became the latest tree, and ``clock_repair.tcl`` then put
  delay cells of 0.42 ns on bclk and 0.32 ns on qclk to bring them level
  with it. A replay of the tree stage on release 1.4's placed design, with
  the transform and fit gates placed at their registers' centroid before
  their trees were built, took the latest sink from 2.752 to 2.489 ns by
  the placement estimate, about half the difference. The change is not in
  the flow, since release 1.4 meets its limit and was not laid out again.
* The hand-off views of release 1.5 and of the derivative were not made
  in these runs. ``make grade-views`` made release 1.5's on run 28's
  layout (``runs/release15.rst``), and ``make kcbfc-views`` the
  derivative's on run 27's layout, each view read back and each damaged
  copy failing.
