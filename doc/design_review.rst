.. ===========================================================================
.. design_review.rst  Review findings and their coverage
.. ===========================================================================

=====================================
Kangasala-CBF design review findings
=====================================

1. Serious findings of the plan review
======================================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table below keeps each serious
finding with its failing case, severity, the fix taken and the bench run
or layout run that covers it. Bench runs are named by their ``+test``
argument.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
R1     A table write meets the front end's read of the  high      Write on port A in the cycle after port B read   ``shared``, RAM wrapper
       same word once in 176 writes, and the macro                that word, wrapper assertion on equal            assertion in every run
       has no conflict handling.                                  addresses.
R2     After reset the high taps read history never     high      DAC held at 0 and no history or capture until    ``resets``, four-state check
       written, giving full-scale kicks for about                 the counter is aligned, fill count masks taps.   (``make xcheck``)
       1,400 cycles.
R3     A marker that reloads the counter breaks the     high      Free-running counter, marker only compared,      ``markers``
       176-cycle spacing of history reads and                     moved after two consistent turns or on
       write-backs.                                               command, mute and fill restarted.
R4     Raw samples in the history put the offset on     high      x = sat12(adc - offset) once, feeding tap 0,     ``rails``
       taps 1 to 7, and storing x - offset in 12 bits             history and capture.
       wraps.
R5     P grows without bound on a silent mode, so the   high      P clamped, update skipped below a threshold, P   ``silent_then_growing``
       ratio is garbage when the beam returns.                    reloaded on reset and slot reassignment.
R6     Without the tune in the kernel, mode 10 at ν =   high      Each lane steps its twiddle by (μ + ν)/176 and   ``tune_leak``
       0.2 leaks 26 % into mode 11.                               restarts at bunch 0 of every turn.
R7     Wrong lane-count rules for three and five lanes  high      Corrected formula and intervals, L * T <= 88     ``workload``
       left under 20 % of the interval free.                      qclk cycles, assertion in the fit.
R8     DAC setup margin about 0.3 ns at the slow        high      ``dac_clk`` delayed by about 1.5 ns, DAC         sign-off timing of the DAC ports
       corner.                                                    registers and driver on one branch.
R9     The latency figure counted RTL edges while the   medium    DAC register at edge 6, the pins' delay added    ``workload`` figure, latency
       pins add about one cycle.                                  by the latency script.                           ``make check-latency``
R10    The chained ring had no clock output for the     high      ``rclk_out`` forwarded on its own pad, outputs   ``ring``, sign-off timing of
       next chip.                                                 timed against it.                                the ring ports
R11    Fit RAMs on gated qclk cannot answer ring reads  medium    Fit RAMs on the free-running qclk, engine has    ``shared``
       between captures.                                          priority.
R12    Insertion delay about 4.0 ns with the gates at   medium    bclk pad in the middle of the west edge, a       ``make check-clock-tree`` on
       the west end.                                              trunk to the gates at the core centre.           every layout
=====  ===============================================  ========  ===============================================  ================================

2. Findings of the second review
================================

A second reading of the plan found the cases below. Each held for the
plan. The fix is in the specification, the reference model and the RTL.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
S1     The image of the real samples at the mirrored    high      zf(t) = z(t) - e^(-j2πν) z(t-1) before the RLS,  ``image``
       frequency passes at 76 % and pulls the fitted              which cancels the image and keeps the ratio.
       ratio of mode 0 at ν = 0.2 to magnitude 0.40.
S2     After a time-out the toggle handshake can pair   high      BUSY until the acknowledge matches the request,  ``ring``
       a late acknowledge with the next access, so                late reply discarded, toggles cleared by a
       every later reply is one access late.                      core reset.
S3     A slot reassigned to a silent mode keeps         high      λ reloaded with P at the capture where the new   ``silent_then_growing``
       publishing the old mode's ratio, and after                 mode takes effect, a valid bit per slot.
       power-up random RAM contents.
S4     The first marker after reset ends the DAC hold   high      The first marker loads the counter, the hold     ``markers``, ``resets``
       before the counter is aligned, so for a turn               ends only on a marker at the expected count.
       each bunch uses another bunch's offset.
S5     A capture running when the marker shifts is      medium    Any marker error or counter move aborts the      ``markers``, ``errors``
       still transformed, and the wrong ratio stays in            capture, which is counted and never
       the fit state.                                             transformed.
S6     The effect of a bunch's enable bit was not       medium    Two bits: ``FB_EN`` removes the filter term,     ``excite``, ``rails``
       defined, so drive, model and operator could                ``EXC_EN`` the excitations, the sample is
       disagree.                                                  still measured, applied in ``kcbf_drive``.
=====  ===============================================  ========  ===============================================  ================================

3. Findings of the layout runs
==============================

The sign-off of the routed layout and the bench found the cases below.
Their fixes change the plan, and the specification, the bench and the
layout scripts follow them.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
L1     ADC registers on the falling edge sample 0.6 ns  high      The ADC registers take the rising edge that      sign-off timing of the ADC
       after the data become valid at the fast                    ends the word's cycle, behind six delay cells    ports, ``make pads``
       corner (setup +0.118 ns in sign-off), and the              on each ADC pin, which track the tree over the
       3.5 ns insertion target keeps their branch                 corners. Latency at the pins is unchanged.
       from moving later.
L2     Scan chains of 1,056 to 1,140 flops, because a   low       The ring registers shift first, inside the       ``make check-placement``,
       chain that would end on a ring register took               first chain, and the four chains are cut to      ``make scan-flush``
       the rest of them, so shift time followed the               equal length.
       longest.
L3     The core reset's stated minimum of 8 rclk        medium    The minimum is 13 rclk cycles, the shortest the  ``resets``
       cycles cannot occur, since the ring clears the             ring can make, and the bench tests exactly 13
       bit with the next frame, 13 cycles later at the            alone, with ``rst_n``, from a random start and
       earliest, so the stated length was never                   on every cycle of a handshake.
       tested.
=====  ===============================================  ========  ===============================================  ================================

4. Findings of the ECO review
=============================

ECO 1 as built and the plan of ECO 2 were reviewed against the
requirements, the datasheet and the interface document before the ECO 2
stage was written, by working the cases below through them: a marker
error in the cycle of a ``CTRL`` write, the trip across the bclk to qclk
crossing, a core reset during a trip, spare reach and wire length at the
slow corner, hold at the new qclk sink at the fast corner, and the
unscanned flop in scan. The review found no fault in the function of
either release; the bound of the datasheet (4.7) recomputed from the RTL
held. The faults below are in the plans, the targets and the documents.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
E1     The sign-off counts a cell only while one of     medium    The ECO 2 targets count placed cells (0          sign-off frozen check of the
       its pins is connected, so the ECO 2 tie moves              added, removed, moved, resized by the            ECO 2 layout (run 14)
       read as 2 cells added and 2 removed on a                   base-layer check), and the record gives the
       correct layout, and ECO 1's 592 added cells                sign-off's count beside it; the ECO 1 figure
       were 638 placed (46 without a connection).                 is explained in the ECO plans and README.
E2     A ``CTRL`` read answered at the qclk edge that   low       Note 3 and a new outcome row say that read       ``markers,trip``: ``CTRL`` read
       clears ``FB_ON`` returns ``FB_ON`` = 1, against            returns the old ``FB_ON``.                       and written at the trip edge
       "reads 0" in the interface document.                                                                        and one edge later
E3     A ``MARKER_ERR`` clear answered at qclk edge Q0  low       The outcome row states the rule in bclk edges.   ``markers,trip``: the clear
       wipes an error set at Q0 and releases the                                                                   answered at Q0 with the error
       trip; "the new error wins" held only from                                                                   at Q0 and at Q0 + 1
       Q0 + 1.
E4     The turn start was not defined, and the          low       Datasheet 4.5 describes the configuration copy   ``markers,trip`` (the bound
       datasheet cited a configuration copy that 4.5              at edge -4 of the bunch-0 sample, and the        check rests on the copy edge)
       did not describe, so a write answered at edges             outcome row uses it as the turn start.
       -4 to 0 of a bunch-0 sample met the wrong row.
E5     The plan put the register file in one band,      low       The plan is corrected; the net runs about 480    ECO 2 electrical and slack
       but ``cfg_fb_on`` stands in the filter band and            um and needs no buffer on its 40 ns path.        checks (run 14)
       the CTRL decode in the fit band, so one patch
       net crosses the history RAM row.
E6     Datasheet 8.1 named only ``FB_ON``'s capture     low       8.1 names both captures as unknown to a          none, the patterns are not
       as seeing the trip logic; ``ack_rdata[4]``                 pattern and the parts that scan does test.       generated in this project
       captures ``FB_TRIP`` too, and part of the logic
       called untested is testable.
E7     The ECO 1 plan said simulation found the 16      low       The plan names the tie-cell reach rule.          not needed, the equivalence
       changed answer bits, but it separates only 2                                                                proof of the ECO 1 netlist
       of them and ``ack_status[2]``.
=====  ===============================================  ========  ===============================================  ================================

5. Other findings adopted
=========================

The findings below were adopted without a dedicated run.

* The east edge drives fifteen 30 mA outputs into 10 pF at 100 MHz, so it
  carries a second I/O supply pair.
* Channels between macros carry soft placement blockages and the macros
  40 um halos, since narrow channels failed global routing on a similar
  block.
* A trigger during a capture is ignored and counted, and a capture due
  while its RAM is held is skipped and counted as an overrun.
* The phase counter is cleared synchronously by ``test_mode``, so it stays
  in a scan chain.

The question of ring bandwidth for reading all three chips' ratios every
interval was not adopted. No read rate is required, and the results are
double-buffered with a sequence number, so software reads at its own pace.

6. Findings of the grade plan review
====================================

The plan of the 125 MHz grade was reviewed against the requirements, the
datasheet and the interface document by a reviewer with no part in it,
who worked these cases through it with the reports of run 15 and its
trials: the path groups with each fix recomputed, the filter read-ahead
at a counter load, a single and a repeated marker error, a core reset and
the first aligned turn, the ADC and DAC windows at the three corners,
hold between the trees at the fast corner, scan shift with the new
registers, the reset's recovery and removal, the core reset at 8 ns, and
the transform and fit schedules. The read-ahead, hold between the trees,
scan, the core reset and the schedules held. The findings below are in
the plan's figures and in two of its fixes, and the plan now carries
each fix.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
G1     Two ADC delay cells leave 1.036 ns of hold at    high      Two ``dlygate4sd3`` and one ``dlygate4sd1``,     the grade's own check of 1.0 ns
       the slow corner at global route, and the step              about 1.13 ns of hold and 1.55 ns of setup at    on each side of every ADC input
       to sign-off measured on the same bit (-0.098               the slow corner; the delay line step takes a     at three corners, on its layout
       ns) leaves 0.94 ns, under the 1.0 ns margin.               list of cells.
G2     The DAC split comes from hold cells that         high      Before the tree no hold is judged at the DAC     sign-off output setup and hold
       placement adds against the ideal 9.7 ns                    pins; the ``dac_clk`` line is chosen from        of ``dac_data`` at three
       ``dac_clk`` latency, so it differs between                 propagated timing after the grade's tree.        corners, and a second placement
       placements (+0.410/+0.676 ns on the trial                                                                   seed within 0.1 ns
       route, +0.679/+0.162 ns on the second trial),
       and the planned cell would leave -0.07 ns of
       hold on the second.
G3     The added ``dlygate4sd1`` is about 0.22, 0.14    medium    Liberty delays at its slew and load, and the     as G2
       and 0.09 ns, not 0.13 and 0.06, and the 0.26 ns            DAC table and section 5 corrected; the 0.25
       spread credited to the registers' clocks is                ns is named as derate.
       the 5 % derate.
G4     The +1.1 ns expected of the filter products      medium    The group's expectation is the least over its    path reports of the grade's
       leaves out their ``coef_tap`` and ``tap_mask``             three operands, +0.5 to +1.0 ns.                 routed layout by startpoint
       operands (+1.03 ns on the trial route, +0.54                                                                class
       ns at the tree stage of the second trial).
G5     ``dont_touch`` spare flops placed before the     medium    The groups are placed after the tree and         ``make grade-cts`` and the
       tree stop the tree builder.                                before global routing.                           flow's 200 um spare check
G6     Port B of a history RAM reads bunch b + 5 at     low       Stated as b + 5.                                 the bench's marker and filter
       the edge where port A writes b, not b + 6.                                                                  runs with the wrapper assertion
G7     The bclk reset tree has 1,959 sinks, not         low       Count corrected; the rclk reset keeps its        the tree script's printed sink
       2,114; the rest are the rclk reset and the                 nets.                                            count against the recovery
       synchronizers' inputs.                                                                                      checks
G8     The transform ends 78 us before the next         low       Stated as 78 us.                                 ``bench_transform_cycles`` and
       capture is due, not 89 us: the capture's own                                                                the sustained run without
       eight turns were left out.                                                                                  ``OVERRUNS``
G9     The ADC pins' scan budget of 2.0 ns contradicts  low       The grade's interface document gives the ADC     sign-off hold in shift on the
       "interface budgets unchanged"; a release 1.2               pins this exception in its scan row, and the     ADC inputs with the new budget
       test program would miss hold on the grade.                 plan says so.
=====  ===============================================  ========  ===============================================  ================================

7. Findings of the derivative plan review
=========================================

The plan of the compact derivative (datasheet, section 14) was reviewed
against the requirements and the datasheet by a reviewer with no part in
it, who worked these cases through it with the kit's macro and pad
dimensions: the outline, pad rows and pad counts, the macro places and
the column's heights, the openings beside the west column, the moved
supply pads and the I/O supply per DAC output, the clock trunk and the
insertion budget, the converter windows, scan balance, the spare groups'
reach and the hold repair in both modes. The outline, the pad counts, the
macro places, the openings, the power grid, the insertion budget, scan
and the hold plan held. The plan now carries each fix below.

=====  ===============================================  ========  ===============================================  ================================
No.    Failing case                                     Severity  Fix                                              Covered by
=====  ===============================================  ========  ===============================================  ================================
C1     The starting utilization is 69.9 %, the          high      None in the layout: the die is the limit's, and  ``signoff/pending`` row
       requirements' is 56 %. At 56 % the cells and               the plan (14.2) and ``signoff/pending`` state    ``kcbfc:goals:die_area_um2``;
       macros need a die of at least 2,417 um,                    the difference with the requirements, which      the placement check holds the
       over the derivative's limit of 2,240 um, so                the customer must settle.                        plan's 68 to 72 % (CI)
       the two cannot both hold.
C2     Nine ADC pads and five DAC data pads face a      high      The plan states which lines and registers        the sign-off's slack of every
       macro or the 30 um passage beside the fit                  stand in the nearest free row, and the window    converter pin at three corners
       RAMs, so their lines and registers cannot                  at global route with those places (2.10 and      (run 23); the ADC margin pin by
       stand in one row by the pad, and the ADC and               2.17 ns at the ADC, 1.54 and 1.09 ns at the      pin on the trial's extraction,
       DAC windows of the plan assumed they did.                  DAC); insetting the edge pairs by 45 um is       +1.657 ns at least (run 23)
                                                                  left to the closure, should a pin's margin
                                                                  fall short.
C3     The trunk is given "the release's 450 um         low       Stated as the flow's 450 um limit, two buffers   ``clock trunk site`` lines of
       spacing", which 12.2 does not give (three                  about 410 um apart, and the gates on the core's  the floorplan log; the clock
       buffers about 310 um apart), and the gates                 vertical centre line 20 um into the filter       tree check on the trial route
       are 416 um north of the core centre.                       band.                                            (run 23, 2.224 ns at most)
C4     The east side of the ring has one pad of each    low       Feeds stated by rail, with the far end about     the sign-off's static IR drop
       rail, VSS at the north-east and VDD at the                 1,530 um from that rail's east pad and 680 um    on each rail (run 23)
       south-east, not both at both corners.                      from its pad on the adjoining edge.
C5     The bound of 11.4 taken segment by segment       low       The reach is stated with the neighbouring        the flow's measurement of every
       gives 211 um beside the offset and history                 runs' groups (178.4 um), and every register is   register at the spare step and
       RAMs, over 200 um, and the plan dropped the                measured after the groups are placed; the flow   ``check_spares.py`` on the
       measurement of every register.                             stops on one over 200 um.                        trial route (run 23, 172.7 um)
C6     The height table sums to 1,527.23 um, not        low       Table given to two decimals from the macro       the placement check's macro
       1,527.12, from rounded rows.                               places. The halo figure (90 um) counts the six   places and halos (CI)
                                                                  pin edges in the column's height, which the
                                                                  plan now names.
C7     The density of 57.5 % counts the two             low       Density stated over the placeable rows too       ``scripts/band_density.py`` on
       soft-blocked channels, and the north pads                  (61.5 %), and the north pads' path through the   the global route of each trial
       but ``rclk`` face the north history RAMs,                  north channel and beside the RAMs' outer ends    (run 22)
       not an open edge.                                          stated.
=====  ===============================================  ========  ===============================================  ================================
