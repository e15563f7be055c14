.. ===========================================================================
.. release13.rst  Release runs of the 125 MHz grade
.. ===========================================================================

=====================================
Release 1.3: runs of ``make signoff``
=====================================

Release 1.3 is the 125 MHz grade. It is released by one ``make signoff``
from a clean checkout of the release commit, with an empty build folder,
beside the lock, and then one ``signoff run signoff/kcbf125.toml
--release``.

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

3. Release bars on run 18's layout
==================================

``signoff run signoff/kcbf125.toml --release`` ran once, from 11:11:48 to
11:39:52 UTC, on run 18's layout in the working build, which the release
run rebuilds from the same commit and thread count. Nothing may stay open
at the release bars, so it ended on the tool row alone, with the record
check holding every figure to the grade's rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL kcbf125 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

This run was made before runs 20 and 21, on the working build.
