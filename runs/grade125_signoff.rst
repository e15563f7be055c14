.. ===========================================================================
.. grade125_signoff.rst  Run 18, the grade's routed layout and its sign-off
.. ===========================================================================

===================================================
Run 18: the grade's routed layout and its sign-off
===================================================

Run 18 routed trial o of run 17 to the filled GDS (``make grade-finish``,
ten minutes at six threads) and judged it with the whole sign-off of level
``kcbf125`` and the grade's own checks (``make grade-checks``). The flow
and sources are those of commit 49557d2; the layout's DEF has SHA-256
``badbbd301310``.

1. First attempt
================

The first whole sign-off stopped in its netlist reader: the reset tree
named each net after the buffer that drives it, and Yosys refused a net
and a cell of one name (``bclk_reset_tree_L1_0``). The rtl, structure,
crossings and equiv checks ended in ERROR. The tree's nets now end in
``_net``. The run was stopped and the layout rebuilt from placement, with
the same figures at global routing.

2. Sign-off
===========

The second whole run (27 minutes) passed 29 checks. It failed routing on
the tool row of the releases and record, for want of rows of ``kcbf125``
in ``runs/signoff.csv``::

    FAIL  routing      5 of 6 items passed, 951 s
            fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  slack        39 of 39 items passed, 777 s
    PASS  clocks       13 of 13 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1454 s
    PASS  gatesim      24 of 24 items passed, 1639 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kcbf125: run once with --record, and commit it

The routing row is listed in ``signoff/pending`` as for the releases, and
``make check-signal-layers`` on the grade's layout finds every routed
signal wire and via on Metal1 to Metal5. A third whole run on the same
layout, with ``--record``, wrote the grade's 16 rows and ended::

    SIGNOFF OPEN kcbf125 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The main figures of the sign-off are below.

==============================  ==============================
Figure                          Value
==============================  ==============================
Setup, worst                    +0.533 ns (DAC pins, fast)
Setup, slow corner              +0.692 ns (DAC pins)
Hold, functional                +0.109 ns (fast)
Hold, shift                     +0.044 ns (``ring_din``, fast)
Placed cells, cell area         46,555, 681,953 um2
Utilization                     58.1 %
Registers                       4,297
Wire length                     2.565 m
Power, IR drop                  109.3 mW, 0.31 %
DRC, LVS, router                0, clean, 0
Coverage                        99.5 % lines, 99.1 % branches
Mutants                         96.7 %, control 95 %
Gate-level bench                24 of 24 at 8 ns
Latency, transform              6.5 bclk, 22,528 hclk
==============================  ==============================

3. Path groups against the plan
===============================

The path reports of the final database on the sign-off's parasitics, one
corner in each session (``flow/grade_timing.tcl`` with ``TIMING_SPEF``),
give each group below, setup at the slow corner and hold at the fast one.
The aim is +0.4 ns of setup and +0.05 ns of hold (plan, 2), and the plan's
expectation is its section 5.

==================================  ==========  ==========  ============  ============
Group                               Setup       Hold        Expected      Aim met
==================================  ==========  ==========  ============  ============
ADC window, slow corner             +1.497      +1.251      +1.5, +1.1    yes
ADC window, fast corner             +1.813      +1.660      \-            yes
DAC window, slow corner             +0.692      +0.476      +0.6, +0.45   yes
DAC window, fast corner             +0.533      +1.220      \-            yes
History RAM read to landing         +6.171      +0.136      \-            yes
Filter products                     +0.772      +0.166      +0.5 to +1.0  yes
Filter adder tree                   +0.795      +0.158      +0.70         yes
Drive multiplier                    +1.130      +0.150      +0.69         yes
SRAM read                           +1.103      +1.787      +0.77         yes
SRAM inputs                         +5.092      +0.109      +0.07         yes
bclk reset, recovery and removal    +4.914      +0.502      +4.5, +0.3    yes
Shift, ring inputs                  \-          +0.044      \-            no
==================================  ==========  ==========  ============  ============

Hold in shift at ``ring_din`` misses the aim by 6 ps. The shift session of
the tree stage repaired it with a margin of 0.1 ns on placement
estimates, and routing took 0.056 ns of that. The route stage's hold
repair judges the functional mode alone. The slack is positive at every
corner and the sign-off passes it.

4. Own checks
=============

``make grade-checks`` passed in 3.5 minutes, and each damaged input failed
as it must.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Clock tree, three corners              insertion 2.664 ns, skew 0.163 ns in bclk, crossing
                                       bound 0.209 ns
ADC to DAC latency at the pins         7.66 bclk cycles (``dac_clk`` 9.311 ns after the
                                       falling edge)
ADC window, each side, three corners   1.251 ns at least (slow hold)
DAC window, second placement seed      setup and hold within 0.060 ns at every corner
                                       (global routing of both seeds)
Signal layers                          Metal1 to Metal5, 72 pins on the bond pads
TopMetal2 spacing (TM2.bR)             pass
Utilization                            56.23 % at the floorplan, 58.13 % final
Timing with the fill                   pass at every corner and mode
Scan chains                            four of 1,074 and 1,075 flops, flush passes
Four-state outputs after reset         pass
Spare groups                           30 groups, farthest register 195.2 um
Reset tree                             1,959 sinks and 1,959 recovery checks
Four-state bench with assertions       markers, workload and image pass (all twelve
                                       tests after run 18, in 2 minutes)
=====================================  ==================================================

The scan trace's new condition, chains within one flop of each other,
was first seen to fail by hand on a copy of the grade's netlist in which
the last flop of chain 0 was moved to the end of chain 3 (``chains of
1073 to 1076 flops, more than one flop apart``). After run 19 that damage
became a make target, ``make scan-spread-damaged``: the scan inputs of
chain 0's second flop and chain 3's last flop trade nets, and so do the
two chains' scan output pads, so that every flop stays on a chain. On run
18's final netlist and on its placed netlist the trace then failed on
that condition alone::

    scan chains: chains of 2 to 2147 flops, more than one flop apart
    scan chains FAIL

It runs in ``make grade-checks`` on the final netlist and in CI on the
placed one.

The kit's extra DRC rules ran once alone on the grade's GDS afterwards
(``make signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbf125.toml``, 11:11:47
to 12:28:23 UTC) and found no marker::

    PASS  drc          3 of 3 items passed, 4591 s

A first start of that run at 09:23 UTC died when the build disk filled
(run 19).

After run 19, ``make grade-antenna-strict`` ran once, alone on one core
(14:24:30 to 14:56:32 UTC), on the same GDS (SHA-256 ``9e547d342c35``). It
runs a copy of the kit's antenna deck, written at run time, in which a
diode lifts a gate to the diode limit only where the metal up to the
layer judged already joins them; the sign-off's antenna check and the
kit's deck count a diode that only a higher metal joins. It found no
marker::

    PASS  stricter antenna deck on final.gds: 31 categories, 0 markers, 1920 s

Its damaged layout (``make check-antenna-strict-damaged``, in CI: an
inverter whose input runs 300 um on Metal2 to a diode joined only on
Metal3) passes the kit's deck with 0 markers and fails the stricter copy
with 12 (``Ant.b`` from Metal2 up).

The check was withdrawn after release 1.3, with its script, make targets
and CI part: it wrote a modified copy of the kit's antenna deck at run
time and judged antennas beside the sign-off's own antenna check, and the
project keeps no copy of a kit file nor of a sign-off check. The figures
above are what it printed when it ran; no later run repeats them.

5. Picture
==========

The picture shows the grade's routed layout. It keeps release 1.2's
outline and pads, the macro rows of the releases, and the logic in the
bands between them.

.. image:: kcbf125_routed.png
   :width: 480px
   :alt: Routed layout of the 125 MHz grade
