.. ===========================================================================
.. release.rst  Release 1.0 run from a clean checkout
.. ===========================================================================

================================
Release 1.0: clean-checkout run
================================

The release run built the chip from a clean checkout of commit b00afa0
with an empty build folder and ran ``make signoff NUM_CORES=8`` once, as a
whole. It started at 13:32:14 UTC and ended at 14:07:57 UTC (35 minutes 43
seconds), and make exited 0.

1. Stages rebuilt
=================

Every stage ran from nothing, in the order below.

==============================  ===========================================================
Stage                           Steps
==============================  ===========================================================
Synthesis                       flat netlist and the unit-border build for the cell count
Floorplan                       pad ring and bond pads, macro rows, taps, supply grid,
                                scan swap, ADC delay lines
Placement                       global placement, scan stitching, lockup latches beside
                                their launching flops, repair, detailed placement
Clock tree                      trunk, DAC branch, trees, levelling, repair, shift hold
Routing                         global route with antenna repair, detailed route, fill
                                cells, hold repair on extracted routes, core metal fill
Finish                          final database and DEF, GDS merge with the seal ring, the
                                kit's metal fill clipped off the core, Activ and GatPoly
                                fill, layout picture
Sign-off                        the whole ``signoff run`` into ``build/signoff/layout``
Own checks                      clock reports, fill timing, scan flush, four-state check,
                                and every check on its damaged input
==============================  ===========================================================

The routed DEF of the release run is byte for byte that of run 11
(``runs/third_signoff.rst``), and so is every figure below.

2. Sign-off
===========

The sign-off's lines are listed below as it printed them, without its
notes.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  crossings    8 of 8 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  placement    3 of 3 items passed, 195 s
   PASS  antenna      1 of 1 items passed, 250 s
   PASS  grid         11 of 11 items passed, 250 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  slack        39 of 39 items passed, 254 s
   PASS  corners      12 of 12 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 284 s
   OPEN  routing      5 of 6 items passed, 569 s
   PASS  clocks       13 of 13 items passed, 596 s
   PASS  constrained  19 of 19 items passed, 596 s
   PASS  sdc          21 of 21 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 623 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  macros       15 of 15 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 1001 s
   PASS  lvs          26 of 26 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1390 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-layout (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The open routing item is the ``tool:`` row of ``signoff/pending``: the
check counts the 54 ports' pins on their TopMetal2 bond pads as signal
wires above Metal5. The lock check had nothing to compare, because the
clean checkout stands where no locked copy of the limits lies beside it;
the limits file it read is the committed one. The record check held every
main figure to run 11's ``runs/signoff.csv``.

3. Own checks
=============

Every own check passed, and every damaged input failed its check, as
printed:

::

   CLOCK TREE PASS
   latency at the pins 7.43 bclk cycles, limit 10
   SIGNAL LAYERS PASS
   PASS  TM2.bR
   PASS  starting utilization  55.91 % (56 +/- 1 %)
   PASS  final utilization     57.12 % (at most 70 %)
   PASS  slack with and without the fill, every corner and mode
   SCAN FLUSH PASS
   XCHECK PASS

4. Release bars
===============

``signoff run signoff/kcbf.toml --release`` ran once on the same build.
It started at 14:09:55 UTC and ended at 14:31:01 UTC, and ended::

   FAIL  routing      5 of 6 items passed, 557 s
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ... [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kcbf-layout (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

At the release bars nothing may stay open, so the routing check's
``tool:`` row, which the ordinary run lists as open, fails the release.
Every other check passed as in the ordinary run. The release run also
noted that the kit's extra DRC rules were not run, since the design has
over 10,000 cells. ``make signoff-extra-drc`` ran them on their own on
run 11's identical layout: 863 rules passed with no marker counted, in 79
minutes, and 921 markers of the ``Pad.fR`` rules inside the kit's own
cells, where a bond pad meets its pad cell, were left out by the command. Release 1.0 is therefore not signed off by the
command's release verdict, for that one item and its stated cause.

5. Views
========

``make views NUM_CORES=4`` then built every hand-off view from the release
layout and read each back, with every read passing (setup 1.056 ns and
hold 0.101 ns at the worst corner on the views' own extraction). Before
commit 03196d4 the flow merged and filled the GDS again at that call, which
took 10 minutes and wrote a new file in place of the one the sign-off had
judged. Its size was that of run 11's GDS, and its routed DEF the same
file.

6. Against the README
=====================

The figures of the release run agree with the README's table, which
gives run 11's. The table below lists the sign-off's figures of both.

==================================  ============  ============
Figure                              Run 11        Release run
==================================  ============  ============
Setup slack (ns)                    +1.131        +1.131
Hold slack (ns)                     +0.079        +0.079
Port skew (ns)                      0.059         0.059
Static IR drop (%)                  0.24          0.24
Power (mW)                          90.1          90.1
Coverage, lines and branches (%)    99.5, 99.1    99.5, 99.1
Mutants, all and control (%)        96.7, 95      96.7, 95
Cells placed                        45,207        45,207
Largest insertion delay (ns)        2.228         2.228
Latency at the pins (bclk cycles)   7.43          7.43
==================================  ============  ============
