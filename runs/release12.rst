.. ===========================================================================
.. release12.rst  Release 1.2 run from a clean checkout
.. ===========================================================================

================================
Release 1.2: clean-checkout run
================================

The release run built the three releases from a clean checkout of commit
5626a4b with an empty build folder and ran ``make signoff NUM_CORES=8``
once, as a whole. The checkout stood beside the locked limits, so the
lock check compared them.

1. Release run, commit 5626a4b
==============================

The run started at 23:49:14 UTC and ended at 01:33:57 UTC (1 hour 44
minutes 43 seconds), and make exited 0. A CI run of the same commit
shared the machine for its first 27 minutes. The run built, in order:
release 1.0 from synthesis to the filled GDS, its whole sign-off and own
checks; the ECO 1 sources, synthesis, patch, stage and finish, its whole
sign-off, the check of its ``[frozen]`` table, its equivalence, bench
damages and own checks; and the same for ECO 2 on the ECO 1 database.

The routed DEFs of release 1.0, ECO 1 and ECO 2 are byte for byte those
of runs 11, 13 and 14, and the ECO 2 patch is the same file. Every figure
of the ECO 2 sign-off report equals run 14's.

1.1 Verdicts
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 212 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

Each configuration left open only the routing item of ``signoff/pending``,
the command's count of the ports' pins on the TopMetal2 bond pads as
signal wires. The record check of ECO 2 held it to the release 1.1
figures, with the count of excepted endpoints renewed from run 14, and
passed, 18 of 18. The RTL comparison left 420, 423 and 421 compare points
to random cycles on the three releases (of 15,074, 15,074 and 15,077).

1.2 ECO 2
---------

The ECO 2 figures of this run::

   cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=31
   setup_slack_ns=1.130889 hold_slack_ns=0.07039

The committed ``[frozen]`` table matched the patch. The equivalence tool
proved the final ECO 2 netlist equal to the ECO 2 RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The bench damages failed every named run, among them::

   eco1 markers,trip: failed, as it must: FAIL  1120447.5 ns  [trip]  after rst_n: register 004 reads 00000101, expected 00000102
   trip markers,trip: failed, as it must: FAIL  1185545.0 ns  [trip]  DAC 051e for the sample launched at cycle 118548 (bunch 65), expected 01b7
   minor1 ring: failed, as it must: FAIL  7747.5 ns  [ring]  first access after rst_n: hop 1 cmd 1 addr 004 answered OK with 00000101, expected OK with 00000102

The own checks passed on the ECO 2 layout (clock tree, latency, signal
layers, TopMetal2 spacing, utilization 55.91 % and 57.35 %, fill timing,
scan flush, four-state check), and each failed on its damaged input, as
on the two other layouts.

2. Release bars
===============

``signoff run signoff/kcbf_eco2.toml --release`` ran once on the build of
the release run, from 01:35:46 to 01:58:14 UTC, and exited 1::

   FAIL  routing      5 of 6 items passed, 601 s
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   SIGNOFF FAIL kcbf-eco2 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

At the release bars no item may stay open, so the routing item that
``signoff/pending`` lists as the command's fault fails the run, as it did
for releases 1.0 and 1.1. Every other check passed. Release 1.2 is
therefore not signed off by the command's verdict.
