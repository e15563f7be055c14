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

2. Release bars on run 18's layout
==================================

``signoff run signoff/kcbf125.toml --release`` ran once, from 11:11:48 to
11:39:52 UTC, on run 18's layout in the working build, which the release
run rebuilds from the same commit and thread count. Nothing may stay open
at the release bars, so it ended on the tool row alone, with the record
check holding every figure to the grade's rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL kcbf125 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Release 1.3 has not been released: its run of ``make signoff`` from a
clean checkout is still to be made, and the release bars then run on that
build.
