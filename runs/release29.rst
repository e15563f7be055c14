.. ===========================================================================
.. release29.rst  Run 29, release run of releases 1.4 and 1.5
.. ===========================================================================

==============================================
Run 29: release run of releases 1.4 and 1.5
==============================================

``make signoff`` ran on a clean checkout of commit 065c3b0 with an empty
build folder, from 14:59:50 to 17:39:52 UTC (2 h 40 min). It rebuilt
release 1.2's layout for the frozen checks, then laid out and signed off
release 1.4, the grade as release 1.5 and the derivative, each with its
own checks, and ended with the testbenches of releases 1.0 to 1.4 and the
damaged RTL copies. Later commits change only documents, records,
pictures, ``signoff/pending`` and one make target of hand-off views.

1. Layouts
==========

Every layout came out byte for byte as in the working build. The table
gives the first 12 hex digits of each final DEF's SHA-256.

=================  ================  ================================
Layout             Final DEF         Same as
=================  ================  ================================
Release 1.2        ``cfd846c6f2fc``  run 14 and every release run
Release 1.4        ``e20669798171``  run 25
Release 1.5        ``a4591184299b``  run 28
Derivative         ``401cc1d84a7f``  run 27
=================  ================  ================================

2. Sign-offs
============

Each whole sign-off ended open on the tool row alone, with its figures
within the record's bounds. The lock check had nothing to judge, since a
clean checkout outside the project's own tree holds no lock to compare::

   SIGNOFF OPEN kcbf14 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN kcbf125 (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN kcbfc (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, faults

The figures equal those of runs 25, 28 and 27 (setup +1.612, +0.497 and
+1.608 ns, hold +0.069, +0.086 and +0.082 ns).

3. Own checks and benches
=========================

Every own check of release 1.4 and of the grade passed, and so did every
own check of the derivative but one. Each damaged input failed as it must
(74 such lines in the log, the derivative's included), and the grade's
converter check with a second placement seed passed (DAC window 0.018 ns
apart). The 144
bench runs of releases 1.0 to 1.4 at bclk 10 and 8 ns and with rclk at
99.7 ns passed. One check failed, the release utilization check on the
derivative, as listed in ``signoff/pending`` (``kcbfc-check-utilization``)::

   FAIL  starting utilization  69.88 % (56 +/- 1 %)
   FAIL  final utilization     71.63 % (at most 70 %)
   make: *** [Makefile:196: signoff] Error 1

``make signoff`` therefore exited with status 2. The derivative's die
limit of 5,017,600 um2 needs about 70 % starting utilization, so that
check cannot pass on any layout within the limit while the requirements
set 56 %.

4. Not run
==========

The kit's extra DRC rules are not part of ``make signoff``. They ran
alone on release 1.4's, the derivative's and release 1.5's layouts in
runs 25, 27 and 28, and on release 1.2's before. The hand-off
views are made by their own targets, outside this run.
