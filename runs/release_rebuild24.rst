.. ===========================================================================
.. release_rebuild24.rst  Run 24, the releases rebuilt after the derivative
.. ===========================================================================

==============================================================
Run 24: releases 1.0 to 1.3 rebuilt with the derivative's flow
==============================================================

The derivative's work changed scripts that every release runs: the macro
rows, the spare groups, the route stage's hold repair, the device fill,
the placement check and the path reports, each now taking a level's
settings, and the make includes that pass them. None of this may move a
release. Run 24 is ``make signoff NUM_CORES=8`` on a clean checkout of
commit 2ff704a with an empty build folder, beside the locked limits. It
started at 20:39:42 UTC and ended at 23:05:55 UTC (2 hours 26 minutes
13 seconds), and make exited 0.

1. Layouts
==========

Every routed DEF came out byte for byte as in run 21, the release run of
1.3 (``runs/release13.rst``).

==============  ==========================  ====================
Level           DEF SHA-256 (first 12)      Earlier runs
==============  ==========================  ====================
release 1.0     ``c2df46d52248``            runs 11, 16, 19 to 21
release 1.1     ``51d8290ec3f5``            runs 13, 16, 20, 21
release 1.2     ``cfd846c6f2fc``            runs 14, 16, 20, 21
release 1.3     ``badbbd301310``            runs 18, 20, 21
==============  ==========================  ====================

2. Sign-off and checks
======================

Each whole sign-off ended SIGNOFF OPEN with only the routing tool row
open, and its figures equal run 21's::

   SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN kcbf-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN kcbf125 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

===========  ==========  ==========  ========  ==========
Level        Setup (ns)  Hold (ns)   IR drop   Power (mW)
===========  ==========  ==========  ========  ==========
kcbf-layout  +1.131      +0.079      0.24 %    90.06
kcbf-eco1    +1.131      +0.078      0.24 %    90.06
kcbf-eco2    +1.131      +0.070      0.24 %    90.07
kcbf125      +0.533      +0.044      0.31 %    109.30
===========  ==========  ==========  ========  ==========

The project's own checks of every layout passed and each damaged input
failed, among them the grade's placed-design checks, which moved here
from CI (flow checks, and the placement check with its turned-over
capture RAM). The 108 bench runs of releases 1.0 to 1.2 at bclk 10 and
8 ns and with rclk at 99.7 ns passed.
