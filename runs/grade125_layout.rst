.. ===========================================================================
.. grade125_layout.rst  Run 17, the grade's layout through global routing
.. ===========================================================================

===============================================
Run 17: the grade's layout through global route
===============================================

Run 17 took the grade's RTL (release 1.2 with ``grade/kcbf125.patch``)
through synthesis and the grade's flow (``flow/kcbf125.mk``) to global
routing, once for each change to the flow, and judged each trial on the
global route's congestion and on path reports of each mode and corner
(``make grade-grt-timing``). From trial f on, ``make grade-seed`` placed
the same netlist with a second random seed of the global placer, for the
DAC window's spread between placements (design review G2). Synthesis
gave 39,716 cells, 2,377 of them buffers and tie cells, and the scan swap
4,297 flops: the release's 4,213, ``FB_TRIP`` and the 84 landing
registers of the filter read.

1. Trials
=========

The table below gives each trial at the slow corner (bclk setup, and the
ADC and DAC windows as setup and hold slack) and the fast corner (worst
hold of bclk, hclk and qclk), with the global route's overflow after its
repairs. The last column gives the DAC window of the second seed.

=====  =============================================  ========  ======  ======  =============  =============  =============
Trial  Change                                         Overflow  bclk    Hold    ADC            DAC            DAC, seed 2
=====  =============================================  ========  ======  ======  =============  =============  =============
a      release steps on the grade's RTL, spare        2         +0.490  +0.099  +1.076/+1.131  +0.577/+0.470  \-
       groups after the tree, no reset tree
b      reset tree clustered across the core           21        +0.573  +0.100  +1.477/+1.116  +0.425/+0.554  \-
c      reset tree clustered within bands              3         +0.719  +0.098  +1.638/+0.986  +0.545/+0.518  \-
d      ADC line's third cell ``dlygate4sd2``          4         +0.358  +0.096  +1.039/+1.348  +0.325/+0.645  \-
e      ADC line and DAC nets held, no DAC hold        1         +0.668  +0.099  +1.186/+1.369  +0.671/-0.043  +0.694/-0.027
       repair in the flow
f      ``dac_clk`` line as in release 1.2             3         +0.215  +0.099  +1.348/+1.044  +0.538/+0.100  +0.554/+0.027
g      repair with a setup margin of 0.4 ns           1         +0.643  +0.101  +1.093/+1.289  +0.676/+0.100  +0.492/+0.132
h      converter registers beside their pads          6         +0.677  +0.102  +1.786/+1.072  +0.471/+0.120  +0.551/+0.133
i      ADC line's third cell ``dlygate4sd3``          1,159     +0.573  +0.100  +1.518/+1.312  +0.494/+0.158  +0.455/+0.130
j      unit regions over the bands                    refused   \-      \-      \-             \-             \-
k      third ADC cell sized on the tree               11        +0.580  +0.100  +1.484/+1.341  +0.448/+0.120  +0.551/+0.133
l      scan buffer behind each DAC register           4         +0.654  +0.100  +1.509/+1.272  +1.102/+0.055  +1.095/+0.016
m      third ``dac_clk`` cell, sized on the tree      5         +1.141  +0.097  +1.285/+1.543  +1.289/-0.119  +1.264/-0.118
n      both ``dac_clk`` cells sized on the tree       2         +0.798  +0.096  +1.548/+1.227  +0.691/+0.471  +0.539/+0.632
o      ``dac_clk`` cells fixed as ``dlygate4sd3``     2         +0.798  +0.096  +1.548/+1.227  +0.691/+0.471  +0.739/+0.411
       and ``dlygate4sd1``
=====  =============================================  ========  ======  ======  =============  =============  =============

Trials a to c carried a ``dlygate4sd1`` after the two ``dlygate4sd3`` of
the ``dac_clk`` line (plan, 3.2). Trial o is the flow as committed; its
netlist differs from trial n's only in a comment, and the reset tree's
nets were renamed after it (trial o's database named a net like its
buffer, which the sign-off's netlist reader refused), with the same
figures at global routing.

2. Causes and fixes
===================

Reset tree (b, c). Clustered by recursive bisection over the whole core,
some first-level groups held sinks on both sides of a macro row, and
their nets crossed the rows in the 80 um channels between the macros,
which carry every wire between the bands. Global routing overflowed by
21 tracks there, against 2 without the tree. Grouping the sinks within
each band between the macro rows' edges left 3. The tree then kept
recovery at +4.8 ns and removal at +0.39 ns (fast corner), with 1,959
sinks and 1,959 recovery checks from the synchronizer in every trial.

ADC window (c to k). With the line's cells placed by the placer between
the west pads and sample registers up to 1 mm away, repair put inverter
pairs into the line, and the hold side moved by up to 0.6 ns from one
trial to the next for the same cells. Holding the line's nets from
repair (e) and then placing each line with its sample register in one
row beside its pad (h) took the repair's cells out of the line: in trial
h and later the two seeds agree within 0.2 ns. The third cell,
sized on the tree for each pin, took ``dlygate4sd3`` on all 13 pins and
leaves at least 1.227 ns on each side at the slow corner.

DAC window (e to o). Before trial e the flow's hold repair put delay
cells into the DAC data: with two corners loaded, ``dac_clk`` took the
slow delays at the fast corner, so repair saw hold misses that one
corner at a time does not show. Trial e leaves DAC hold to the sign-off's
modes and holds the register-to-pad nets from repair. The window then
depended on where the placer left the 14 registers (seeds 0.18 ns apart
in trial g), and on the scan chain's wire, which shared the pad's net.
Trial h puts each register beside its pad and trial l gives the chain a
buffer of its own, after which the seeds agree within 0.04 ns. The
release line then left 1.10 ns of setup and 0.055 ns of hold: the DAC's
edge had to come earlier, not later as the plan expected, and a third
cell made hold -0.119 ns (m). Sizing both cells on the tree (n) found
two pairs that centre the window, and since it chose differently on the
second seed (0.15 ns apart), the pair of trial n's first seed is fixed in
the settings (o).

Setup (f, g). Without a setup margin, repair left the drive
multiplier's product at +0.215 ns, where the last gate drove 310 um to
its register. With the plan's aim of 0.4 ns as the repair margin it has
kept +0.58 ns or more.

Congestion (i, j). A ``dlygate4sd3`` in place of the line's
``dlygate4sd2`` at the floorplan moved global placement into another
state: the register file went into the filter band and the transform
beside it, and global routing overflowed by 1,159 tracks in the middle
channels of rows 3 and 5 (643 with the second seed). Regions over the
datasheet's bands for each unit's named cells were refused (j): the
placer closes every region to all other cells (GPL-9040), so the
anonymous logic had 1,178 % utilization left. The line is therefore
placed as ``dlygate4sd2`` and sized on the tree (k), which leaves global
placement as in trial h. Trial h's configuration repeated exactly at six
threads in a separate folder (overflow 6).

3. Open
=======

* Global routing ends with 2 tracks of overflow on 2 edges (9 on the
  second seed), in the middle channels. The release routed clean from 1.
  The detailed router was started from it (run 18).
* The layout repeats exactly only at one thread count, so the grade's
  targets pin six (``GRADE_CORES``).
* The grade's global placement is sensitive to small netlist changes, as
  trial i shows. A change to the grade's netlist must be judged again at
  global routing.
