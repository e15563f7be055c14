.. ===========================================================================
.. eco2.rst  Run 14, ECO 2 on the release 1.1 database
.. ===========================================================================

============================================
Run 14: ECO 2 on the release 1.1 database
============================================

ECO 2 adds the feedback trip, ``CTRL.FB_TRIP`` (bit 4), and makes
``REVISION`` read 1.2, as a metal-only change of the routed ECO 1
database (run 13, the ECO layout of commit 003e506), which ``make``
rebuilds byte for byte. Its RTL, testbench and model changes are
``eco/eco2.patch``, applied by ``make eco-source ECO=eco2`` on top of
``eco/eco1.patch`` to a copy of the frozen sources. The patched RTL is
synthesized with the release script, for the equivalence checks. The
change itself is built from the ECO 1 spare cells and the revision tie
cells, with no cell added, moved or removed.

1. Method
=========

The change is written in spare-cell kinds in ``eco/eco2.spares``: a mux2
that loads ``FB_TRIP`` into a spare flop, a nand2 and an and2 that clear
``FB_ON``, and an xor2, an and2 and a mux2 that put ``FB_TRIP`` on bit 4
of the answer to a read of 0x002. The inputs that the gates take from the
database are named by what they carry: ``req_wdata[4]`` and
``stat_marker_err`` (any buffered copy), the request and write-request
terms and the address decode of 0x002 (as expressions of the register
file's registers), and the CTRL write enable, which
``scripts/eco_spares.py`` solves from the new netlist's input of
``cfg_fb_trip``. The script simulates the routed netlist and the patched
netlist bit-parallel, with the address, the register file's state and
handshake registers, the write flag and the new register run through all
their values (2^18 patterns), lists the database nets that fit each
input, and proves them with Z3 in order of distance, nearest first. It
then proves each patched register input, ``cfg_fb_on``, ``ack_rdata[4]``
and the new register, equal to the resynthesized netlist's. Simulation
found two changed register inputs besides the new register; the tie moves
of bits 0 and 1 make ``ack_rdata[0]`` and ``[1]`` match without a gate.
Each gate takes the nearest free spare of its kind to the pins it joins,
and the spare flop joins the nearest qclk leaf net and reset net of the
register file with room under the fanout limit of 8.

::

   unknown write: 1 nets fit (the CTRL write enable)
   unknown wdata: net net6650, 4 loads, 11 of 12 nearest fitting nets proved
   unknown ctrl: net _30767_, 6 loads, 1 of 1 nearest fitting nets proved
   proof u_core.u_regs.cfg_fb_on$_DFFE_PN0P_/D: equal
   proof u_core.u_regs.ack_rdata[4]$_DFFE_PN0P_/D: equal
   proof u_core.u_regs.cfg_fb_trip$_DFF_PN0_/D: equal
   register u_core.u_regs.cfg_fb_trip: CLK joins clknet_leaf_32__00633_ (6 loads, 17.3 um from its centre)
   register u_core.u_regs.cfg_fb_trip: RESET_B joins net11942 (5 loads, 26.8 um from its centre)

The ECO stage runs in three sessions of the router. ``flow/eco2.tcl`` reads the
ECO 1 database with the ECO 1 sign-off's parasitics, moves the 30 pins of
the patch between nets, checks that every cell keeps its master, place and
orientation, and writes the patched DEF. ``flow/eco2_route.tcl`` reads
that DEF without its metal fill, turns every net that the patch left alone
into a special net with its shapes as special wiring, and routes the
changed nets (global route, then detailed route). ``scripts/eco_splice.py``
puts the routed nets' DEF entries into the patched DEF and drops the fill
squares within 0.43 um of a new wire. ``flow/eco2_timing.tcl`` reads the
spliced DEF into the database, checks antennas and times it on its own
extraction. The flow's finish stage, the GDS merge and the kit fill follow
as for ECO 1.

2. Spare cells used
===================

The table gives each function of the patch with its spare cell, the cell's
place and its distance from the centre of the pins that it joins (for the
register, from the farthest of the cells it serves and its clock leaf).

==========================  ====================================  =====  ==================  ============
Function                    Cell                                  Group  Place, um           Distance, um
==========================  ====================================  =====  ==================  ============
``FB_TRIP`` register        ``spare_g26_flop0``                   g26    1453.0, 1784.2      89.5
load multiplexer            ``spare_g17_mux2``                    g17    1452.0, 1304.1      282.8
trip clear                  ``spare_g17_nand2``                   g17    1453.0, 1300.3      82.3
``FB_ON`` next state        ``spare_g17_and2``                    g17    1449.6, 1304.1      68.3
read request                ``spare_g26_xor2``                    g26    1452.5, 1806.8      66.4
CTRL read                   ``spare_g26_and2``                    g26    1463.5, 1803.1      128.4
answer bit 4                ``spare_g26_mux2``                    g26    1462.1, 1806.8      20.1
``REVISION`` bit 0 to 0     ``u_revision.g_bit[0].u_low``         \-     1244.2, 1341.9      on its net
``REVISION`` bit 1 to 1     ``u_revision.g_bit[1].u_high``        \-     1315.2, 1266.3      on its net
==========================  ====================================  =====  ==================  ============

``cfg_fb_on`` stands in the filter band and the CTRL decode and the
answer register in the fit band, so the load multiplexer, whose output
runs to both, is 282.8 um from the centre of its pins. Its net crosses the
history RAM row round the RAMs' west end (``runs/eco2_nets.svg``). At
0.164 pF it drives in 1.0 ns at the slow corner, on a 40 ns qclk path.

3. Trials
=========

The first pin moves stopped on the spares' ``dont_touch`` flags, which
also bar connections to the cells and their tie nets (ODB-0369,
ODB-0372); the stage lifts them for each move. The first routing in the
scratch design stopped with no access point for four formerly open pins
(DRT-0073): the metal fill, and other nets' wires over the pins. With the
fill taken out of the scratch DEF two remained, the tie-low output of bit
0 and the spare flop's Q, under Metal2 and Metal3 wires of other nets. The
nets with Metal1 or Metal2 shapes within 0.3 um of a formerly open pin are
now routed again too (six nets, with 0.6 um it was fourteen). Writing the
scratch design with the held nets still special stopped on ODB-0465, so
their special wiring is removed first.

The first sign-off of the layout failed the design check, since the bench
had a thirteenth run, ``trip``, and the sign-off allows twelve. It was
stopped; the trip test now runs after the markers test in one entry
(``+test=markers,trip``), and run 14 is the whole sign-off that followed.

4. Run 14
=========

Run 14 ran ``make eco-signoff ECO=eco2`` on the working tree ahead of
commit 5626a4b, which holds its fixes. The release run of that commit
rebuilt its routed DEF byte for byte (``runs/release12.rst``). The patch step took
66 seconds, the three layout sessions about 15 seconds at 8 threads, and
the finish with the GDS and the kit fill 9 minutes. The stage logs::

   eco patch: 30 pins moved, 24 nets touched
   eco patch: 254286 cells, each as in ECO 1
   eco patch: 9 pins were open before
   eco route: 6 nets near formerly open pins routed again: _01201_ _22453_ _31097_ _31613_ eco1_keep28 net11632
   eco route: 45862 nets held as special wiring (703041 shapes), 30 to route
   [INFO GRT-9038] Overflow of the first routes: 100 tracks on 100 gcell edges, 98 edges short of tracks.
   [INFO GRT-0018] Total wirelength: 7682 um
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6587 um.
   splice: 30 nets routed again, 1112 fill squares dropped, 1027356 kept
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 1.420
   worst slack min 0.118

The global route's first pass overflowed where the held wiring fills the
gcells; its extra iterations left none. The detailed route put 3,167 um on
Metal4, 2,979 on Metal5, 275 on Metal2 and 165 on Metal3, with 538 vias.
The DEF of ECO 2 differs from that of ECO 1 in those 30 nets' entries, in
the fill squares taken out and in nothing else.

The whole sign-off of ``signoff/kcbf_eco2.toml`` ended SIGNOFF FAIL, with
29 checks passed. The lines of the run, without notes::

   PASS  frozen       11 of 11 items passed, 169 s
   PASS  bench        16 of 16 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  electrical   19 of 19 items passed, 483 s
   PASS  slack        39 of 39 items passed, 488 s
   PASS  clocks       13 of 13 items passed, 546 s
   FAIL  routing      5 of 6 items passed, 574 s
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   PASS  gatesim      24 of 24 items passed, 831 s
   PASS  lvs          26 of 26 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  rtl          7 of 7 items passed, 1355 s
   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 5672, recorded as 5668 (within 0.02)
   figures: ... cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=31 ...

The routing item is the command's fault already listed for releases 1.0
and 1.1; its row for this configuration was added to ``signoff/pending``
after the run. The record check compared the run with the figures of
release 1.1 (rows ``kcbf-eco2`` of ``runs/signoff.csv``, which ``make
eco-record-baseline ECO=eco2`` takes from the ECO 1 report): every figure
was within 2 % but the count of excepted endpoints, which the new
register raises by four, since its input from ``req_wdata[4]`` lies under
the rclk-to-qclk exceptions. That figure was renewed with ``signoff run
--only exceptions --record``; the slack figures stay those of release
1.1.

The frozen check held ports, pins, pin order, outline, base layers (every
cell in its place, the fill cells too), the clock tree and the layers
TopMetal1, TopVia1, TopMetal2 and TopVia2 to the ECO 1 DEF, with only
``spare_g26_flop0`` excepted, as the new sink of a qclk leaf. The
sign-off's cell figures count a cell only while one of its pins is
connected, so the two tie cells that took over bits 0 and 1 read as added
and the two that gave them up as removed; the base-layer item shows every
cell in its place. It counts 31 rerouted nets, against 30 in the DEF.

The equivalence tool proved the final ECO 2 netlist equal to the ECO 2
RTL (EQUIVALENT, exit 0). The gate simulation ran the patched bench,
whose markers run now ends with the trip test, on the synthesized and
the final netlist. ``make eco-bench-damaged ECO=eco2`` failed every named
run on each damage, as it must::

   eco1 markers,trip: failed, as it must: ... [trip]  after rst_n: register 004 reads 00000101, expected 00000102
   trip markers,trip: failed, as it must: ... [trip]  DAC 051e for the sample launched at cycle 118548 (bunch 65), expected 01b7
   minor1 markers,trip: failed, as it must: ... [trip]  after rst_n: register 004 reads 00000101, expected 00000102

Every own check passed on the ECO 2 layout and failed on its damaged
input: clock tree, latency, signal layers, TopMetal2 spacing, utilization,
fill timing, scan flush and the four-state check. ``make eco-views
ECO=eco2`` built and read back the views of the ECO 2 layout.

5. Against release 1.1
======================

The table compares run 14 with run 13, both from the sign-off command
but the insertion delay and skew (``make check-clock-tree``).

=================================  ====================  ====================
Figure                             Release 1.1, run 13   Release 1.2, run 14
=================================  ====================  ====================
Setup, worst                       +1.131 ns             +1.131 ns
Hold, worst                        +0.078 ns             +0.070 ns
Cells placed                       45,699                45,699
Cells added, removed (sign-off)    592, 146              2, 2 (tie cells)
Cells moved, resized               0, 0                  0, 0
Nets rerouted (sign-off)           1,039                 31
Wire length                        2,539,762 um          2,543,293 um
qclk sinks                         1,568                 1,569
qclk arrival, slow, min to max     2.078 to 2.179 ns     2.108 to 2.209 ns
Insertion delay, worst             2.236 ns              2.235 ns
Skew within a domain, worst        0.105 ns              0.105 ns
Power                              90.06 mW              90.07 mW
ECO stage, wall                    9 s                   about 15 s
=================================  ====================  ====================

The worst hold is now in shift at the fast corner, from ``scan_in[0]`` to
the first flop of chain 0 (``u_rclk_reset_sync.stage2``), 8 ps less than
on release 1.1, where the worst was 0.078 ns in both modes. The rclk and
qclk trees arrive 5 to 30 ps later at every sink on run 14's extraction,
the skew unchanged. The ECO's paths themselves keep +2.61 ns of setup at
the slow corner (into ``ack_rdata[4]``) and +0.39 ns of hold at the fast
corner (into ``cfg_fb_on``) in the stage's own timing.

6. Extra DRC
============

``make signoff-extra-drc-eco1`` ran the kit's extra rules on the release
1.1 layout (run 13's DEF), from 22:32 to 23:40 UTC, and ``make
signoff-extra-drc-eco2`` on the ECO 2 layout of run 14, from 23:10 to
00:25 UTC, the two side by side for half an hour. Each ran 863 rules with
the main and density rules and counted no marker::

   PASS  drc          3 of 3 items passed, 4123 s      (release 1.1)
   PASS  drc          3 of 3 items passed, 4515 s      (release 1.2)
         note: not counted: 921 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

As on release 1.0, the command left out 921 markers of the ``Pad.fR``
rules inside the kit's cells, where a bond pad meets its pad cell, on
both layouts. No marker needed a fix or a row in ``signoff/pending``.

7. Not checked
==============

The routing of the changed nets was judged by the sign-off's DRC, LVS and
antenna checks and the router's own; the held nets' shapes were passed to
the router as special wiring, whose ends it may read differently from the
regular wiring, so a spacing fault at a held wire's end would show only
in the DRC deck. The scan patterns are not generated in this project, so
the unknown captures of ``FB_TRIP`` (datasheet, 8.1) are not seen in a
pattern set.
