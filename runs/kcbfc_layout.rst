.. ===========================================================================
.. kcbfc_layout.rst  Runs 22 and 23, the compact derivative's trial layout
.. ===========================================================================

==========================================================
Runs 22 and 23: the compact derivative at the 2,240 um die
==========================================================

Run 22 took the derivative's RTL (release 1.2's sources with both ECO
patches, ``make kcbfc-synth``: 38,251 cells, 4,213 registers) through its
flow (``flow/kcbfc.mk``) to global routing, once for each floorplan, and
judged each trial on the global route's congestion and on path reports
of each mode and corner (``make kcbfc-grt-timing``). Run 23 routed the
last trial in detail and judged it with the sign-off. Both ran at eight
threads on the working tree between commits 9038899 and fbae061; trial i
is the floorplan of fbae061, and the placement and global route of run 23
came out byte for byte as trial i's.

1. Floorplan trials (run 22)
============================

Every trial keeps the 2,240 um die, the pad order of the datasheet (14.3)
and the release's flow below the floorplan. The table gives the global
route's overflow over the adjusted capacity after its repairs (the tracks
themselves had room on every edge in every trial), bclk setup at the slow
corner, the worst hold of bclk, hclk and qclk at the fast corner, and the
ADC and DAC windows at the slow corner as setup and hold slack, all in
the functional mode at global route. Trial a's timing comes from the
flow's own report with the layout constraints.

=====  ==============================================  ===========  ======  ======  =============  =============
Trial  Floorplan                                       Overflow     bclk    Hold    ADC            DAC
=====  ==============================================  ===========  ======  ======  =============  =============
a      release rows against the core sides, fit RAMs   1,176 on     +1.756  +0.101  \-             \-
       staggered at the top, bands 130/230 um          610 edges
b      fit RAMs back to back at the top, bands         3,060 on     +1.806  +0.100  +2.010/+2.055  +1.708/+1.130
       110/240 um, capture channel open to logic       1,321 edges
c      fit RAMs beside the lanes below the first       3,615 on     +1.179  +0.100  +1.179/+2.253  +1.690/+0.964
       history row, second history row on the          1,425 edges
       north edge
d      single macros at heights of their own: fit      380 on       +1.444  +0.100  +1.857/+2.495  +1.807/+1.021
       RAMs west, first history RAM east, offset       295 edges
       RAM west
e      as d, history and offset RAMs 98 um apart       226 on       +1.804  +0.101  +2.208/+2.207  +1.790/+1.093
       in height, fit RAMs 40 um off the west side     216 edges
f      as e, first history RAM 40 um off the east      630 on       +1.613  +0.100  +2.139/+1.918  +1.815/+1.049
       side                                            496 edges
g      fit, offset and first history RAM in one        570 on       +1.856  +0.056  +1.894/+2.248  +1.760/+1.104
       column 40 um off the west side, capture         370 edges
       channel open to logic
h      as g, soft blockages in the channels of the     18 on        +1.387  +0.099  +2.562/+1.906  +1.824/+1.041
       two edge pairs                                  18 edges
i      as h, fit RAMs 30 um higher                     9 on         +1.534  +0.101  +2.097/+2.547  +1.772/+1.090
                                                       9 edges
=====  ==============================================  ===========  ======  ======  =============  =============

2. Causes and fixes
===================

Rows (a to c). Two 256x32 macros side by side take 1,406 um of the
1,529 um core and leave a 123 um channel; the release left 302 um in each
row. Counted from the pins at global route, 374 to 1,411 nets crossed a
history row, against 371 and 1,163 in the routed release 1.2. In trial a the first history
row's crossings ran along the east side beside the flush macro and
overflowed there by 369 tracks, and the fit RAMs' staggered pair sent the
second RAM's read data round the first (398 tracks at its east end). In
trial b the register file and part of the fit went north of the second
history row, and 726 nets through its channel overflowed by 1,865 tracks
there and 716 along the west side. Trial c put the fit beside the lanes,
so that 1,411 nets crossed the one middle row. No band height mends
this: a row of two 256x32 macros passed 374 nets and overflowed at 726.

Single macros (d to f). With each macro alone against a side at a height
of its own, a line across the core crosses one macro at most, and the
overflow fell to 380 tracks. What was left lay where two macros on
opposite sides nearly met in height (d: the first history RAM's top edge
14 um below the offset RAM's bottom edge), and along the east side beside
the first history RAM, which split the drive and the filter between the
regions above and below it (e and f: the drive's excitation generators
and a share of the filter's registers below it, 181 and 278 tracks along
that side).

One column (g to i). The fit, offset and first history RAMs in one column
on the west leave the east half open from the capture RAMs to the north
edge, and the drive, the filter and the DAC registers stay together
there. In trial g the capture pair's channel, open to logic, filled with
2,456 cells, 132 of the fit's registers among them, whose wires could
leave it only by its mouth (570 tracks). Soft blockages in the channels of both edge pairs (h) took the
overflow to 18 tracks at the corners of the fit RAMs' east end, and
raising the fit RAMs by 30 um to even out the rows below and above them
(i) to 9. Trial i's regions are 55 to 63 % full.

The congestion maps of every trial are ``runs/kcbfc_congestion_a.png`` to
``runs/kcbfc_congestion_i.png`` (``scripts/congestion_map.py`` on the
global route's DEF and the router's congestion report: macros grey, rows
dark, each edge over its adjusted capacity yellow, orange from 5 tracks
and red from 10). ``runs/kcbfc_placed.png`` is trial i's placement.
