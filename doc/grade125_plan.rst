.. ===========================================================================
.. grade125_plan.rst  Plan of the 125 MHz grade
.. ===========================================================================

=====================================
Kangasala-CBF 125 MHz grade: the plan
=====================================

1. The grade
============

The 125 MHz grade is release 1.2 for a faster ring. Only the bunch clock
and the clocks derived from it change, as the table below gives.

==========  ================  ================  ================
Clock       Release 1.2       Grade             Setup uncertainty
==========  ================  ================  ================
bclk        10.0 ns           8.0 ns            0.24 ns
hclk        20.0 ns           16.0 ns           0.48 ns
qclk        40.0 ns           32.0 ns           0.96 ns
dac_clk     10.0 ns           8.0 ns            0.24 ns
rclk        100 ns            100 ns            3.00 ns
scan shift  40 ns             40 ns             1.20 ns
==========  ================  ================  ================

Everything else is release 1.2's: the function with ``CTRL.FB_TRIP``,
``REVISION`` reading 1.2 (the part marking tells the grades apart), two
lanes and 22,528 hclk cycles a transform, the ADC to DAC latency of 6.5
bclk cycles at RTL, the pads with their pin positions and the outline,
and the functional interface budgets at the pins (datasheet, 2.1, 4.1
and 4.6; the interface document, 1.3). The scan budget of the ADC pins
changes (3.1). The limits are the specification's level
``kcbf125``. The testbench is frozen before any RTL change for the grade,
so every change below keeps the cycle behaviour at the ports.

2. Starting point
=================

Run 15 took the release 1.2 RTL unchanged through synthesis and the
release flow at 8 ns, and a trial route of the same database was judged
by the sign-off command for slack and clocks. The table below gives the
worst slack of each path group at the slow corner (fast for hold) on the
sign-off's extraction of the trial route, in the functional mode.

=======================================  ========  ========  ==============================
Group                                    Setup     Hold      Cause
=======================================  ========  ========  ==============================
ADC pins into the sample registers       +0.396    -0.148    delay chain sized for 10 ns;
                                                   (shift)   shift hold at 0 ns from tester
DAC registers to the DAC pins            +0.410    +0.676    window split unevenly
History RAM read into filter products    +0.579    +0.155    0.6 ns of wire across the
                                                             macro row, then the product
Drive multiplier                         +0.690    +0.420    sine by amplitude
Filter adder tree                        +0.700    +0.135    three-input sums
SRAM access into the output registers    +0.768    +1.786    macro read time
Register inputs of the SRAMs             +4.897    +0.071    hold at the macro pins
bclk reset, recovery and removal         +3.107    +0.361    chain of ten repair buffers
=======================================  ========  ========  ==============================

The grade aims at +0.4 ns of setup (5 % of the period) on every group at
sign-off, +1.0 ns on each side of the ADC window, and no hold below
+0.05 ns. Only the converter pins miss that aim. The plan nevertheless
changes the filter read, which holds the longest path inside the core and
depends most on placement.

The plan was reviewed by working cases through it. The findings and
their fixes are in the design review (section 6), and the plan below
includes the fixes.

3. Changes by path group
========================

3.1 ADC sampling point
----------------------

The ADC data are valid from 5.0 to 10.0 ns after the rising bclk edge at
the pins, and the sample registers keep taking the edge that ends the
sample's cycle (datasheet, 4.1). The delay between the pad and the
register must put that edge inside the window at every corner, and must
also give hold in shift, where the tester drives the ADC pins.

Two limits close the window at 8 ns. The pad cell passes a falling input
in 1.32 ns and a rising one in 0.11 ns at the slow corner, so the longest
and the shortest delay of one input lie well over a nanosecond apart. In
shift the tester's budget has no hold after the bclk edge, so the
shortest delay must exceed the clock arrival at the sample registers
(2.7 ns at the slow corner). With four delay cells the trial route kept
+0.396 ns of setup and missed shift hold by 0.148 ns, which leaves
0.25 ns for both.

The grade therefore makes two changes.

* The shift budget of the ADC pins takes the ADC's own hold of 2.0 ns:
  the test program changes the ADC pins 2.0 to 10.0 ns after bclk, as the
  ADC does in operation. The grade's shift constraints set the minimum
  input delay of ``adc_data`` and ``adc_rev`` from
  ``constraints/kcbf_grade.tcl``, so the releases keep 0 ns, and the
  sign-off configuration of the grade lists the ADC pins with this
  budget. The grade's interface document gives the ADC pins this
  exception in its scan row, and the integration notes state it for the
  tester. A release 1.2 test program, which drives them at the bclk edge,
  would miss hold at the sample registers on the grade.
* Two ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1`` in each
  ADC input in place of four ``sg13g2_dlygate4sd3_1``. The flow's delay
  line step takes a list of cells for this. With the shift budget above
  the flow inserts no hold cells on the ADC inputs, and the chain is
  sized on the grade's routed layout.

Two cells gave the margins below at global route in run 15's second
trial. Moved by the global-route to sign-off step that run 15 measured on
the same bit (hold -0.098, -0.037 and -0.007 ns, setup +0.030, +0.012 and
+0.009 ns), they would leave 0.94 ns of hold at the slow corner, under
the 1.0 ns margin. The third, shorter cell adds about 0.20, 0.13 and
0.09 ns (slow, typical, fast), which gives the expected margins in the
last two rows.

=====================  ==========  ==========  ==========
ADC margin             Slow        Typical     Fast
=====================  ==========  ==========  ==========
Setup, two cells       +1.715      +1.843      +1.941
Hold, two cells        +1.036      +1.339      +1.524
Setup, expected        +1.55       +1.73       +1.86
Hold, expected         +1.13       +1.43       +1.60
=====================  ==========  ==========  ==========

With the shift budget, hold in shift equals the functional hold, since
the sample registers hang on the same bclk tree in both modes (on the
trial route the two differed by exactly the 2.0 ns of budget). The
sign-off asks only for a slack that is not negative, so the grade's own
checks hold every ADC input to 1.0 ns on each side at each corner.

3.2 DAC launch
--------------

The DAC registers launch on the rising bclk edge, and ``dac_clk`` is bclk
inverted and delayed, so the DAC samples 1.6 cycles after the launch at
the slow corner (8.8 ns of ``dac_clk`` delay after the falling bclk edge)
and 1.0 cycle after it at the fast corner (4.3 ns). The window needs 4.0 ns
of setup and 1.0 ns of hold, which leaves 3.0 ns of the 8 ns period for
the spread of the launch. The spread is the pad's rise and fall into
10 pF (4.53 and 3.73 ns at the slow corner in run 15), the 5 % derates on
the 2.5 ns clock branch (0.25 ns; the 14 registers sit within 1 ps of
each other) and the routes.

The split of the window is not yet a property of the design. Before the
tree the flow constraints give ``dac_clk`` its planned 9.7 ns at every
corner, so hold repair at placement sees the DAC pins fail by 1.6 ns at
the fast corner and puts delay cells into the DAC data paths in unequal
amounts. The split at the slow corner was +0.410 and +0.676 ns (setup and
hold) on the trial route, but +0.679 and +0.162 ns at global route in the
second trial of the same netlist. The grade therefore makes two changes.

* Until the tree is built, the flow constraints leave hold at the DAC
  pins unjudged, so that placement adds no delay to the DAC data. After
  the tree the propagated ``dac_clk`` times them at every corner.
* The ``dac_clk`` line in ``kcbf_clock_delay`` is chosen from propagated
  timing after the grade's tree. On the trial route one more
  ``sg13g2_dlygate4sd1_1`` (about 0.22, 0.14 and 0.09 ns at the slow,
  typical and fast corners at its slew and load) gives the margins below.

=============  ==========  ==========  ==========
DAC margin     Slow        Typical     Fast
=============  ==========  ==========  ==========
Setup          +0.62       +0.57       +0.50
Hold           +0.45       +0.87       +1.18
=============  ==========  ==========  ==========

The figures are the trial's slacks moved by the added delay with the
derates. The DAC registers keep their clock branch, and the flow places
them beside the east pads as now. A second placement with another seed
must keep the split within 0.1 ns.

3.3 Filter history read
-----------------------

The filter reads each bunch's history word ahead of its sample (datasheet,
4.4): the read address is the bunch count of the sample at edge 2 plus a
lead of 5, the macro's output is registered beside the macro, and taps 1
to 7 are multiplied and summed before x arrives. In run 15 the register
behind the macro stands at the macro row, and the path crosses the row to
the filter band in two or three buffered wires (0.6 ns) before the 16 by
12 bit product (about 5.5 ns).

Since bunches come in a fixed order, the word can be read one cycle
earlier. The grade reads with a lead of 6 and adds one register stage for
the 84 bits of taps 1 to 7, placed by the flow in the filter band. Every
later stage takes the new register in place of the macro's output
register, so the products, the sums, the write-back at edge 3 and the
tap mask keep their edges, and ``y`` is still registered at edge 4. The
cases at the counter's changes are these.

* First bunch after a marker that loads the counter (SEEK to CHECK, or a
  move to CHECK): up to six words in flight were read for the old count.
  In CHECK no history word is written and the DAC word is 0, and the fill
  count is 0 in the first aligned turn, so no tap reads a word from before
  the alignment (datasheet, 4.2 and 4.4).
* The marker that completes the check, and a single marker error in
  ALIGNED: the counter does not jump, so the words in flight are those of
  the bunches that follow.
* Core reset or ``rst_n``: the counter returns to SEEK and the read
  address to its reset value, and the first aligned turn again has fill
  0.
* The two ports of a history RAM never address one word in one cycle:
  at the edge where port A writes bunch b, port B reads bunch b + 5 (mod
  176), since the read address is loaded a cycle before the write.

The path from the macro's output register to the new register is a wire
and no logic, and the product starts in the filter band. The landing
register only takes the place of the macro's output register as the
launch, so the RAM operand of the products gains the 0.6 ns of wire,
about +1.2 ns at the slow corner. The products' other operands,
``coef_tap`` and ``tap_mask``, keep their paths: +1.03 ns on the trial
route, and +0.54 ns at the tree stage of the second trial. The group's
expected setup is therefore the least of the three, +0.5 to +1.0 ns on
the placements seen. The change costs 84 registers with scan.

3.4 Drive, adder trees and SRAM reads
-------------------------------------

The drive multiplier (+0.690 ns), the filter adder tree (+0.700 ns), the
drive's phase-step adder (+0.711 ns) and the SRAM reads into their output
registers (+0.768 ns) meet the aim with their release RTL, and the plan
leaves them. They lie inside the filter band between the history RAM
rows, which the release floorplan already gives them (datasheet, 11.2).

3.5 Clock tree
--------------

The tree keeps the release structure: trunk from the bclk pad to the
three clock gates in the filter band, fanout of 8, buffers at most 400 um
apart. On the trial route the bclk sinks arrive 2.56 ns after the pad at
the slow corner against the 3.5 ns limit, and the clock check passed. The
SRAM clock pins stay sinks of their port's tree with no offset. No useful
skew is planned, since every group meets its aim without it and the
hold at the SRAMs' register inputs (+0.071 ns at the fast corner) leaves
nothing to spend. Hold repair keeps its margin of 0.1 ns at the macro
pins.

3.6 bclk reset distribution
---------------------------

In run 15 the bclk reset leaves its synchronizer through the bypass mux
and a chain of ten repair buffers to its 1,959 register resets, 3.4 ns
from the synchronizer's output at the slow corner after the tree. The
2,114 recovery checks also count the 151 registers of the rclk reset and
the synchronizers' own inputs, which keep their nets.

The grade builds the bclk distribution by script after placement. The
reset pins are clustered by location into groups of at most eight (the
Liberty fanout limit), a buffer stands at each cluster's centre, and
further levels join the clusters up to the mux: 245, 31, 4 and 1
buffers. The tree's nets are ``dont_touch`` so that timing repair keeps
them, and the script prints its sink count, which must equal the
recovery checks that start at the synchronizer. The expected arrival is
1.5 to 2.0 ns after the synchronizer at the slow corner, which gives
recovery over +4.5 ns. Removal is set by the registers nearest the mux,
whose release passes the mux and the first buffers at the fast corner.
In the trial that left +0.361 ns at a qclk register of the register file,
and the tree's four levels keep the shortest branch about as long, so
removal stays near +0.3 ns.

3.7 FB_TRIP in the scan chains
------------------------------

From a fresh synthesis ``FB_TRIP`` is an ordinary register of the register
file. The flow's scan swap takes it like every other flop (run 15 placed
it as ``sg13g2_sdfrbpq_1``), and the chains are stitched by location. The
chains then hold 4,213 flops, or 4,297 with the 84 registers of the
filter read (3.3), cut into four chains within one flop of each other,
and scan sets and observes ``FB_TRIP``. The datasheet's note on the
untested flop (8.1) goes.

3.8 Spare-cell groups
---------------------

Release 1.1 added the 30 spare-cell groups as an ECO. The grade places
them in the flow after the clock tree and before global routing, in free
sites at the centres of the datasheet's table (11.4) and by its rule:
every input tied low, the flops' clock and reset tied low, ``dont_touch``,
outside the chains. A ``dont_touch`` flop stops the tree builder, so the
groups must not stand in the database while the tree is built. The flow
checks that every register of the core lies within 200 um of a group.

3.9 Pads, pins and outline
--------------------------

The pads, their order, the bond pads, the pins and the outline are
release 1.2's, so that a board built for release 1.2 takes the grade. The
grade's sign-off configuration gets a ``[frozen]`` table against the
release 1.2 DEF that keeps ports, pins, pin order and outline.

3.10 Constraints
----------------

The grade's constraints are the release SDC files with
``KCBF_GRADE=125``, which sets the periods and the setup uncertainty (3 %
of each period) in one place. Every exception of the functional and shift
modes is listed below with its value at both grades and its reason. No
multicycle path is set in either mode. The one false path within a clock
is the functional check at ``scan_out``, whose paths the shift mode times.

=========================================  =======  =======  =============================================
Exception                                  100 MHz  125 MHz  Reason
=========================================  =======  =======  =============================================
max delay, rclk to bclk                    10 ns    8 ns     ``CORE_RESET`` into the bclk reset
                                                             synchronizer, one period of bclk
max delay, rclk to qclk                    40 ns    32 ns    request fields, held by the handshake until
                                                             two qclk registers see the toggle, one qclk
                                                             period
max delay, qclk to rclk                    40 ns    32 ns    answer fields, held until two rclk registers
                                                             see the toggle, one qclk period (the faster)
no hold, rclk to bclk and qclk, qclk to    \-       \-       the same crossings, where hold has no meaning
rclk
max delay from ``trig_*`` and ``rst_n``    10 ns    8 ns     into two-register synchronizers, one bclk
(functional), from ``trig_*`` (shift)                        period; no hold, since the edge comes at any
                                                             time
max delay from ``rst_n`` (shift)           40 ns    40 ns    the bypass reset in test mode, held for whole
                                                             shift cycles
no setup to ``scan_out`` (functional)      \-       \-       nothing samples it outside shift
case analysis, ``test_mode``,              \-       \-       the board ties them low in operation; shift
``scan_en``, ``scan_in``                                     holds the first two high
=========================================  =======  =======  =============================================

The budgets at the pins are those of the interface document and do not
change: ADC 2.0 and 5.0 ns after bclk, DAC 4.0 ns setup and 1.0 ns hold
against ``dac_clk``, ring inputs 0 and 45 ns after rclk and outputs 0 and
50 ns before ``rclk_out``, and in shift the tester's 0 and 10 ns. The new
items of the grade's layout are the ADC pins' shift budget of 3.1 and,
before the tree, no hold judged at the DAC pins (3.2).

4. Transform schedule
=====================

Every schedule of the chip counts cycles, so the grade keeps each ratio.
The capture interval of 320 turns is 320 x 176 x 8 ns = 450.6 us. From
the start of a capture, the capture itself takes eight turns (11.3 us),
the transform's set-up 49 hclk cycles (0.8 us) and the transform 22,528
hclk cycles (360.4 us at 16 ns), so a capture's transform ends 78 us
before the next capture is due. The fit takes each set of two envelopes
in 4 + 16 x 2 = 36 qclk cycles, within the 88 qclk cycles between sets
(datasheet, 6.3), 1.15 us of 2.82 us at 32 ns.

5. Expected slack
=================

The table below gives the slack expected at sign-off after the changes,
at the slow corner for setup and the fast corner for hold.

=======================================  ==============  ==============
Group                                    Setup           Hold
=======================================  ==============  ==============
ADC window, functional                   about +1.5      about +1.1
ADC pins, shift hold                     \-              about +1.1
DAC window                               about +0.6      about +0.45
History RAM read into filter products    +0.5 to +1.0    +0.15
Drive multiplier                         +0.69           +0.42
Filter adder tree                        +0.70           +0.13
SRAM access, register inputs of SRAMs    +0.77           +0.07
bclk reset                               +4.5 or more    about +0.3
=======================================  ==============  ==============

Setup is then set by the filter products, the drive multiplier and the
adder tree at +0.5 to +0.7 ns, and hold by the SRAMs' register inputs.
The estimates rest on the trial route of the unchanged RTL and on
global-route estimates of the ADC trial; the grade's layout will measure
each.

6. Verification
===============

The frozen testbench runs at 8 ns in CI under the grade's sign-off
configuration, and at 10 ns and 8 ns on every release in ``make signoff``.
Each change above keeps the ports' cycle behaviour, so the bench needs no
change. The read-ahead is checked by the bench's marker, reset and filter
runs at both periods, and by the model's vectors.

7. As built
===========

The grade's layout (run 17) departs from sections 3.1, 3.2 and 3.6 where
its global-route reports gave a reason. The table below lists each
departure. The figures are from global routing at the slow corner unless
a corner is named. Run 17's record gives every trial.

=========================  ==============================================  ==============================================
Item                       Built                                           Reason
=========================  ==============================================  ==============================================
Grade sources              ``grade/kcbf125.patch``, applied to a copy      the release sources and netlists stay as they
                           after the two ECO patches                       were, and the releases rebuild from them
ADC line                   two ``dlygate4sd3`` and a third cell sized      with a fixed third cell the hold side moved by
                           for each pin on the tree (``dlygate4sd3`` on    up to 0.6 ns between placements, since repair
                           all 13 pins); pad, line and sample register     put inverter pairs into the line; a
                           in one row beside the pad, the line's nets      ``dlygate4sd1`` left 0.986 ns of hold
                           held from repair
DAC registers              beside their pads, with a buffer of their own   the wire from registers placed among the drive
                           for the scan chain and the nets to the pads     logic, and the chain's wire on the same net,
                           held from repair; all 14 as ``sdfrbpq_1``,      split two seeds by 0.18 ns; repair left the
                           held from repair but for the tree builder       registers at ``_1`` in one seed and ``_2`` in
                                                                           the other, 0.25 ns apart
DAC hold in the flow       left out of repair at every stage and timed     with two corners loaded the flow gives
                           by the sign-off's modes and the path reports    ``dac_clk`` the slow delays at the fast corner
                           one corner at a time                            and added hold cells that one corner at a time
                                                                           does not need
``dac_clk`` line           ``dlygate4sd3`` and ``dlygate4sd1`` set after   with the registers at the pads the release line
                           the tree (``DAC_LINE_CELLS``); the RTL keeps    left 1.10 ns of setup and 0.055 ns of hold; a
                           release 1.2's two ``dlygate4sd3``               third cell, as planned, moved the edge the wrong
                                                                           way (hold -0.119 ns)
bclk reset tree            first level clustered within each band          clustered across the macro rows it overflowed
                           between macro rows: 250, 32, 4 and 1 buffers    the middle channels by 21 tracks
Repair                     setup margin of 0.4 ns                          the drive multiplier kept 0.215 ns without it
=========================  ==============================================  ==============================================

Sized on the tree, the ``dac_clk`` line's two cells gave the DAC window
below at the slow corner on one placement. The pair is fixed in the
settings, since a choice made again at each placement took
``dlygate4sd2`` twice on the second seed and split the seeds by 0.15 ns.

=====================  =====================  ==========  ==========
First cell             Second cell            Setup (ns)  Hold (ns)
=====================  =====================  ==========  ==========
``dlygate4sd1``        ``dlygate4sd1``        +0.275      +0.880
``dlygate4sd2``        ``dlygate4sd2``        +0.425      +0.715
``dlygate4sd3``        ``dlygate4sd1``        +0.625      +0.494
``dlygate4sd1``        ``dlygate4sd3``        +0.629      +0.489
``dlygate4sd3``        ``dlygate4sd3``        +0.980      +0.102
=====================  =====================  ==========  ==========

The grade's layout is sensitive to its netlist at global placement. A
``dlygate4sd3`` in place of the ``dlygate4sd2`` at the floorplan moved
the register file into the filter band, and global routing then
overflowed by 1,159 tracks in the middle channels of rows 3 and 5.
Regions that hold each unit's cells to its band are refused by the
placer, which closes every region to other cells. The line's third cell
is therefore placed as a ``dlygate4sd2`` and sized on the tree, which
leaves global placement unchanged.
