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

3. Trial route (run 23)
=======================

``make kcbfc-route`` took trial i's floorplan through placement, which
came out byte for byte as in run 22, the tree, global and detailed
routing, the route stage's hold repair in both modes, fill and the GDS,
in 9 minutes 42 seconds at eight threads. The detailed router ended with no violation
and no antenna fault. The hold repair on the extracted routes first ran
as two sessions of the router, shift and then functional; the second
session stopped with the router's internal error (``tools/README.rst``),
as it did in the other order and in the third round of one session with
both modes. One session with both modes at both corners, capped at two
rounds, kept its first round (hold +0.106 ns over the four scenes, setup
+1.557 ns) and undid its second::

    [INFO RCX-0911] Round 1 kept: setup slack 1.557, total 0.000, hold slack 0.106, pins at or over limits 54.

The sign-off judged the trial route with its routing, slack, clocks,
DRC, antenna and IR checks, with the command that ``make
kcbfc-trial-signoff`` runs (20:11 to 20:25 UTC)::

    PASS  antenna      1 of 1 items passed, 30 s
    PASS  slack        39 of 39 items passed, 47 s
    PASS  clocks       13 of 13 items passed, 92 s
    FAIL  routing      5 of 6 items passed, 301 s
            fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 368.000 um, ...
    PASS  ir           2 of 2 items passed, 828 s
    FAIL  drc          3 of 4 items passed, 842 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1120.00, 1120.00) in kcbf_chip

The table gives the figures of that run. Slack is the sign-off's, on its
own extraction without the metal fill.

=====================================  ==========  ==========  ==========
Figure                                 Slow        Typical     Fast
=====================================  ==========  ==========  ==========
Setup, functional (ns)                 +1.627      +1.736      +1.609
Hold, functional (ns)                  +0.249      +0.148      +0.093
Setup, shift (ns)                      +8.043      +8.492      +8.785
Hold, shift (ns)                       +0.249      +0.148      +0.093
bclk insertion, mean (ns)              2.091       1.324       0.890
=====================================  ==========  ==========  ==========

The worst functional setup at the slow corner is the filter's
coefficient into its tap sums, and at the fast corner the DAC pins'
setup, as at global route. The worst hold in both modes is a capture
RAM's data input. Routing left 0 opens, 0 shorts and 0 rule violations on
44,931 signal nets, 2.313 m of wire and 327,064 vias; the static drop was
3.19 mV (0.27 %) on VDD and 3.26 mV (0.27 %) on VSS. Global routing had
9 tracks over its adjusted capacity on 9 edges (all with free tracks),
and the floorplan's utilization was 69.9 %, the placed design's 70.3 %.
``runs/kcbfc_routed.png`` is the routed layout.

The routing row is the releases' tool row: the check counts the ports'
pins on the TopMetal2 bond pads as signal wires, and
``kcbfc:routing:top_layer`` in ``signoff/pending`` lists it. The DRC
marker is the chip's global GatPoly density. The device fill of
``flow/device_fill.py``, with the release's settings, had 0.841 mm2 free
of cells on the smaller die and reached 35.12 % Activ and 14.64 %
GatPoly::

    76.5 s  free area 0.841 mm2, Activ wants 0.225 mm2, GatPoly wants 0.352 mm2
   142.6 s  Activ fill 12177 squares, 0.181 mm2, density 35.12 %
   176.0 s  GatPoly fill 20495 squares, 0.299 mm2, density 14.64 %

Two settings were tried on the same input: Activ squares 0.5 um apart
with a GatPoly target of 17 % gave 35.02 % and 15.35 %, and the kit's
least Activ fill space of 0.42 um with a target of 17.5 % gave 35.17 %
and 15.29 %. The derivative takes the second (``DEVICE_FILL_ARGS``, commit 2ff704a),
which keeps the most over the Activ minimum of 35 %; both leave less than
0.3 % over the minimums. The final GDS was built again with it from the
same routed database, and the sign-off's DRC alone (20:39 to 20:53 UTC,
an output folder of its own) found no marker::

    PASS  drc          3 of 3 items passed, 852 s

The project's own checks then ran on the trial route with the trial's
parasitics (``make kcbfc-trial-checks``), each with its damaged input,
which failed as it must: no signal wire or via above Metal5, no TopMetal2
pair closer than 5 um beside a wide line, the ADC margin pin by pin, the
clock tree at three corners and the spare groups' reach.

=====================================  ==========  ==========  ==========
Figure                                 Slow        Typical     Fast
=====================================  ==========  ==========  ==========
ADC margin, setup (ns)                 +1.657      +2.514      +3.023
ADC margin, hold (ns)                  +2.891      +2.528      +2.356
bclk insertion, pad to sink, max (ns)  2.224       1.422       0.955
Skew within a domain, worst (ns)       0.186       0.109       0.060
Skew across a crossing, worst (ns)     0.159       0.102       0.070
=====================================  ==========  ==========  ==========

The 32 spare groups left every one of 4,223 registers within 172.7 um of
a group, and the ``dac_clk`` delay from the bclk pad was 9.238 ns at the
slow corner.

The same flow from the same netlist in another layout folder at eight
threads, beside run 24 (``make kcbfc-route
KCBFC_LAYOUT=build/kcbfc_repeat/layout``, 9 minutes 50 seconds), gave the
same global route and routed DEF byte for byte (``final.def`` SHA-256
``34d0e81ac4a7``); the GDS files differ in their bytes, since a GDS holds
the time it was written.

4. Open
=======

* The trial is not a whole sign-off. The function, logic, electrical,
  power, LVS, frozen and goal checks wait for the closure, with the
  other own checks of the releases (pin latency, fill timing, scan
  flush, four-state reset check).
* The Activ and GatPoly densities keep 0.17 % and 0.29 % over the kit's
  minimums. The kit's extra DRC rules were not run on the derivative.
* The route stage's hold repair stops after two rounds to avoid the
  router's internal error in its third.
* Global routing left 9 tracks over the adjusted capacity on 9 edges,
  all with free tracks, and the detailed router cleared them.
* Nine ADC pads and five DAC data pads face macros, and their lines and
  registers stand in the nearest free rows (design review C2).
* The starting utilization of 69.9 % differs from the requirements' 56 %
  (design review C1, ``signoff/pending``).
