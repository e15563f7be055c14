.. ===========================================================================
.. release13.rst  Release runs of the 125 MHz grade
.. ===========================================================================

=====================================
Release 1.3: runs of ``make signoff``
=====================================

Release 1.3 is the 125 MHz grade. It is released by one ``make signoff``
from a clean checkout of the release commit, with an empty build folder,
beside the lock, and then one ``signoff run signoff/kcbf125.toml
--release``. Run 21, from commit 98482ac, is that release run (section 3).

1. Run 19: stopped, the build disk full
=======================================

Run 19 ran ``make signoff NUM_CORES=8`` on a clean checkout of commit
4e7ad20 from 09:45:37 UTC. It rebuilt the release 1.0 layout, whose DEF
came out byte for byte that of runs 11 and 16 (SHA-256 ``c2df46d52248``),
and its whole sign-off ended as before::

    SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Its own checks of the clock tree, latency, signal layers, TopMetal2
spacing and utilization passed and the scan trace passed. The disk of the
build folders then filled, and every later step failed on it::

    [ERROR RCX-0171] cannot write build/fill_timing/slow_shift.tsv.without.spef: No space left on device (os error 28)
    mkdir: cannot create directory 'build/util_check': No space left on device

The log ends at 10:19:24 UTC, and the run's exit status could not be
written. The disk held the build folders of earlier release runs and of
the grade's trials of run 17 beside the new one. Those caches were
removed (61 GB free afterwards), and ``make signoff`` now stops at once
where its build folder has less than 30 GB free.

2. Run 20: one own check without its input
===========================================

Run 20 ran ``make signoff NUM_CORES=8`` on a clean checkout of commit
7d807fb, with an empty build folder, beside the lock, from 13:04:04 to
15:40:06 UTC. It exited with status 2. Every level's DEF came out byte
for byte that of the earlier runs:

=============  ==========================  ===============
Level          DEF SHA-256 (first 12)      Earlier run
=============  ==========================  ===============
release 1.0    ``c2df46d52248``            runs 11, 16, 19
release 1.1    ``51d8290ec3f5``            runs 13, 16
release 1.2    ``cfd846c6f2fc``            runs 14, 16
grade          ``badbbd301310``            run 18
=============  ==========================  ===============

The grade's GDS differs from run 18's only in the date fields of its
records (same size; ``strmcmp`` of the two found no difference). Each
whole sign-off ended as before, on the routing tool row alone::

    SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN kcbf-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN kcbf125 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The grade's figures equal run 18's: setup +0.533 ns (fast corner), hold
+0.044 ns (shift, fast) and +0.109 ns (functional, fast), power 109.30 mW,
IR drop 0.31 %, 46,555 placed cells, utilization 58.13 %. The releases'
own checks, the ECO checks, the bench at both clocks and with rclk off
10 MHz (108 runs) and every bench damage passed. One of the grade's own
checks failed because its input was missing::

    check_converter_pins: [Errno 2] No such file or directory: 'build/kcbf125/layout/paths_5_1_grt_func_slow.txt'
    CONVERTER PINS FAIL
    make[3]: *** [Makefile:536: grade-converter-pins] Error 1

Cause: the converter-pin check reads the grade's path reports at global
route, which ``make grade-grt-timing`` writes. The working build had
them from the layout trials; ``grade-finish`` does not write them, so a
clean build had none. Fix (commit 98482ac): ``grade-converter-pins``
makes them first. With that change, ``make grade-converter-pins`` in run
20's build passed in 32 s with run 18's figures (ADC hold at least
+1.251 ns, DAC windows of the two seeds at most 0.060 ns apart). Run 20
is therefore not the release run; run 21 is.

3. Run 21: release 1.3
======================

Run 21 ran ``make signoff NUM_CORES=8`` on a clean checkout of commit
98482ac, with an empty build folder, beside the lock, from 15:50:47 to
18:25:53 UTC, and exited with status 0. Every level's DEF came out
byte for byte as in run 20 (release 1.0 ``c2df46d52248``, 1.1
``51d8290ec3f5``, 1.2 ``cfd846c6f2fc``, grade ``badbbd301310``), and each
whole sign-off ended on the routing tool row alone::

    SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN kcbf-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN kcbf125 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The grade's figures are run 18's: setup +0.533 ns (DAC, fast corner;
+0.692 ns slow), hold +0.044 ns (shift, fast) and +0.109 ns (functional,
fast), power 109.30 mW, IR drop 0.31 %, 46,555 placed cells, utilization
58.13 %. The own checks of every layout passed and each damaged input
failed as it must; among the grade's, the converter pins (ADC hold at
least +1.251 ns; DAC windows of the two seeds at most 0.060 ns apart),
30 spare groups with the farthest register 195.2 um from one, 1,959 reset
sinks against 1,959 recovery checks, the scan flush and the new chain
spread damage, and the four-state bench (twelve tests, no failed
assertion). The bench at bclk 10 ns, 8 ns and with rclk at 99.7 ns passed
on all three releases (108 runs), and every bench damage failed.

``signoff run signoff/kcbf125.toml --release`` then ran once on run 21's
build, from 18:17:32 to 18:42:45 UTC, beside the end of run 21's own checks
and benches (exit 1). Nothing may stay open at the release bars, so it
ended on the tool row alone, with the record check holding every figure
to the grade's rows::

    FAIL  routing      5 of 6 items passed, 1118 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL kcbf125 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Release 1.3 is therefore released as the releases before it were: every
whole sign-off OPEN on the tool row alone, and SIGNOFF FAIL at the release
bars on that row, which ``signoff/pending`` names a fault of the command.

``make grade-views`` ran on run 21's build after it ended, beside the release
bars (2 minutes 28 seconds),
and read every view back: the GDS with its LEF, and the netlist, SPEF and
SDC of both modes at the three corners with the Liberty models, plus the
netlist with supplies at the typical corner; each damaged view (a LEF
without a pin, half a SPEF, an SDC with an unknown port, a model with a
renamed pin) failed::

    read back layout: PASS
    read back slow func kcbf_chip.v: 46635 cells, 568 unloaded drivers unannotated, setup 0.603 ns (TNS 0.000 ns), hold 0.282 ns through an SRAM model (TNS 0.000 ns): PASS
    read back fast shift kcbf_chip.v: 46635 cells, 568 unloaded drivers unannotated, setup 6.556 ns (TNS 0.000 ns), hold 0.076 ns (TNS 0.000 ns): PASS

4. Release bars on run 18's layout
==================================

``signoff run signoff/kcbf125.toml --release`` ran once, from 11:11:48 to
11:39:52 UTC, on run 18's layout in the working build, which the release
run rebuilds from the same commit and thread count. Nothing may stay open
at the release bars, so it ended on the tool row alone, with the record
check holding every figure to the grade's rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL kcbf125 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

This run was made before runs 20 and 21, on the working build.
