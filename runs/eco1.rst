.. ===========================================================================
.. eco1.rst  Runs 12 and 13, ECO 1 on the release 1.0 database
.. ===========================================================================

===================================================
Runs 12 and 13: ECO 1 on the release 1.0 database
===================================================

ECO 1 adds the ``REVISION`` register at address 0x004 (bits 15:8 MAJOR,
bits 7:0 MINOR, reading 1.1) and 30 spare-cell groups to the routed
database of release 1.0 (run 11, layout of commit abc9c9c), which ``make``
rebuilds byte for byte. Its RTL and testbench changes are
``eco/eco1.patch``, applied by ``make eco-source`` to a copy of the frozen
sources. The patched RTL is synthesized with the release script. The ECO
stage (``flow/eco1.tcl``) then runs on the release database with the
release sign-off's parasitics.

1. Method
=========

``scripts/eco_patch.py`` simulates the routed release netlist and the
patched netlist bit-parallel from the same leaves (register outputs,
ports, macro outputs), with the request address run through all 4,096
values. A register or pin whose input function differs, or that the
revision tie cells reach, is changed: the 16 bits ``ack_rdata[15:0]`` and
``ack_status[2]``. Their cones in the patched netlist are copied into the
database and cut at database nets of the same function. Every cut is
proved with an SMT solver first. The patch's own cells get new names
(``eco1_*``), the revision cells keep their RTL names, and the database
cells that then drive nothing are removed.

The ECO stage removes the fill cells and the core metal fill, applies the
patch, places the new cells at the mean place of their pins and the spare
groups on the row plan of the datasheet (11.4), and legalizes with every
release cell locked. It then repairs slew, capacitance and fanout with
every release cell and untouched net held, legalizes again, puts the fill
cells back, takes out the wires of every net whose pins changed, routes
those nets (global route in an incremental session, then detailed route),
extracts and times the result, and puts the core metal fill back. The
flow's finish stage, the GDS merge and the kit fill then run as for the
release.

2. Trials of the ECO stage
==========================

The first patches cut wherever random simulation gave a database net the
same values. The routed ECO then missed setup at the slow corner on
``ack_rdata[13]`` (-0.16 ns in the flow's timing, against +4.35 ns for
that end on the release database)::

   v _56501_/Y (sg13g2_nor2b_1)
   v eco1_g30/A2 (sg13g2_o21ai_1)
   ...
   40.518   data arrival time
   -0.160   slack (VIOLATED)

The cut net ``_22579_`` is a saturating counter's carry term, which equals
the inverted counter bit that the patch needed except where every lower
bit is one. The random values never reached that case. With each cut
proved first, 341 of 2,089 candidate cuts were refuted, and the patch
took no such net. Setup on the ECO paths was then +1.46 ns in the flow's
timing.

3. Run 12: first sign-off
=========================

Run 12 judged the ECO layout of commit d72d002. It was stopped after the
timing, power and simulation checks, before the DRC, LVS, RTL, mutant and
coverage checks. The frozen, equivalence, gate simulation and slack
checks passed. It failed on three faults::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 16 of 45616 loaded nets have no or partial parasitics (unrouted or open?): eco1_keep0, ...
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst eco1_g140/C 3.075 ns (at most 2.507), ...
         fail fanout/func/slow_1p08V_125C: 12 pins over; worst _64696_/Y 16 (at most 8), _65041_/Y 11 (at most 8)
   ERROR power        ... (instance u_core.u_regs.u_revision.g_bit\[0\].u_high:L_HI not found)

The revision cells had been created with plain brackets in their names,
where the database escapes them as the netlist reader stores them, so the
exported netlist and the SPEF named them differently. Cut nets had taken
new loads beyond the fanout limit of 8, and three new cells drove long
wires across the history RAM row. The fixes (commit 003e506) escape new
names, hang the new loads of a database net on buffers where the limit
would be passed and cut only at nets with room for one, and repair slew
and fanout on the patch's cells and nets alone. In the same round the
finish stage was found to keep the final DEF and merged GDS of an earlier
ECO database (commit 6d47018).

4. Run 13: ECO 1 sign-off
=========================

Run 13 rebuilt the ECO from the release database: the patch step took
about a minute, the ECO stage 9 seconds at 8 threads, and the finish with
the GDS and the kit fill about 9 minutes. The stage's log names what it
changed::

   eco patch: 203 cells added, 146 removed
   spare groups on the row plan: 30 in 7 runs of rows
   spare groups: 30, farthest register 190.4 um from a group (4222 registers)
   spare cells: 420 in 30 groups
   eco repair: 15 buffers added
   eco route: 556 nets to route again

The 203 patch cells are 32 revision tie cells, 160 cells of the copied
cones and 11 fanout buffers. Where a cone's cells fell on the history RAM
row between the filter and fit bands, the legalizer moved them to the
nearest rows, 61 cells by more than 20 um and one by 226 um. Run again
with the same inputs and 8 threads, the stage wrote the same database
(equal DEF).

The whole sign-off of the ECO configuration ended SIGNOFF FAIL with 29
checks passed, the routing tool row open and one failure: coverage, on an
exclusion for the tie-cell wrapper that matched no point. The exclusion
was removed (commit 2dbc556), and coverage alone then passed (99.5 % of
lines, 99.1 % of branches). The lines of the run, without notes::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   figures: ... cells_added=592 cells_removed=146 cells_resized=0 cells_moved=0 nets_rerouted=1039 ...

The frozen check held ports, pins, pin order, outline, placement and the
clock trees to the release DEF. Run 13 read the table as ``make
eco-frozen`` had renewed it from the new patch in the build folder; that
table was committed only at edf1eeb, after the first clean-checkout run
of release 1.1 had failed on the older one (``runs/release11.rst``). Its ``except`` list allows the 146 cells
that the patch removed and the 60 spare flops, which it counts as new
sinks of a clock tree although their clock pins are tied low. The fill
cells are removed and put back in the same places, so the check sees no
change in them and they are not listed. The sign-off counts 1,039 nets
with changed wiring, the stage 556 nets whose pins changed: the router
also moves wires of neighbouring nets. The record check compared the run
with the release figures (rows ``kcbf-eco1`` of ``runs/signoff.csv``, copied
from run 11 by ``make eco-record-baseline``) and found all within 2 %.

The gate simulation runs the patched bench, whose ring, resets, errors
and workload runs read ``REVISION`` after ``rst_n``, first after a core
reset, during it and in mid-traffic, and write it, on the synthesized and
the final netlists: all 24 passed, so the routed chip reads 1.1. The
equivalence tool proved the final ECO netlist equal to the patched RTL
(``make eco-equivalence``, EQUIVALENT). The sign-off's RTL comparison left
423 of 15,074 compare points to random cycles, as in run 11.

Every own check passed on the ECO layout (``make eco-checks``), and every
damaged input failed. The figures are compared with run 11 below (ns
unless named; slack is the sign-off's worst over both modes and the
three corners).

=====================================  =============  =============
Figure                                 Run 11 (1.0)   Run 13 (1.1)
=====================================  =============  =============
Setup slack                            +1.131         +1.131
Hold slack                             +0.079         +0.078
Cells placed                           45,207         45,699
Cell area (um2)                        652,435        659,097
Utilization, routed (%)                57.12          57.35
Wire length (um)                       2,516,348      2,539,762
Vias                                   329,272        332,362
Cells added, removed, moved            \-             592, 146, 0
Nets rerouted (sign-off count)         \-             1,039
Largest insertion delay, slow          2.228          2.236
Largest skew within a domain           0.101          0.105
Crossing skew bound                    0.155          0.158
Port skew                              0.059          0.054
Latency at the pins (bclk cycles)      7.43           7.43
Fill effect on setup, at most          -0.213         -0.215
Fill effect on hold, at most           +0.023         +0.028
Static IR drop (%)                     0.24           0.24
Power (mW)                             90.1           90.1
DRC markers, main and density rules    0              0
=====================================  =============  =============

The worst setup and hold paths are those of the release, outside the
patch. On the ECO paths the flow's timing gave +1.46 ns of setup at the
slow corner. The kit's extra DRC rules were not run on the ECO layout.

.. image:: eco1_routed.png
   :width: 360px
   :alt: Routed layout after ECO 1

The map below shows the row segments, the macros, the registers as dots,
the 30 spare groups in red and the revision cells in blue.

.. image:: eco1_spares.svg
   :width: 360px
   :alt: Spare-cell groups of ECO 1
