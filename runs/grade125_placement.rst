.. ===========================================================================
.. grade125_placement.rst  Run 15, release 1.2 RTL placed at 8 ns
.. ===========================================================================

=============================================
Run 15: the release 1.2 RTL placed at 8 ns
=============================================

The 125 MHz grade runs bclk at 8.0 ns, hclk at 16.0 ns and qclk at
32.0 ns, with rclk and the scan shift clock unchanged. Run 15 takes the
release 1.2 RTL (both ECO patches applied, no RTL change) through
synthesis and the release flow with the grade's constraints, to learn
which paths the grade must change. ``KCBF_GRADE=125`` selects the grade's
periods, uncertainties (0.24, 0.48 and 0.96 ns of setup) and crossing
bounds (8, 32 and 32 ns) in ``constraints/kcbf_grade.tcl``. Floorplan,
pad ring, macro rows, scan swap and stitching, clock gates, trunk and
tree settings are those of release 1.0; the flow repaired timing against
8 ns as it repairs against 10 ns for the releases.

The targets are ``make grade-place``, ``grade-cts-timing`` and
``grade-grt-timing`` (build folder ``build/kcbf125/``). The path reports
come from ``flow/grade_timing.tcl``, one session for each mode and corner,
with 5 % derates early and late and each clock's setup uncertainty. After
placement the functional mode is timed with the flow constraints, whose
ideal clocks carry the planned insertion delay (3.5 ns, 9.7 ns at the
``dac_clk`` pin); from the tree on it is timed with the sign-off
constraints and propagated clocks. Wires are estimated from placement,
and from the global routes at the last stage. The scripts are those of
commit 30bbe20 and the RTL is that of release 1.2.

1. Results
==========

Synthesis at 8 ns gave 38,564 cells (4,213 registers), against 38,226 at
10 ns for release 1.0's RTL, and estimated the clock missed by 0.16 ns.
The design area after global routing is 1.675 mm2 (57 % utilization),
0.6 % over release 1.0 at the same stage. The flow's repair at placement
inserted 5,364 buffers and cloned 1,967 gates (3,654 and 1,787 at 10 ns),
and after the tree 2,758 buffers and 559 clones (1,152 and 240).

Setup at the slow corner in the functional mode is given below for each
capturing clock, as worst slack, total negative slack and failing
endpoints.

=============  ========================  ========================  ========================
Clock          Placement                 Clock tree                Global route
=============  ========================  ========================  ========================
bclk           +0.314, 0, 0              -0.113, -0.229, 4         +0.366, 0, 0
hclk           +1.605, 0, 0              +0.652, 0, 0              +0.912, 0, 0
qclk           +1.417, 0, 0              +3.700, 0, 0              +3.691, 0, 0
dac_clk        +0.027, 0, 0              +0.180, 0, 0              +0.377, 0, 0
rclk           +6.096, 0, 0              +5.555, 0, 0              +5.726, 0, 0
=============  ========================  ========================  ========================

Hold at the fast corner, and the shift mode, are given below as worst
slack and failing endpoints over all clocks. Hold after placement is on
ideal clocks and is only indicative: there ``dac_clk`` carries a fixed
9.7 ns of latency at every corner, which the tree later replaces by its
own (4.3 to 4.7 ns at the fast corner).

==========================  ==================  ==================  ==================
Check                       Placement           Clock tree          Global route
==========================  ==================  ==================  ==================
func, hold, fast            -1.570, 14 (DAC)    +0.100, 0           +0.099, 0
func, hold, typical         -0.736, 14 (DAC)    +0.114, 0           +0.147, 0
func, setup, typical        +2.243, 0           +0.283, 0           +0.416, 0
func, setup, fast           +2.608, 0           +0.311, 0           +0.400, 0
shift, setup, slow          +5.099, 0           +5.126, 0           +5.625, 0
shift, hold, fast           +0.051, 0           +0.100, 0           -0.116, 10 (ADC)
==========================  ==================  ==================  ==================

The shift misses at global route are ADC inputs, which the tester drives
at the bclk edge with a minimum delay of 0 ns. The release flow repairs
hold again on the extracted routes, which this run did not reach.

2. Paths by cause
=================

The twenty worst setup endpoints at the slow corner after the tree are
all converter pins. The twenty worst inside the core (register to
register, SRAM pins included) are grouped below by cause, with the
range of their slack after the tree and after global routing.

=======================================  =====  =================  =====  =================
Cause                                    Tree   Slack after tree   Route  Slack at global
                                         count                     count  route
=======================================  =====  =================  =====  =================
ADC pins into the sample registers       13     -0.113 to +0.206   5      +0.366 to +0.584
DAC registers to the DAC pins            7      +0.180 to +0.313   14     +0.377 to +0.615
Drive multiplier (sine by amplitude)     2      +0.414             4      +0.645 to +0.781
History RAM read into filter products    14     +0.506 to +0.630   9      +0.784 to +0.906
Filter adder tree                        2      +0.572 to +0.575   4      +0.822 to +0.887
Drive phase-step adder                   1      +0.591             1      +0.820
SRAM access (macro output register)      1      +0.614             1      +0.890
Scan path into a capture RAM register    0      \-                 1      +0.912
Crossing (rclk, qclk, bclk bounds)       0      +5.555 at least    0      +5.726 at least
bclk reset recovery                      0      +3.109             0      +3.316
=======================================  =====  =================  =====  =================

The first two rows are the twenty worst endpoints of the chip; the next
rows are the twenty worst inside the core. A history RAM path starts at
the register behind the macro's read port, crosses the macro row to the
filter band in two or three buffered wires (261 um and 560 um on the worst
one, 0.6 ns together) and then runs through the 16 by 12 bit product, about
5.5 ns of logic. The drive multiplier and the phase-step adder lie inside
the drive band. The SRAM access is the offset RAM's read time into its
output register.

::

   #3 slack 0.506  u_core.u_fir.u_hist_ram[1].u_ram.b_rdata[6]$_DFF_P_/Q -> u_core.u_fir.product[4][26]$_DFF_P_/D  (bclk to bclk, 78 pins)
         3.104   3.104  sg13g2_sdfrbpq_1                  u_core.u_fir.u_hist_ram[1].u_ram.b_rdata[6]$_DFF_P_/Q
         3.231   0.018  sg13g2_inv_4             261 um   rebuffer8651/A
         3.469   0.065  sg13g2_buf_2             560 um   rebuffer8653/A
         ...
         9.499   0.003  sg13g2_sdfrbpq_1         110 um   u_core.u_fir.product[4][26]$_DFF_P_/D

The bclk reset reaches its 2,114 register resets through the flow's
repair buffers; recovery keeps +3.109 ns at the slow corner after the
tree, and removal +0.387 ns at the fast corner.

3. Converter pins
=================

Setup and hold at the ADC and DAC pins in the functional mode are given
below for the three corners after the tree and after global routing.

=============  ===============  ===============  ===============
Check          Slow             Typical          Fast
=============  ===============  ===============  ===============
ADC setup      -0.113, +0.366   +0.730, +1.031   +1.224, +1.416
ADC hold       +2.519, +1.950   +2.236, +1.889   +2.101, +1.884
DAC setup      +0.180, +0.377   +0.283, +0.416   +0.311, +0.400
DAC hold       +0.760, +0.642   +1.090, +1.023   +1.333, +1.291
=============  ===============  ===============  ===============

The ADC inputs keep the four delay cells that release 1.0 put ahead of the
sample registers for a 10 ns period. At 8 ns the data are valid from 5.0
to 10.0 ns after the clock at the pin, and the capturing edge comes 2 ns
earlier, so setup at the slow corner is short while hold keeps about 2 ns.
At the DAC, the forwarded ``dac_clk`` rises 8.8 ns (slow) to 4.3 ns (fast)
after its falling bclk edge, and the data leave the pads 8.6 ns (slow) to
3.8 ns (fast) after the launching edge. The setup and hold slacks add up
to 0.94 ns at the slow corner, so the DAC window has little room left at
8 ns, and it is split unevenly.

4. Trial route
==============

To see how far the estimates carry, the same database was taken on
through detailed routing, the flow's hold repair on the extracted routes,
metal fill and the GDS (``make grade-finish``, under two minutes to the
filled DEF), and the sign-off command judged the routed DEF for slack
and clocks alone (``make grade-trial-slack``). This is a trial of the unchanged RTL and flow, not the
grade's layout. The command's verdict was SIGNOFF FAIL on three items of
the slack check, hold in shift at each corner:

::

   FAIL  slack        36 of 39 items passed, 52 s
           fail hold/shift/slow_1p08V_125C: -0.14848 ns (at least 0), adc_data[3] to u_core.u_frontend.adc_sample[3]$_DFF_P_/D; 7 of 8863 endpoints miss, by 0.6076 ns in all
           fail hold/shift/typ_1p20V_25C: -0.14815 ns (at least 0), adc_data[3] to u_core.u_frontend.adc_sample[3]$_DFF_P_/D; 10 of 8863 endpoints miss, by 0.8655 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.12293 ns (at least 0), adc_data[3] to u_core.u_frontend.adc_sample[3]$_DFF_P_/D; 11 of 8863 endpoints miss, by 0.8201 ns in all
   PASS  clocks       13 of 13 items passed, 100 s
   figures: period_ns=8 setup_slack_ns=0.39602 hold_slack_ns=-0.14848

The worst slack of each path group in the functional mode, taken from the
command's own timing tables of every endpoint, is given below.

=======================================  ===============  ===============  ===============
Group                                    Slow             Typical          Fast
                                         setup, hold      setup, hold      setup, hold
=======================================  ===============  ===============  ===============
ADC pins into the sample registers       +0.396, +1.852   +1.043, +1.852   +1.425, +1.877
DAC registers to the DAC pins            +0.410, +0.676   +0.437, +1.015   +0.418, +1.279
History RAM read into filter products    +0.579, +0.498   +3.359, +0.282   +4.942, +0.155
Drive multiplier                         +0.690, +1.164   +3.416, +0.687   +4.970, +0.420
Filter adder tree                        +0.700, +0.426   +3.450, +0.265   +4.996, +0.135
Drive phase-step adder                   +0.711, +0.450   +3.353, +0.258   +4.893, +0.144
SRAM access into the output registers    +0.768, +4.992   +3.683, +2.876   +5.217, +1.786
Register inputs of the SRAMs             +4.897, +0.251   +6.066, +0.145   +6.710, +0.071
bclk reset, recovery and removal         +3.107, +0.917   +4.797, +0.558   +5.752, +0.361
=======================================  ===============  ===============  ===============

In shift, the ADC inputs miss hold by up to 0.148 ns. The tester's budget
drives them at the bclk edge with no hold (0 ns), while the sample
registers' clock arrives 2.5 ns after the pad at the slow corner. The
delay cells bring a rising input there in 2.37 ns (the pad passes a rise
in 0.11 ns and a fall in 1.32 ns). In the functional mode the same inputs
keep +0.396 ns of setup, so the ADC path has 0.25 ns between functional
setup and shift hold at the slow corner, whatever its delay.

A second trial placed the same netlist with two ADC delay cells in place
of four (``make grade-grt-timing ADC_DELAY_STAGES=2
GRADE_LAYOUT=build/kcbf125_adc2/layout``). At global route it gave ADC setup and
hold of +1.715 and +1.036 ns (slow), +1.843 and +1.339 ns (typical) and
+1.941 and +1.524 ns (fast) in the functional mode, and -0.964 ns of hold
in shift.

5. Conclusions
==============

* The release 1.2 RTL and flow meet 8 ns in the functional mode at every
  corner on the sign-off's extraction of the trial route, with +0.396 ns
  of setup and +0.071 ns of hold at worst. Hold in shift fails at the ADC
  inputs by 0.148 ns.
* The binding groups are the converter pins. The ADC delay chain sized
  for 10 ns can't meet functional setup with margin and shift hold at
  the tester's 0 ns hold. The DAC window has 1.09 ns of slack in all at
  the slow corner, split +0.410 and +0.676 ns.
* Inside the core the history RAM read into the filter products is the
  longest group (+0.579 ns), with about 0.6 ns of wire across the macro
  row. The drive and the adder trees keep about 0.7 ns.
* Nothing in the run needed a setting of the flow changed. The plan of
  the grade (``doc/grade125_plan.rst``) takes these groups one by one.

What was not run on the trial route: DRC, LVS, antennas, power, IR drop,
the project's own checks and every function check on its netlist. The
figures of section 1 to 3 are estimates of the placed design.

.. image:: kcbf125_placed.png
   :width: 360px
   :alt: Placed layout of the release 1.2 RTL at 8 ns
