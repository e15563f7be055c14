.. ===========================================================================
.. third_signoff.rst  Runs 8 to 11, closure at the restated limits
.. ===========================================================================

==============================================
Runs 8 to 11: closure at the restated limits
==============================================

These runs rebuilt the layout from synthesis after four changes: the ADC
registers on the rising edge with delay cells in the ADC inputs, scan
chains of equal length, the core's metal fill in the routed database, and
the restated limits (22,528 hclk cycles for a transform with two lanes,
the lane count, the die area). Each run started from synthesis of the
committed RTL (38,226 cells, 4,212 registers) and went from the floorplan
to the filled GDS in 13 to 14 minutes.

Run 8: tree stage stopped
=========================

With the ADC registers on the rising edge no register takes the falling
bclk edge, and the tree stage stopped in the hook that had built a branch
for them::

   The error arose in flow/clock_repair.tcl, line 156.
   Error: cts.tcl, 90 domain error: argument not in valid range

The mean latency of an empty branch divided by zero. The branch and its
levelling were removed (commit babd521).

Run 9: insertion delay over the target
======================================

Run 9 reached the GDS. Setup and hold passed in the flow's own timing
(+0.863 ns setup at the slow corner, +0.123 ns hold at the fast one), the
chains came out at 1,053 flops each, and the database held 1,025,338 fill
squares. The clock check failed::

   FAIL insertion delay 3.636 ns at u_core.u_fit.u_fit_ram[0].u_ram.rdata[19]$_DFFE_PP_/CLK, limit 3.5 ns
   slow_qclk  1568 sinks  min 3.486  mean 3.560  max 3.636  skew 0.150

Run 7's largest insertion delay had been 3.313 ns. The tree builder's log
showed the trees behind the fit gate and the ring clock mux 16 and 13
levels deep (2.05 ns and 1.76 ns, against 1.22 ns and 0.80 ns in run 7),
and the qclk tree, which waits for the fit tree, at 2.62 to 2.77 ns. The
placement had changed with the new chains: the five lockup latches had
moved towards the next segment of their chain, up to 560 um from the
registers of the tree that clocks them, and part of the fit unit lay
below the history RAM row, so that the fit tree ran round the macros
(buffers at most 200 um apart, 13 of them between the fit gate and a
register at the row's lower edge).

The tree stage was run alone on run 9's placement with one setting
changed at a time. The trees behind the fit gate and the ring mux came
out as below (ns).

==============================================  ========  ========  ==========
Setting                                         Fit tree  Ring      qclk tree
==============================================  ========  ========  ==========
run 9 as built                                  2.05      1.76      2.62-2.77
no tree waits for another                       2.05      1.76      2.62-2.77
sink clusters up to 150 um across               1.78      1.65      2.63-2.71
lockup latches at their launching flops         1.80      1.70      2.66-2.84
latches moved, data paths not looked at         1.79      1.99      3.05-3.10
latches moved, sinks' own delay not balanced    1.80      1.70      1.97-4.00
latches moved, buffers up to 400 um apart       1.22      0.69      1.82-1.90
==============================================  ========  ========  ==========

Two changes were kept (commit 8730100): each lockup latch is moved back to
its launching flop after global placement, and the tree's buffers may
stand 400 um apart. A third trial, with the engine gates and the ring mux
at the centre of their sinks, left every tree as it was and was dropped.

The GDS step of run 9 also showed that the DEF's fill arrives in a cell of
its own (``kcbf_chip_DEF_FILL``), which the device fill took for a cell to
keep clear of: its free area fell from 1.241 to 0.765 mm2 and Activ to
33.07 %. The device fill now flattens that cell with the kit's fill cells,
and the kit's Metal2 to Metal5 fill is clipped off the core before it
(commit cc22b32).

Run 10: whole sign-off
======================

Run 10 rebuilt the layout at commit 8730100. The largest insertion delay
fell to 2.413 ns at the slow corner. The whole sign-off passed every check
but two:

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ... [open: tool: ...]
   PASS  goals        5 of 5 items passed
   FAIL  record       14 of 18 items passed
         fail setup_slack_ns: 0.78179, recorded as 0.11796 (within 0.2)
   SIGNOFF FAIL kcbf-layout (not signed off): 28 passed; failed: record; open: routing

The record check held the run to run 7's figures, which the changes moved
on purpose (setup slack, power, cell area, excepted endpoints). The
worst setup slack was now the ADC input at the slow corner::

   setup/func/slow_1p08V_125C: 0.78179 ns, adc_data[11] to u_core.u_frontend.adc_sample[11]$_DFF_P_/D

The six delay cells had been counted for run 7's tree, whose edge came
about 0.9 ns later at the slow corner. The pin timing of ``make pads``
gave the ADC window below (ns).

======  =====  =======  =====
Check   Slow   Typical  Fast
======  =====  =======  =====
setup   0.782  2.012    2.715
hold    3.232  2.726    2.477
======  =====  =======  =====

Each delay cell moves about 0.64 ns from hold to setup at the slow corner
and 0.28 ns at the fast one, so four cells leave about 2 ns on each side
at every corner (commit abc9c9c).

The fill's effect on timing, from ``make check-fill-timing`` on the same
routes extracted without the fill and with every fill square on a grounded
net, was at most 0.196 ns of setup (typical corner, functional mode) and
0.016 ns of hold, and no slack went below zero (ns):

======  =====  ======  ========  ========  ========
Corner  Mode   Check   No fill   Grounded  Change
======  =====  ======  ========  ========  ========
slow    func   setup   0.672     0.624     -0.048
slow    func   hold    0.245     0.247     +0.002
typ     func   setup   1.415     1.219     -0.196
typ     func   hold    0.181     0.197     +0.016
fast    func   setup   1.398     1.274     -0.124
fast    func   hold    0.116     0.116     +0.000
slow    shift  setup   8.017     7.931     -0.086
slow    shift  hold    0.168     0.180     +0.012
typ     shift  setup   8.454     8.400     -0.054
typ     shift  hold    0.084     0.093     +0.009
fast    shift  setup   8.740     8.703     -0.037
fast    shift  hold    0.068     0.074     +0.006
======  =====  ======  ========  ========  ========

These figures are the router's extraction, not the sign-off's. The
sign-off reads the DEF with its fill: the database it exports for its
checks holds a FILLS section of 1,031,492 shapes on run 11. Its extraction
log names no fill, and an extraction of run 7's routes by the same
extractor with and without 1,031,174 fill shapes in the database gave the
same SPEF, byte for byte. The sign-off's slack therefore rests on an
extraction without fill, and the table above bounds what the fill takes
from it.

Run 11: release layout
======================

Run 11 rebuilt the layout at commit abc9c9c in 11 minutes 15 seconds from
the floorplan to the GDS, and ``make signoff-record`` ran the whole
sign-off on it and the project's own checks. The sign-off ended SIGNOFF
OPEN with every check passed but the open item of ``signoff/pending``::

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ... [open: tool: ...]
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kcbf-layout (not signed off): 28 passed; open: routing

Every own check passed, and each failed on its damaged input. The figures
of runs 7, 10 and 11 are compared below (ns unless named; slack is the
worst over both modes and the three corners).

=====================================  =========  =========  =========
Figure                                 Run 7      Run 10     Run 11
=====================================  =========  =========  =========
Setup slack                            +0.118     +0.782     +1.131
Hold slack                             +0.088     +0.063     +0.079
ADC setup, slow / typical / fast       n/a        0.78 /     1.76 /
                                                  2.01 /     2.64 /
                                                  2.72       3.14
ADC hold, slow / typical / fast        n/a        3.23 /     2.39 /
                                                  2.73 /     2.21 /
                                                  2.48       2.13
Largest insertion delay, slow          3.313      2.413      2.228
Largest skew within a domain           0.423      0.139      0.101
Crossing skew bound                    0.473      0.186      0.155
Port skew                              0.363      0.192      0.059
``dac_clk`` pin delay, slow            10.47      9.389      9.269
Latency at the pins (bclk cycles)      7.55       7.44       7.43
Scan chains (flops)                    1,056 /    1,053      1,053
                                       1,056 /    each       each
                                       1,140 /
                                       973
Fill effect on setup, at most          not        -0.196     -0.213
                                       measured
Fill effect on hold, at most           not        +0.016     +0.023
                                       measured
Static IR drop (%)                     0.257      0.25       0.24
Power (mW)                             89.7       87.7       90.1
Cells placed                           45,980     44,663     45,207
Utilization, routed (%)                57.59      56.96      57.12
DRC markers, main and density rules    0          0          0
=====================================  =========  =========  =========

The worst setup path is now inside the filter, from a history RAM's read
register to a tap product (+1.131 ns at the slow corner), and the worst
hold path the history RAM's address at the fast corner (+0.079 ns). The
ADC inputs keep 1.76 ns or more on each side of their window at every
corner. ``runs/signoff.csv`` now holds run 11's figures.
