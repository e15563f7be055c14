.. ===========================================================================
.. release15.rst  Run 28, release 1.5 with one DAC register size
.. ===========================================================================

================================================
Run 28: release 1.5 with one DAC register size
================================================

Release 1.5's layout of run 26 failed one own check. ``make
grade-converter-pins`` places the grade's netlist a second time with
another seed and holds the DAC window of the two placements within
0.1 ns, and the two differed by 0.247 ns of setup at the slow corner.
The flow of commit 065c3b0 holds the fourteen DAC data registers at one
size, and the grade was laid out and signed off again on it at six
threads, from the same netlist (38,592 cells, 4,301 registers).

1. Cause
========

The split came from the registers' size. The scan swap leaves twelve of
the fourteen DAC data registers as ``sg13g2_sdfrbpq_1`` and two as
``_2``. Timing repair then resized them by the slack that each placement
happened to leave: the first placement's placement repair took the two
down to ``_1``, and in the second the repair behind the tree took all
fourteen up to ``_2``. The stage DEFs of run 26 show it:

===============================  ====================  ====================
Stage                            First placement       Second placement
===============================  ====================  ====================
Floorplan, after the scan swap   12 x ``_1``, 2 x      12 x ``_1``, 2 x
                                 ``_2``                ``_2``
Placement repair (3_6)           14 x ``_1``           13 x ``_1``, 1 x
                                                       ``_2``
Tree and its repair (4_cts)      14 x ``_1``           14 x ``_2``
===============================  ====================  ====================

A ``_1`` register drives the pad's input more slowly, so at
``dac_data[13]`` the register and pad took 0.194 ns more in the first
placement (0.596 and 4.521 ns against 0.522 and 4.401 ns). The rest of
the split, about 0.05 ns, is the difference between the two placements'
``dac_clk`` line and bclk tree.

2. Fix
======

``DAC_REGISTER_CELL`` names one size for the fourteen registers
(``flow/dac_registers.tcl``). The placement repair's hook
(``PRE_RESIZE_TCL``) swaps each register to it, keeping its right edge
beside the pad, and sets it dont_touch. The tree builder stops on a
dont_touch register, so the tree's set-up hook releases them and the
tree's repair hook holds them again, and fails if one changed size.
``_1`` was chosen because the scan swap gives it to twelve of the
fourteen, and because with it the narrowest side of the DAC window over
the three corners was 0.479 ns in run 26, against 0.405 ns with ``_2``.
The flow's log shows the swap of the two ``_2`` registers and no change
in the tree stage::

   dac registers: 14 held as sg13g2_sdfrbpq_1, 2 swapped
   dac registers: 14 released for the tree
   dac registers: 14 held as sg13g2_sdfrbpq_1, 0 swapped

3. Sign-off and own checks
==========================

.. image:: release15_run28_routed.png
   :width: 360px
   :alt: Routed layout of release 1.5, run 28

Global route left 4 tracks of overflow over the adjusted capacity (1 in
run 26), and the detailed router ended with no violation (final DEF
``a4591184299b``). ``make grade-signoff`` ran the whole sign-off and
``make -k grade-checks`` and exited 0. The sign-off ended open on the
tool row alone, with its figures within the record's bounds::

   OPEN  routing      5 of 6 items passed, 1129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf125 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The converter check now passes, and its damaged table still fails::

   DAC setup slow +0.608 and +0.626 ns, apart 0.018 ns
   DAC hold  slow +0.458 and +0.442 ns, apart 0.016 ns
   DAC setup fast +0.497 and +0.506 ns, apart 0.009 ns
   CONVERTER PINS PASS

Every other own check passed and each damaged input failed, among them
the clock tree (insertion 2.729 ns), latency at the pins (7.68 bclk
cycles), the scan flush of four chains of 1,075 and 1,076 flops, the
spare groups (30, the farthest register 190.6 um from one), utilization
(56.21 % at the floorplan, 58.02 % routed) and the fifteen tests of the
four-state bench with no failed assertion. The table compares the two
layouts.

=============================  ==================  ==================
Figure                         Run 26              Run 28
=============================  ==================  ==================
Setup, worst of both modes     +0.494 ns           +0.497 ns
Hold, worst of both modes      +0.055 ns           +0.086 ns
DAC split between placements   0.247 ns            0.018 ns
DAC window, narrowest side     +0.405 ns           +0.442 ns
ADC margin, least side         1.314 ns            1.228 ns
Insertion delay                2.673 ns            2.729 ns
IR drop                        0.31 %              0.30 %
Power, workload at typ         109.41 mW           108.89 mW
Global-route overflow          1                   4
=============================  ==================  ==================

The DAC window's narrowest side is the worse of each run's two
placements, since either could have been the one laid out.

``make grade-views`` wrote the hand-off views of this layout and read
each back at every corner in both modes (functional setup +0.501 ns and
hold +0.095 ns at the fast corner); each damaged copy failed its
read-back.

``make signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbf125.toml
EXTRA_DRC_NAME=kcbf125_extra_drc`` ran the kit's deck with its extra
rules on this layout (55 minutes) and found no marker::

   PASS  drc          3 of 3 items passed, 3270 s
