.. ===========================================================================
.. release11.rst  Release 1.1 run from a clean checkout
.. ===========================================================================

================================
Release 1.1: clean-checkout run
================================

The release run built both releases from a clean checkout with an empty
build folder and ran ``make signoff NUM_CORES=8`` once, as a whole. The
checkout stood beside the locked limits, so the lock check compared them.
The first such run failed and is recorded with its cause. The second,
after the fix, is the release 1.1 run.

1. First run, commit 71e26f4
============================

The first run started at 18:51:49 UTC and ended at 19:57:23 UTC (65
minutes 34 seconds), and make exited 2. Release 1.0 came out as before:
its routed DEF was byte for byte that of run 11, and its sign-off ended
SIGNOFF OPEN with 29 checks passed, the lock check among them. The ECO 1
database was byte for byte that of run 13. Its sign-off ended::

   FAIL  frozen       5 of 7 items passed, 190 s
         fail placement: 2 changes: _64676_ (removed), _65041_ (removed)
         fail listed: 1 frozen.except names that match no change: _65358_
   SIGNOFF FAIL kcbf-eco1 (not signed off): 29 passed; failed: frozen; open: routing; not applicable: rebuilt, levels, faults

and the step that compares the committed table with the patch failed::

   signoff/kcbf_eco1.frozen.toml is stale: make eco-frozen renews it

The committed ``[frozen]`` table listed the cells that the first patch had
removed. The patch with fanout buffers removes 146 others, and run 13 had
read the table renewed in the build folder, which had not been committed.
Commit edf1eeb holds the renewed table. Every own check of both layouts,
the equivalence of the ECO netlist with the patched RTL and the bench
damages passed in this run as in the second.

2. Release run, commit edf1eeb
==============================

The release run started at 19:59:54 UTC and ended at 21:06:38 UTC (66
minutes 44 seconds), and make exited 0. It built, in order: synthesis,
floorplan, placement, clock tree, routing and finish of release 1.0; the
whole sign-off of ``signoff/kcbf.toml`` and the own checks of the release
1.0 layout with their damaged inputs; the patched sources, the patched
synthesis, the routed release netlist, the patch, the ECO stage and the
finish of ECO 1; the whole sign-off of ``signoff/kcbf_eco1.toml``, the
check of the committed ``[frozen]`` table, the equivalence of the final
ECO netlist with the patched RTL, the bench damages and the own checks of
the ECO layout.

The routed DEF of release 1.0 is byte for byte that of run 11, and the
routed DEF of ECO 1 byte for byte that of run 13.

2.1 Sign-off of release 1.0
---------------------------

The sign-off of ``signoff/kcbf.toml`` ended::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   OPEN  routing      5 of 6 items passed, 563 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The lock check compared the locked limits with
the project's copy, which the release 1.0 run could not do. The RTL
comparison left 420 of 15,074 compare points to random cycles (423 on
run 11).

2.2 Sign-off of ECO 1
---------------------

The sign-off of ``signoff/kcbf_eco1.toml`` ended as below, without its
notes::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  placement    3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  grid         11 of 11 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  slack        39 of 39 items passed, 248 s
   PASS  corners      12 of 12 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  sdc          21 of 21 items passed, 303 s
   PASS  clocks       13 of 13 items passed, 303 s
   PASS  exceptions   3 of 3 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  macros       15 of 15 items passed, 503 s
   PASS  power        4 of 4 items passed, 547 s
   PASS  coverage     3 of 3 items passed, 562 s
   OPEN  routing      5 of 6 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  ir           2 of 2 items passed, 621 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  lvs          26 of 26 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1206 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The open routing item is the ``tool:`` row ``kcbf_eco1:routing:top_layer``
of ``signoff/pending``, the same fault of the command as for release 1.0.
The record check held the ECO's figures to the release 1.0 rows copied
into ``runs/signoff.csv``. The RTL comparison left 423 of 15,074 compare
points to random cycles.

2.3 Project checks
------------------

The committed ``[frozen]`` table matched the patch. The equivalence tool
proved the final ECO netlist equal to the patched RTL (EQUIVALENT, exit
0). The patched bench failed every named run on the release 1.0 RTL and
on the patched RTL with MINOR 2. Every own check passed on both layouts,
and each damaged input failed its check, 25 lines of "as it must" in all.
The own checks of the ECO layout printed::

   CLOCK TREE PASS
   latency at the pins 7.43 bclk cycles, limit 10
   SIGNAL LAYERS PASS
   PASS  TM2.bR
   PASS  starting utilization  55.91 % (56 +/- 1 %)
   PASS  final utilization     57.35 % (at most 70 %)
   PASS  slack with and without the fill, every corner and mode
   scan flush: chains 1053 1053 1053 1053, 1117 zero cycles, 2170 random cycles, seed 1
   SCAN FLUSH PASS
   XCHECK PASS

3. Release bars
===============

``signoff run signoff/kcbf_eco1.toml --release`` ran once on the same
build. It started at 21:09:49 UTC and ended at 21:29:03 UTC, and ended::

   FAIL  routing      5 of 6 items passed, 511 s
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kcbf-eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

At the release bars nothing may stay open, so the ``tool:`` row of the
routing check fails the release, as it did for release 1.0. Every other
check passed as in the ordinary run. The run noted that the kit's extra
DRC rules were not run, since the design has over 10,000 cells; they were
not run on the ECO layout in any other way either. Release 1.1 is
therefore not signed off by the command's release verdict, for that one
item and its stated cause.

4. Against the README
=====================

The figures of the release run agree with the README's table, which
gives those of runs 11 and 13. The sign-off's figures are listed below.

==================================  ============  ============  ============  ============
Figure                              Run 11        Release run,  Run 13        Release run,
                                                  release 1.0                 ECO 1
==================================  ============  ============  ============  ============
Setup slack (ns)                    +1.131        +1.131        +1.131        +1.131
Hold slack (ns)                     +0.079        +0.079        +0.078        +0.078
Port skew (ns)                      0.059         0.059         0.054         0.054
Static IR drop (%)                  0.24          0.24          0.24          0.24
Power (mW)                          90.1          90.1          90.1          90.1
Coverage, lines and branches (%)    99.5, 99.1    99.5, 99.1    99.5, 99.1    99.5, 99.1
Mutants, all and control (%)        96.7, 95      96.7, 95      96.7, 95      96.7, 95
Cells placed                        45,207        45,207        45,699        45,699
Cells added, removed, moved         \-            \-            592, 146, 0   592, 146, 0
Nets rerouted                       \-            \-            1,039         1,039
Largest insertion delay (ns)        2.228         2.228         2.236         2.236
Latency at the pins (bclk cycles)   7.43          7.43          7.43          7.43
==================================  ============  ============  ============  ============

``make eco-views`` built and read back the views of the same ECO layout
in the working build, and every read passed. The views were not part of
the release run.
