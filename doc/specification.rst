.. ===========================================================================
.. specification.rst  Kangasala-CBF datasheet and design specification
.. ===========================================================================

===============================================
Kangasala-CBF bunch-by-bunch feedback datasheet
===============================================

1. Description
==============

Kangasala-CBF is a bunch-by-bunch feedback and growth-rate mapping chip for
a ring of 176 buckets at 100 MHz RF, so a turn lasts 1.76 us. One chip
serves one transverse plane. In every cycle of the bunch clock ``bclk`` it
takes one 12-bit ADC sample of one bunch, filters it along turns with an
8-tap FIR, adds two excitations and drives a 14-bit DAC word to the kicker.
Every capture interval it captures eight consecutive turns, projects them
onto 32 selected coupled-bunch modes and fits each mode's one-step ratio by
recursive least squares (RLS). Software reads the ratios, and takes the
growth rate and tune shift from them, over a register ring that chains the
chips of the three planes.

The chip is built flat in IHP SG13G2 as one sign-off level named ``kcbf``.
The top module ``kcbf_chip`` holds the pad ring and one instance ``u_core``
of ``kcbf_core``. It has about 32,000 standard cells and eight SRAM macros.
The port list, the register map and the ring frame are given in the
Kangasala-CBF interface document. All behaviour that software and the
neighbouring chips can see is defined there and in this document.

1.1 Main figures
----------------

The figures below are the design targets. Measured values are in the
README, each with the run that gave it.

=================================  ==============================  ==========
Figure                             Condition                       Target
=================================  ==============================  ==========
Bunch clock                        slow corner, 1.08 V, 125 C      100 MHz
ADC pins to DAC pins               slow corner                     <= 10 bclk
Transform of one capture           ``NUM_LANES`` = 2               22,528 hclk
Capture interval                   ``NUM_LANES`` = 2               320 turns
ADC sampling margin, each side     every corner                    1.0 ns
Insertion delay, bclk pad to sink  slow corner                     3.5 ns
Skew within a domain               every corner                    0.6 ns
Skew across a crossing             bclk, hclk, qclk                0.8 ns
Static IR drop                     each rail                       3 %
=================================  ==============================  ==========

1.2 RTL freeze
--------------

The RTL was frozen at commit 9389525, the last change that a sign-off
report had called for. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.
One change followed, at commit f3a6172. The sign-off's setup report of
run 7 showed the ADC inputs 0.118 ns from failing at the fast corner, and
the ADC registers moved from the falling edge to the rising edge (4.1).

1.3 Releases and ECOs
---------------------

Release 1.0 is the design as frozen above. The frozen RTL, testbench and
scripts stay as they are, and ``make`` still rebuilds the release 1.0
database. Every later change is a patch in ``eco/`` that ``make`` applies
to a copy of the frozen sources. A change that the spare cells can carry
is an ECO, a scripted stage on the rebuilt release database, so that its
placement, clock trees and timing are kept and only what the change
touches is placed and routed again. Each ECO has a sign-off configuration
of its own with the same limits and a check that the release placement,
pins, outline and clock trees are unchanged. A change that needs more
logic than the spare cells hold is synthesized afresh and laid out with
release 1.0's scripts on release 1.2's pad ring, and its sign-off checks
that the ports, pins, pad order and outline are release 1.2's.

The releases of the 100 MHz part are listed below. The 125 MHz grade
(section 13) and the compact derivative (section 14) take the function of
the latest release.

=======  =====  =====================================================  =============
Release  ECO    Change                                                 Base layers
=======  =====  =====================================================  =============
1.0      \-     first release                                          new
1.1      1      ``REVISION`` register at 0x004 (interface document,    changed
                3.1), spare-cell groups (11.4)
1.2      2      ``CTRL.FB_TRIP`` feedback trip (4.7), ``REVISION``     unchanged
                reads 1.2; built from spare cells and the revision
                tie cells by changes of Metal1 to Metal5 alone
1.4      \-     table writes while the counter is not aligned          new
                (4.3), ``FIT_P_MIN`` above ``FIT_P_MAX`` (6.3),
                trigger inputs held across a reset (3.2),
                ``REVISION`` reads 1.4; a new layout with the spare
                groups of 11.4
=======  =====  =====================================================  =============

ECO 1 is the last ECO that added cells. ECOs on release 1.1 and later are
metal-only and use the spare cells that it placed, or the tie cells of
``REVISION``. Release 1.4's fixes need two registers for each trigger input
and a 16-bit comparator in the fit, more than the spare cells hold near
the logic they change, so release 1.4 is a new layout. Release 1.3 is the
125 MHz grade of release 1.2 (section 13).

2. Clocking
===========

2.1 Clocks
----------

The chip has one clock source for the signal path and one asynchronous
ring clock. The table below gives every clock by its constraint name.

==========  ======================================  ======  ====================================
Clock       Source                                  Period  Registers
==========  ======================================  ======  ====================================
bclk        port ``bclk``                           10 ns   front end, filter, drive, capture
hclk        bclk through a clock gate, every 2nd    20 ns   capture reads, transform
qclk        bclk through a clock gate, every 4th    40 ns   fit, fit RAMs, registers, shadow
dac_clk     bclk inverted and delayed, port         10 ns   none, forwarded to the DAC
rclk        port ``rclk``                           100 ns  ring interface
rclk_out    rclk forwarded to port ``rclk_out``     100 ns  none, forwarded to the next chip
==========  ======================================  ======  ====================================

Setup uncertainty is 3 % of each period and hold uncertainty is 50 ps.

2.2 Dividers
------------

The dividers are clock gates and not toggling registers. A 2-bit phase
counter ``phase`` on bclk counts up by one at every rising bclk edge. It is
held at 0 while the bclk reset is asserted and while ``test_mode`` is high.
Three ``sg13g2_slgcp_1`` gates in ``kcbf_clkgen`` carry the three clocks:

================  ===============================  =============================
Gate instance     Enable (``GATE``)                Output
================  ===============================  =============================
``u_bclk_gate``   1                                bclk tree root
``u_hclk_gate``   ``phase[0] == 1``                hclk, rises when phase goes 1->2 and 3->0
``u_qclk_gate``   ``phase == 3``                   qclk, rises when phase goes 3->0
================  ===============================  =============================

The test enable ``SCE`` of every gate is ``test_mode``. Therefore hclk and
qclk are single bclk pulses and share the edges of bclk. Counting the first
rising bclk edge at which ``phase`` leaves 0 after reset release as edge 1,
hclk first rises at edge 2 and qclk at edge 4. The same holds after
``test_mode`` falls. No negative-edge register is clocked by hclk or qclk.

In the constraints hclk and qclk are generated clocks on the gate outputs
with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. All paths among bclk, hclk
and qclk are timed at the spacing of the edges, and no false path or clock
group is set among them.

2.3 Engine clock gates
----------------------

The transform lanes run on hclk through a fourth gate, ``u_xform_gate`` in
``kcbf_xform``, which is enabled while a transform is running. The fit
engine runs on qclk through ``u_fit_gate`` in ``kcbf_fit``, enabled while
an update or a publication is in progress. Control logic that starts the
engines stays on the free-running hclk and qclk. The fit RAMs are clocked by
the free-running qclk, so a ring read of a published result is served while
the engine is gated off. A register read waits at most five qclk cycles
for a free port. Both gates are ``sg13g2_slgcp_1`` with ``SCE`` on
``test_mode``.

2.4 Forwarded clocks
--------------------

``dac_clk`` is bclk inverted and delayed by about 1.5 ns at the slow corner,
so the DAC samples the word near the middle of the bclk cycle after the DAC
register loaded it. The inverter and the delay cells sit in
``kcbf_clkgen`` behind the bclk gate, and the DAC registers hang on the
same clock branch. ``rclk_out`` is the ring clock after the ring clock mux,
driven to its pad. In scan shift mode the ring clock mux selects bclk.

3. Resets
=========

3.1 Reset sources
-----------------

The table below lists the resets and what each clears.

===========================  =====================================  ==========================
Reset                        Clears                                 Minimum length
===========================  =====================================  ==========================
``rst_n`` low                every register of the chip             1 us while bclk and rclk run
Core reset bit (ring)        bclk, hclk and qclk logic              13 rclk cycles (1.3 us)
===========================  =====================================  ==========================

``rst_n`` asserts asynchronously. Its release is synchronized by two
registers in bclk and two in rclk. The bclk reset also clears the hclk and
qclk registers, whose release is timed as a synchronous path. While a reset
is asserted the phase counter is held at 0, so hclk and qclk do not pulse.

The core reset bit is register ``CORE_RESET`` of the ring interface. While
it is 1, the bclk reset synchronizer is held in reset, so the bclk, hclk and
qclk logic is reset while the ring interface keeps running. The ring
interface keeps answering accesses to its own registers. A core access
that is decided (section 7.2) while the core reset bit is set, or at one of
the 16 rclk edges after the edge that cleared it, is answered with status
``RESET`` and is not passed on. One decided at a later edge is passed on.

The bit is written at the rclk edge that takes the last WDATA nibble of a
frame (section 7.2). Since ``ring_fin`` inside a frame starts a new one
(Kangasala-CBF interface, section 2.1), the frame that writes the bit back
can start in the next cycle, and its own last WDATA nibble comes 13 cycles
after that of the first. No core reset is shorter than 13 rclk cycles,
which is therefore its minimum length. It is long enough for every stage
that the core reset clears. The bclk synchronizer and the bclk, hclk and
qclk registers behind it are cleared asynchronously when the bit is set.
The request toggle is cleared at the next rclk edge, and the acknowledge
synchronizer holds the cleared acknowledge two edges later.

The 16 cycles after the clear cover the release. The bclk synchronizer
releases at the second bclk edge, qclk first rises at the fourth edge after
that (section 2.2), and the request synchronizer in qclk then holds the
cleared request toggle. At a bclk period of 10 ns this takes about 60 ns,
so the first access after the 16 cycles finds both sides of the handshake
idle.

The minimum lengths hold when bclk runs. Without bclk the core logic is
still cleared at once, since the synchronizer is cleared asynchronously.
It is released at the second bclk edge after the clear or after bclk
returns, whichever comes later.

3.2 State after reset
---------------------

After ``rst_n`` or a core reset every counter, status bit and handshake
toggle of the reset logic is 0 and every configuration register takes its
reset value from the register map. The bunch counter is not aligned, so
the DAC word is 0, no history is written and no capture starts until the
counter is aligned again (section 4.2). The front end sets the offset
table to offset 0 with both enables on in the first 177 bclk cycles after
the reset, and markers are not seen while it does so (sections 4.2 and
4.3). The fit marks every mode slot for reload (section 6.4), and the
published valid bits are 0.

A trigger edge that comes before or during the reset is discarded. Both
trigger inputs are sampled at every rising bclk edge from edge 1 of
section 2.2 on, and a rising edge is a sample of 1 that follows a sample
of 0. An input that rises before edge 1, or is held high across the
release, therefore gives no edge until it has been low, and an input that
is low at edge 1 and rises later is counted.

4. Front end, filter and drive
==============================

4.1 Sample path
---------------

``adc_data`` is a 12-bit two's complement sample. ``adc_rev`` is high with
the sample of bunch 0 of every turn. Both are registered by the ADC
registers on the rising bclk edge that ends the sample's cycle. In the
following description the rising bclk edge after the ADC launched sample n
is edge 0.

=====  =====================================================================
Edge   Action
=====  =====================================================================
1      ADC registers load the sample and the marker
2      x = sat12(adc - offset) is registered, with the bunch's table bits
3      the tap-0 product c0 * x is registered
4      the filter sum y = c0 * x + (taps 1 to 7) is registered
5      the DAC word is computed and saturated to 14 bits
6      the DAC register loads the word
6.5    the DAC samples it on the rising edge of ``dac_clk``
=====  =====================================================================

The ADC data are valid from 5.0 ns to 12.0 ns after the rising edge of
``bclk`` at the pins. The edge that ends the cycle reaches the registers
about 2.2 ns after the pin at the slow corner and about 1.0 ns after it at
the fast corner (run 11). Delay cells in each ADC input, which slow down over
the corners as the clock tree does, bring the data to the registers late
enough that this edge falls near the middle of the valid window at every
corner: four cells leave at least 1.76 ns of setup and 2.13 ns of hold at
the pins over the three corners in run 11. The falling edge sampled 0.6 ns
after the window opened at the fast corner in run 7, and the 3.5 ns
insertion target keeps it from coming later.

sat12 clamps to the range -2048 to 2047. The same value x feeds tap 0, the
history write-back and the capture.

4.2 Bunch counter and marker
----------------------------

The bunch counter ``bunch`` runs freely from 0 to 175 and wraps to 0. It
names the bunch of each sample. The marker is seen at count c when
``adc_rev`` is high with the sample whose count is c. The counter has three
states.

==========  ==========================================================  ===================
State       Leaves when                                                 Drive and history
==========  ==========================================================  ===================
SEEK        a marker is seen outside the table clear after a reset:     held at 0
            the counter is loaded so that the marker's sample is
            bunch 0, and the state becomes CHECK
CHECK       the next marker is seen at count 0: state ALIGNED.          held at 0
            A marker at another count loads the counter again.
ALIGNED     see below                                                   running
==========  ==========================================================  ===================

Reset and the ``REALIGN`` command of the control register put the counter
in SEEK. Markers are not seen while the table clear after a reset runs
(section 4.3). A marker counts only if the ADC registers load it (edge 1
of section 4.1) at the 176th rising bclk edge after the reset or later,
counted as in section 2.2. A marker in the first 175 cycles is lost, so
the counter aligns at the second marker after the clear, one turn later
than it would without the clear.

In ALIGNED a marker at count 0 is correct. A marker at another count (a
wrong marker), or count 0 passing without a marker, is a marker error: the
sticky status bit ``MARKER_ERR`` is set, ``MARKER_ERRORS`` counts, and a
running capture is aborted (section 5.1). A wrong marker moves the counter
when the last wrong marker before it came exactly one turn earlier, at the
same count. The counter is then moved so that its sample becomes bunch 0,
and the state becomes CHECK. Two wrong markers in every turn therefore
never move it. A missing marker alone never moves the counter. The marker
that moves the counter is also counted as an error. In CHECK a count 0
without a marker is not an error.

The state that applies to a sample is the state after that sample's own
marker was checked. So the sample whose marker loads the counter is bunch
0 in CHECK, and the sample whose marker completes the check is bunch 0 of
the first aligned turn. A marker error leaves that sample in ALIGNED, and
the sample whose marker moves the counter is bunch 0 in CHECK.

``REALIGN`` takes effect at the bclk edge after the qclk edge that answers
its write, and applies after the marker check at that edge: an error there
counts as usual, the sample checked there is in SEEK, and the next marker
loads the counter.

The front end also keeps in register ``CLOCK_PHASE`` the value that
``phase`` (section 2.2) holds after edge 1 of the last marker's sample
(section 4.1), the edge at which the ADC registers load the marker. The
relation between the turn and the hclk and qclk edges can thus be read.

In SEEK and CHECK the DAC word is 0, no history word is written, no
capture starts and the fill count is 0. A move therefore restarts the mute
and the fill. ``ALIGNED`` is the status bit of that state.

4.3 Offset and enable table
---------------------------

Each bunch has one word in the offset table ``u_offset_ram``:

=====  =========================================================
Bits   Field
=====  =========================================================
11:0   offset, two's complement, subtracted from the ADC sample
12     ``FB_EN``: the bunch receives the filter output
13     ``EXC_EN``: the bunch receives the excitations
31:14  zero
=====  =========================================================

Port B is read once per bclk cycle, for the bunch whose sample arrives a
fixed number of cycles later. A table write from the register interface is
held in one pending slot. While the counter is ALIGNED the write goes to
port A in the cycle just after port B read that address, which leaves 175
cycles before the next read. While it is not ALIGNED the count can jump,
so the write goes at once, in the first cycle in which port B does not
read that word. A write to an address above 175 is written in the first
cycle. Every table write therefore reaches the RAM within 177 bclk cycles
after it enters the slot. The RAM wrapper asserts that the two ports never
address one word in one cycle. A second table write waits until the slot
is empty.

After a reset the front end writes 0x3000 (offset 0, both enables on) to
words 0 to 175, each in the cycle after port B read it, so the table is
defined 177 cycles after the reset ends. Markers are not seen during this
clear (section 4.2), so the count runs in order. Table writes from the
ring wait for this clear.

A disabled bunch is measured as usual. Its x is written to the history and
the capture. ``FB_EN`` = 0 removes only the filter term from its DAC word,
and ``EXC_EN`` = 0 removes only the excitations. ``kcbf_drive`` applies
both bits.

4.4 Filter
----------

The filter output for a sample of bunch b is

    y = sum over k of c_k * x_k,   k = 0 to 7

where x_0 is the current x of bunch b, x_k its value k turns earlier and
c_k the signed 16-bit coefficient ``FIR_COEF`` k. The products are exact
and the sum is 31 bits wide, so nothing saturates in the filter.

The history of bunch b is one 96-bit word across ``u_hist_ram[0:2]``,
holding its last eight values of x, 12 bits each, newest in bits 11:0 of
``u_hist_ram[0]``. The history word is read several cycles ahead, taps 1
to 7 are summed before x arrives, and the word shifted by one sample with x
in the newest place is written back at edge 3. The oldest value of the word
read is not used by the filter.

The fill count f is 0 in the first aligned turn and counts up by one at
every later bunch 0 in ALIGNED, up to 7. Tap k with k > f is treated as 0. So a tap never
reads a history word that was not written since the counter became
aligned.

4.5 Drive
---------

Each excitation e (0 and 1) has a 24-bit phase accumulator that steps by

    step = ((mode * 65536 + tune) * 1525201) >> 20

per bclk cycle, where mode (8 bits) and tune (16-bit fraction of a turn)
are the fields of ``EXC_FREQ`` e. The step is the fraction (mode + tune /
65536) / 176 of a turn in units of 2^-24. A mode number above 175 enters
the formula as written, and the step is kept modulo 2^24. The accumulator
is 0 while the excitation is inactive or the counter is not ALIGNED. The
sample of bunch 0 of the first turn in which both hold uses phase 0, and
every later sample the previous phase plus the step, modulo 2^24. The
excitation value is

    s = SINE(phase[23:14])
    v = (s * EXC_AMP) >> 11

with ``EXC_AMP`` unsigned 12 bits and SINE(k) = round(2047 * sin(2 pi k /
1024)). The shift is arithmetic and rounds towards minus infinity.

An excitation is active while ``EXC_ON`` e of the control register is 1,
and also for ``EXC_BURST`` turns after a rising edge of ``trig_excite``
(synchronized, taking effect at the next start of a turn). A burst
activates both excitations, and a new trigger edge restarts its count.
Its length is the configuration copy's ``EXC_BURST`` at the turn start
where the edge takes effect, and a later write changes only later bursts.
A burst counts every turn start from the one at which it takes effect,
aligned or not. Section 3.2 gives which edges count after a reset.
``EXC_EN`` = 0 does not stop the phase accumulator.

The DAC word of a sample of bunch b is

    d = sat14(F + E)
    F = (y >> 14)                 if FB_ON and FB_EN(b), else 0
    E = v_0 + v_1 over the active excitations, if EXC_EN(b), else 0

with sat14 clamping to -8192 to 8191. ``dac_data`` is 14-bit two's
complement. While the counter is not ALIGNED, d is 0.

The drive does not read the control and excitation registers directly.
At edge -4 of every bunch-0 sample it copies ``FB_ON``, ``EXC_ON``,
``EXC_FREQ``, ``EXC_AMP`` and ``EXC_BURST`` (the configuration copy), and
uses the copy for the 176 samples from that bunch 0 on. The filter and
the capture take their copies from the same load pulse. The copy is the turn
start of the register map: a write answered at a qclk edge before edge -4
of a bunch-0 sample is used from that turn, a write answered at that edge
or later from the next one. The bunch-0 sample is the one that the count
predicts before the marker check at edge -4, so a marker that loads or
moves the counter at that edge does not cancel the copy.

4.6 Latency
-----------

The DAC register loads at edge 6 and the DAC samples at edge 6.5, plus the
delay of ``dac_clk`` at the pins. The bench figure ``latency_cycles`` is
6.5. At the pins the slow-corner ``dac_clk`` delay (9.27 ns in run 11)
adds about one cycle, 7.43 cycles in all, within the limit of 10 bclk
cycles.

4.7 Feedback trip
-----------------

From release 1.2 on, bit 4 of ``CTRL``, ``FB_TRIP``, lets the chip stop
the feedback on a marker error (interface document, 3.1, note 3). The
register file runs on qclk and samples ``MARKER_ERR`` at each qclk edge;
while ``FB_TRIP`` and ``MARKER_ERR`` are both 1 it clears ``FB_ON``. The
drive copies ``FB_ON`` once a turn, at edge -4 of the bunch-0 sample
(the configuration copy of section 4.5), and uses the copy for every
sample of that turn.

In the numbering of section 4.1, let sample n0 carry the marker error
(a marker at a count other than 0, or count 0 without a marker). The ADC
registers load it at edge 1, ``MARKER_ERR`` is set at edge 2, and the first
qclk edge after edge 2, edge q with q from 3 to 6, clears ``FB_ON``. A copy
taken at edge q itself still sees the old value. The first DAC word
without the filter term is that of the first bunch-0 sample m whose copy
edge comes after edge q:

    m - n0 >= q + 5,   so   8 <= m - n0 <= 186

m - n0 is 176 when the marker is missing, since sample n0 is itself a
bunch-0 sample. The DAC register loads the word of sample m at its edge 6,
that is m - n0 + 5 bclk cycles after the ADC registers loaded sample n0:
at most 191 cycles, and 181 when the marker is missing. The DAC samples
it half a cycle later (section 4.6). Every sample before m still has the
filter term where ``FB_EN`` is set, computed with the bunch count as it
stands; the counter is not moved by a single marker error (section 4.2).
A wrong marker that moves the counter (section 4.2) puts it in CHECK,
where the DAC word is 0 whatever ``FB_ON`` holds.

``FB_TRIP`` is a register of the register file that release 1.2 builds
from a spare flop (section 11.4). No spare flop has a scan input, so it
lies outside the scan chains (section 8.1).

5. Capture and transform
========================

5.1 Capture
-----------

A capture takes eight consecutive turns, from bunch 0 of one turn, into one
of the two capture RAMs ``u_cap_ram[0:1]``. Sample t*176+b is stored in
word t*88 + b/2, bits 15:0 for even b and 31:16 for odd b, as a
sign-extended 16-bit value of x. The 704 words of a capture are written on
port A at bclk. Captures alternate between the two RAMs.

A capture starts at the start of a turn when the counter is ALIGNED and

* ``CAPTURE_AUTO`` is 1 and a capture is due. The first is due at the
  first aligned turn with ``CAPTURE_AUTO`` set, and each later one
  ``CAPTURE_INTERVAL`` turns after the last that was due, or
* a synchronized rising edge of ``trig_capture`` arrived since the last
  start of a turn and no capture is running.

The capture schedule counts turn starts in ALIGNED only. It restarts
when the counter leaves ALIGNED or ``CAPTURE_AUTO`` is 0, so the first
capture after an alignment is due at the first aligned turn. The marker
check of a sample comes before the capture start, so an error on a
bunch-0 sample does not abort a capture that starts with that sample. An
aborted or skipped capture leaves the RAM choice unchanged.

Trigger edges that arrive between two turn starts count as one trigger at
the later one. It starts one capture, or, outside ALIGNED, is dropped and
counted once in ``TRIGGER_IGNORED``. A trigger that meets the turn start
at which a due capture starts is taken by that capture and not counted.
During a capture, from the turn start at which it starts, every edge is
counted in ``TRIGGER_IGNORED``. Section 3.2 gives which edges count after
a reset.

An automatic capture that falls due while another capture runs, and a
capture by schedule or by trigger whose RAM is still held by the
transform, is skipped and counted in ``OVERRUNS``. A marker error, a
counter move or ``REALIGN`` during a capture aborts it: the RAM is not
passed to the transform and the abort is counted in ``CAPTURE_ABORTS``. A
capture that completes is handed to the transform and counted in
``CAPTURES``.

The reset value of ``CAPTURE_INTERVAL`` follows the lane count: 320, 224,
160 and 144 turns for 2, 3, 4 and 5 lanes. Any value can be written, and
0 acts as 1. A written value applies from the next capture that falls due,
and the running interval keeps the value taken when its capture fell due.
With values under the reset value, captures that fall due while both RAMs
are held are skipped and counted in ``OVERRUNS``.

5.2 Transform
-------------

The transform reads a handed-over capture on port B at hclk. It runs
mode-major, in groups of ``NUM_LANES`` mode slots. For each group it reads
the capture once, one sample per hclk cycle, and lane i accumulates

    Z_t = sum over b of x[t,b] * (C - jS)
    C = COSINE(phase[23:14]),  S = SINE(phase[23:14])

over each turn t, where COSINE(k) = round(2047 * cos(2 pi k / 1024)). The
lane's phase is 0 at bunch 0 of every turn and steps by the step of section
4.5 computed from the slot's mode number μ and ``TUNE`` ν. At the end of
every turn each lane emits Z_t >> 11 (arithmetic) as a complex envelope of
two 24-bit values. A group takes 1,408 hclk cycles and a capture
1,408 * ceil(32 / L) cycles, 11,264 with four lanes, with no gap between
groups. Slots beyond 31 in the last group are computed with mode 0 and
dropped by the fit. The lane steps of a group are computed during the
previous group, and those of the first group in a set-up of 24 L + 1
hclk cycles before the first read. The RAM is released at the fourth
hclk edge after the edge that registers its last read address. A capture
that completes while the engine transforms the other RAM waits, and its
set-up starts at the seventh hclk edge (14 bclk cycles) after that RAM is
released. The register ``XFORM_CYCLES`` holds the hclk cycles from the
first to the last multiply-accumulate of the last capture, inclusive.

Once the last group has been read the RAM is released for the next capture.

6. Fit
======

6.1 Envelopes
-------------

The fit receives ``NUM_LANES`` envelopes every 176 hclk cycles (88 qclk
cycles) through one register stage in qclk. For slot m the eight envelopes
of a capture are z(0) to z(7).

6.2 Image cancellation
----------------------

The samples are real, so each envelope also holds the image of the mode at
the mirrored frequency, which rotates the other way from turn to turn. The
fit removes it before the RLS:

    zf(t) = 2048 z(t) - w z(t-1),   w = COSINE(k) - j SINE(k),  k = (tune * 1024) >> 16

for t = 1 to 7. The products are exact, so zf carries 11 fraction bits
and no rounding enters before the normalization. For a mode rotating by e^(j 2 pi ν) per turn the image
cancels exactly and the ratio of consecutive zf is unchanged.

6.3 RLS update
--------------

For t = 2 to 7 the fit runs one update with z0 = zf(t-1) and z1 = zf(t)::

    P' = P / (ρ + P |z0|^2)
    k  = P' conj(z0)
    λ' = λ + k (z1 - λ z0)

ρ is ``FIT_RHO`` as an unsigned fraction of 2^16. λ is kept as two 24-bit
two's complement values with 22 fraction bits, so its range is -2 to
2 - 2^-22, and P is a 16-bit unsigned value in units of 2^-44 of the
normalized scale of step 1. The fit evaluates the update in integers by
the steps below, and these steps define λ' and P' exactly. Every shift is
arithmetic and rounds towards minus infinity, and a step written for a
complex value applies to its real and imaginary parts alike. sat18 and
sat24 clamp to the two's complement range of 18 and 24 bits.

1. Normalization. s is the bit position of the leading one of the larger
   of \|Re zf(t-1)\| and \|Im zf(t-1)\|, or 0 if zf(t-1) is 0. Then
   z0 = (zf(t-1) * 2^14) >> s, which fits in 16 bits, and
   z1 = sat18((zf(t) * 2^14) >> s). The leading one of the larger part of
   z0 lies at bit 14.
2. Threshold. With E = (Re z0)^2 + (Im z0)^2, the update is skipped, and λ
   and P kept, when z0 is 0, when s <= 14 and ``FIT_THRESHOLD`` is not 0,
   or when 15 <= s <= 32 and E < ``FIT_THRESHOLD`` * 2^(66 - 2 s). This
   stands for \|zf(t-1)\|^2 < ``FIT_THRESHOLD`` * 2^16 in envelope units,
   exactly for small z0 and within 2^-13 of the value otherwise. An update
   that is not skipped is accepted.
3. Gain. D = ``FIT_RHO`` * 2^8 + ((P * (E >> 8)) >> 12), Q = floor(P * 2^24
   / D) and P' = max(``FIT_P_MIN``, min(Q, ``FIT_P_MAX``)), so the minimum
   wins if ``FIT_P_MIN`` exceeds ``FIT_P_MAX``. With D = 0 (``FIT_RHO`` 0 and
   P 0) the quotient saturates at 2^18 - 1, P' is limited as any quotient
   is, and the update is accepted unless step 2 skips it.
4. Residual. e = 16 z1 - ((λ z0) >> 18), with the complex product λ z0
   formed exactly.
5. Gradient. g = (conj(z0) e) >> 14, with the product formed exactly.
6. Ratio. λ' = sat24(λ + ((P' g) >> 12)).

The engine uses two multipliers on a fixed schedule and a divider of three
bits a cycle. It starts an update every T = 16 qclk cycles, so a set of L
envelopes takes 4 + 16 L cycles, 68 for four lanes, within the 88 qclk
cycles between sets. The fit of a capture therefore ends before the next
capture's envelopes arrive, and an assertion in the fit checks it.

The RTL must give exactly the λ' and P' of these steps. The reference
model computes the update in floating point, without these roundings. It
is no bound on the RTL, since with noisy envelopes a part of λ can differ
from the fixed-point result by more than 2^-8.

6.4 Slot reload and publication
-------------------------------

``MODE_TABLE``, ``TUNE`` and the ``FIT_*`` registers written while a
capture is transformed or fitted may be used for part of that capture.
They are fully used from the next capture.

Each slot stores its mode number with its state. At the first envelope of
a capture, if the slot's entry of ``MODE_TABLE`` differs from the stored
number or the slot was never loaded since reset, λ is loaded with 0, P
with ``FIT_P_INIT`` and the slot's valid bit with 0. The first accepted
update sets the valid bit.

After the last update of a capture the fit writes every slot's λ and valid
bit into the result bank that software is not reading, then makes that bank
current and increments ``RESULT_SEQ``. A result read returns the current
bank's value. ``RESULT_RE`` and ``RESULT_IM`` of a slot whose valid bit is
0 read as 0. ``ENVELOPE_RE`` and ``ENVELOPE_IM`` hold each slot's z(7) of
the last capture, for a mode spectrum. While the slot's group is being
fitted they hold the latest z(t), and they read 0 until the slot is first
loaded. A ``RESULT`` read is masked with the valid bit as it was when the
read was issued.

The fit RAM port is shared between the engine and register reads. The
engine has priority, and a register read waits for a free cycle, at most
T qclk cycles.

7. Register ring
================

7.1 Frames
----------

The ring carries one 4-bit nibble per rclk cycle on ``ring_din`` with the
frame marker ``ring_fin``. Each chip forwards the ring one rclk cycle
later on ``ring_dout`` and ``ring_fout``, with ``rclk_out`` as its clock, so
the chips of the three planes form a chain. A frame of 42 nibbles
addresses a chip by a hop count, so the chips need no identity pins. The
frame format and the status codes are in the interface document.

7.2 Handshake
-------------

The addressed chip passes a register access from rclk to qclk by a toggle
handshake. The request toggle and the access fields are registered in rclk
and held while the toggles differ. The qclk side synchronizes the toggle
with two registers, performs the access and flips its acknowledge toggle
with the read data held. The rclk side synchronizes the acknowledge with
two registers. When the acknowledge has not returned by the read-data field
of the frame, the access is answered with status ``TIMEOUT``. From then on,
until the acknowledge toggle equals the request toggle, new core accesses
are answered with ``BUSY`` and not passed on, and the late reply is
discarded. A core reset clears the toggles on both sides.

The chip decides what to do with an access at the rclk edge that takes
the last WDATA nibble, in this order: BAD_CMD, the ring's own registers
(another ``0xFFx`` address answers BAD_ADDR), RESET, BUSY, passed on. The
reply is fixed at the edge that takes the last WAIT nibble. A frame
answered BUSY stays BUSY even if the open answer arrives during its WAIT
field. A frame cut short by ``ring_fin`` after its access was passed on
leaves that access open, and later accesses answer BUSY until its answer
arrives. ``RING_TIMEOUTS`` and ``CORE_RESET`` are cleared only by
``rst_n``. ``CORE_RESET`` has no effect while ``test_mode`` is high.

7.3 Revision
------------

From release 1.1 the register file answers ``REVISION`` at address 0x004
(interface document, 3.1). Bits 15:8 hold MAJOR and bits 7:0 MINOR, 1 and
1 on release 1.1, 1 and 2 on release 1.2 and 1 and 4 on release 1.4, so
the register reads 0x00000101, 0x00000102 or 0x00000104 from ``rst_n`` on
and after a core reset. Its bits are not stored: the wrapper
``kcbf_revision`` gives each bit a tie-high and a tie-low cell and wires
the bit to one of them, so that a change of the upper metal alone can set
another revision. The 32 cells are ``dont_touch`` and are placed beside the
cells that read them. Release 1.2 moved bit 0 from its tie-high to its
tie-low cell and bit 1 from its tie-low to its tie-high cell, in metal
alone. A write to 0x004 is ignored and answered OK,
and during the core reset an access to it is answered RESET, as for every
core address. On release 1.0 the address is not mapped and answers
BAD_ADDR.

8. Test
=======

8.1 Scan
--------

The design has full scan with four chains, ``scan_in[3:0]`` to
``scan_out[3:0]``. Scan flops are swapped in after the floorplan and the
chains are stitched by location after a first global placement. In shift
mode (``test_mode`` = 1, ``scan_en`` = 1) every clock gate is open and the
ring clock mux selects bclk, so every register shifts on bclk at 25 MHz. A
chain is ordered by clock domain, with a lockup latch where it passes from
one clock tree to another, placed beside the flop whose clock it takes.
The ring registers shift first, inside the first chain, so that no chain
ends on a ring register, which runs on rclk in operation. No chain ends on
the first stage of a synchronizer. The 4,212 flops are cut into four
chains of 1,053, and a shift takes 1,053 cycles. In the RTL ``scan_out``
is driven low.

From release 1.2 on the ``FB_TRIP`` register (section 4.7) is a spare
flop without a scan input, outside the chains, clocked by qclk in both
modes and reset by ``rst_n``. Scan can neither set nor observe it, and in
shift and capture it loads whatever its functional inputs give, so its
value is unknown to a pattern. Two chain flops capture it: ``FB_ON``
(through the trip clear, when ``MARKER_ERR`` is 1 and no CTRL write is
loaded) and ``ack_rdata[4]`` (when a CTRL read is loaded). Patterns must
treat both captures as unknown in those states. A pattern that loads a
CTRL write with ``MARKER_ERR`` at 1 makes ``FB_ON`` capture the inverse of
``req_wdata[4]``, which tests the multiplexer's data and select paths and
the two gates in front of ``FB_ON``. The flop itself, the multiplexer's
feedback input and the ``FB_TRIP`` input of the answer multiplexer stay
untested by scan.

9. Memories
===========

The design uses exactly the eight macros below. All ``*_DLY`` pins are
tied to 1, all BIST inputs to 0, and every output is registered at the
macro's pins before any logic.

=====================  =================================  ===============  ==============  ====================================
Instance               Macro                              Port A           Port B          Contents
=====================  =================================  ===============  ==============  ====================================
``u_offset_ram``       RM_IHPSG13_2P_256x32_c2_bm_bist    bclk, write      bclk, read      offset and enable bits per bunch
``u_hist_ram[0:2]``    RM_IHPSG13_2P_256x32_c2_bm_bist    bclk, write      bclk, read      last eight x of each bunch
``u_cap_ram[0:1]``     RM_IHPSG13_2P_1024x32_c2_bm_bist   bclk, write      hclk, read      one capture, two samples a word
``u_fit_ram[0]``       RM_IHPSG13_1P_64x64_c2_bm_bist     qclk                             slot state λ, P, mode; envelopes
``u_fit_ram[1]``       RM_IHPSG13_1P_64x64_c2_bm_bist     qclk                             two result banks of 32 slots
=====================  =================================  ===============  ==============  ====================================

10. Units
=========

10.1 Unit list
--------------

The core is divided into the units below, one module per file. Cell
counts are those of the first synthesis, given in the README.

=================  ================  ======================  ==================================================
Module             Clock             Memories                Function
=================  ================  ======================  ==================================================
``kcbf_clkgen``    bclk, rclk                                phase counter, clock gates, ring clock mux,
                                                             ``dac_clk`` path, reset synchronizers
``kcbf_frontend``  bclk              ``u_offset_ram``        ADC registers, bunch counter, marker check,
                                                             offset subtraction, table writes and clear
``kcbf_fir``       bclk              ``u_hist_ram[0:2]``     8-tap filter, history read and write-back, fill
``kcbf_drive``     bclk                                      excitations, sine tables, DAC word, DAC registers
``kcbf_capture``   bclk, hclk        ``u_cap_ram[0:1]``      capture sequencer, packing, buffer hand-over
``kcbf_xform``     hclk, gated                               ``NUM_LANES`` lanes, schedule, envelope hand-over
``kcbf_lane``      hclk, gated                               twiddle accumulator, complex multiply-accumulate
``kcbf_fit``       qclk, gated       ``u_fit_ram[0:1]``      image cancellation, RLS, divider, result banks
``kcbf_regs``      qclk                                      register file, qclk side of the ring handshake
``kcbf_ring``      rclk                                      framing, hop count, rclk side of the handshake,
                                                             time-out, ``CORE_RESET``
=================  ================  ======================  ==================================================

Wrappers hold every kit cell: ``kcbf_ram_2p256x32``, ``kcbf_ram_2p1024x32``
and ``kcbf_ram_1p64x64`` for the macros, ``kcbf_clock_gate`` for
``sg13g2_slgcp_1``, and ``kcbf_sync`` for two-register synchronizers. The
package ``kcbf_pkg`` holds ``NUM_LANES`` and the values derived from it.

10.2 Signals between units
--------------------------

Signals that cross between the bclk, hclk and qclk units are timed
synchronous paths. A single event crosses as a toggle, flipped once per
event and compared with a registered copy on the receiving side, because a
one-cycle bclk pulse can fall between two qclk edges. Levels and counters
are sampled directly. The table below lists the signals between units by
their names in ``kcbf_core``.

==========================  =========  ========  =====================================================
Signal                      From       Width     Meaning
==========================  =========  ========  =====================================================
``bclk``                    clkgen     1         bclk after ``u_bclk_gate``
``hclk``, ``qclk``          clkgen     1         divided clocks
``rclk_ring``               clkgen     1         ring clock after the test mux
``phase``                   clkgen     2         phase counter, for hand-overs from bclk
``rst_bclk_n``              clkgen     1         reset of bclk, hclk and qclk logic
``rst_rclk_n``              clkgen     1         reset of the ring interface
``core_reset``              ring       1         ``CORE_RESET`` bit, rclk register
``cfg_*``                   regs       various   configuration registers, qclk registers
``tbl_wr_toggle``           regs       1         one table write request
``tbl_wr_addr``             regs       8         table address
``tbl_wr_data``             regs       14        table word
``tbl_busy``                frontend   1         pending write or clear
``realign_toggle``          regs       1         REALIGN command
``marker_clear_toggle``     regs       1         clears MARKER_ERR
``stat_*``, ``cnt_*``       bclk       various   status bits and counters, from the bclk units
``cap_full``                capture    2         RAM k holds a complete capture
``cap_done_toggle``         xform      2         transform of RAM k ended, RAM released
``cap_rd_buf``              xform      1         RAM read on port B
``cap_rd_addr``             xform      10        word address on port B
``cap_rd_en``               xform      1         port B read enable
``cap_rd_data``             capture    32        port B data, registered at the pins in hclk
``env_toggle``              xform      1         new envelopes of one turn
``env_slot``                xform      5         slot of lane 0
``env_turn``                xform      3         turn t of the envelopes
``env_re``, ``env_im``      xform      24 x L    envelopes, held for 176 hclk cycles
``xform_cycles``            xform      16        XFORM_CYCLES
``res_rd_toggle``           regs       1         one fit RAM read request
``res_rd_addr``             regs       7         bits 6:5 register group, bits 4:0 slot
``res_rd_ack_toggle``       fit        1         read answered
``res_rd_data``             fit        32        read data, held
``result_seq``              fit        16        RESULT_SEQ
``result_valid``            fit        32        RESULT_VALID
==========================  =========  ========  =====================================================

The ring access crosses from rclk to qclk by the toggle handshake of
section 7.2, with ``req_toggle``, ``req_write``, ``req_addr`` and
``req_wdata`` from the ring and ``ack_toggle``, ``ack_status`` and
``ack_rdata`` from the register file.

11. Floorplan
=============

11.1 Outline
------------

The die is square, with the kit's pad ring, 70 um bond pads and a seal
ring. From the die edge to the core the pad ring takes 355 um on each
side: the seal ring offset, the bond pad, the 180 um pad cell and the core
supply ring. The core is sized from the synthesized two-lane netlist, whose
cells with scan flops take 0.619 mm2, and the eight macros, which take
1.014 mm2, at the starting utilization of 56 %. That gives a core of
1708 um square and a die of 2419 um square. The east edge holds the
longest pad row, 21 pads of 80 um in 1680 um.

11.2 Macro rows
---------------

The macros stand in rows across the core, with their pin edges facing the
logic that uses them. The kit's macros have their pins on the lower edge,
so a macro whose pins face north is mirrored about the x axis. The rows are
listed from south to north below.

====  ================================================  ===========  ========
Row   Contents                                          Pins face    Height
====  ================================================  ===========  ========
1     ``u_cap_ram[0]``, ``u_cap_ram[1]``                north        385 um
2     lane band: transform, lanes, capture              \-           180 um
3     ``u_offset_ram``, ``u_hist_ram[0]``               north        137 um
4     filter band: front end west, filter, drive east   \-           260 um
5     ``u_hist_ram[1]``, ``u_hist_ram[2]``              south        137 um
6     fit band: fit, register file, ring interface      \-           300 um
7     ``u_fit_ram[0]``, ``u_fit_ram[1]``                south        64 um
====  ================================================  ===========  ========

The filter band is enclosed by the pin edges of all four 256x32 macros.
Every macro keeps a 40 um halo without rows, and the channels between
macros and beside the rows carry soft placement blockages, so that global
placement leaves them to the routing. The three clock gates of
``kcbf_clkgen`` stand together in the filter band near the core centre.

11.3 Pad order
--------------

The pads are placed in the order below, west and east from south to
north, north and south from west to east. VDD and VSS are core supply
pads, IOVDD and IOVSS the I/O supply pads.

=====  ==========================================================================
Edge   Pads
=====  ==========================================================================
West   adc_data[0:5] IOVDD IOVSS VSS bclk VDD adc_rev adc_data[6:11]
East   dac_data[0:2] IOVDD IOVSS dac_data[3:6] VSS dac_clk VDD dac_data[7:10]
       IOVSS IOVDD dac_data[11:13]
North  trig_capture trig_excite IOVDD ring_din[0:3] ring_fin VSS rclk VDD
       rclk_out ring_fout ring_dout[0:3] IOVSS
South  rst_n test_mode scan_en IOVDD scan_in[0:3] VSS VDD scan_out[0:3] IOVSS
=====  ==========================================================================

The bclk pad sits near the middle of the west edge, one place north of
centre, so that the clock trunk enters the filter band.

11.4 Spare-cell groups
----------------------

From release 1.1 the core holds groups of spare cells for metal-only
fixes. Each group holds the cells below. Every input is tied to one of the
group's tie-low cells, at most eight inputs to a cell, and the outputs are
open. The flops' clock and reset pins are tied low too, so no clock tree
reaches them and they hold 0. The spare cells are ``dont_touch``, lie
outside the scan chains and are named ``spare_gNN_KIND``.

=====================  ======  ================
Cell                   Count   Area, um2
=====================  ======  ================
``sg13g2_nand2_1``     1       7.26
``sg13g2_nor2_1``      1       7.26
``sg13g2_and2_1``      1       9.07
``sg13g2_or2_1``       1       9.07
``sg13g2_xor2_1``      1       14.52
``sg13g2_inv_1``       1       5.44
``sg13g2_buf_1``       1       7.26
``sg13g2_mux2_1``      1       18.14
``sg13g2_dfrbpq_1``    2       97.98
``sg13g2_tiehi``       1       7.26
``sg13g2_tielo``       3       21.77
Group                  14      205.0
=====================  ======  ================

The groups are spread over every run of rows with the same row segments:
the three bands between the macro rows and the side strips beside the
macros (11.2). A segment of width w and height h gets round(w / 250 um)
groups along it and round(h / 250 um) across it, at least one each way,
evenly spaced. In a band of height h a point then lies at most
hypot(125 um, h / 2) from a group, 193 um in the fit band, the tallest.
The ECO measures the distance from every register of the core to the
nearest group and adds a group beside any register farther than 200 um.
On the release 1.1 layout no register needed one. The groups are listed
below by run of rows.

==========================  ===========  ======  ================================================
Rows                        y, um        Groups  x, um
==========================  ===========  ======  ================================================
row 1 side strips           462, 676     4       399, 2019
lane band                   871          7       477, 721, 965, 1209, 1453, 1697, 1941
row 3 side strips           1070         2       391, 2028
filter band                 1308         7       477, 721, 965, 1209, 1453, 1697, 1941
row 5 side strips           1546         2       391, 2028
fit band                    1805         7       477, 721, 965, 1209, 1453, 1697, 1941
row 7, between the RAMs     2009         1       1209
==========================  ===========  ======  ================================================

That makes 30 groups, 420 cells and 6,151 um2, 0.93 % of the 45,207
placed cells of release 1.0 and 0.21 % of the core area. The picture of
the release 1.1 layout with the groups marked is in the ECO 1 run record.
Where the legalizer found no free site at a group's centre, its cells
stand in the nearest free sites of the same rows.

Release 1.2 uses seven spare cells of two groups and the revision tie
cells of bits 0 and 1, listed below. Each gate is the nearest free spare
of its kind to the pins that it joins. The ``FB_TRIP`` flop takes its
clock from the qclk leaf net that drives register file flops beside it
(six sinks before, seven after) and its reset from the register file's
reset net there, with no buffer added. The groups' unused cells keep their
ties, and 23 groups are untouched.

==========================  ====================  =====  ========================================
Function                    Cell                  Group  Inputs
==========================  ====================  =====  ========================================
``FB_TRIP`` register        ``sg13g2_dfrbpq_1``   g26    D from the load multiplexer
load multiplexer            ``sg13g2_mux2_1``     g17    own Q, ``req_wdata[4]``, CTRL write
trip clear                  ``sg13g2_nand2_1``    g17    multiplexer output, ``MARKER_ERR``
``FB_ON`` next state        ``sg13g2_and2_1``     g17    former ``FB_ON`` input, trip clear
read request                ``sg13g2_xor2_1``     g26    request, write request
CTRL read                   ``sg13g2_and2_1``     g26    address 0x002, read request
answer bit 4                ``sg13g2_mux2_1``     g26    former answer input, ``FB_TRIP``
``REVISION`` bit 0          ``g_bit[0].u_low``    \-     moved from ``u_high``
``REVISION`` bit 1          ``g_bit[1].u_high``   \-     moved from ``u_low``
==========================  ====================  =====  ========================================

12. Power grid and clock tree
=============================

12.1 Power grid
---------------

The core supply ring is 10 um wide on TopMetal1 and TopMetal2 with 5 um
between VDD and VSS, and joins the core supply pads. A mesh of 8 um stripes
at a 100 um pitch runs vertically on TopMetal1 and horizontally on
TopMetal2, and standard-cell rails on Metal1 join TopMetal1. The SRAM
supplies are upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), so 2 um
Metal5 straps at a 20 um pitch cross every macro and join TopMetal1.
Signals route on Metal2 to Metal5. TopMetal2 lines wider than 5 um keep
5 um to a neighbour that runs beside them for over 50 um, the ring pair
included. The static IR drop limit is 3 % of the supply on each rail.

12.2 Clock tree
---------------

bclk enters at the west pad and runs through a trunk of three strong
buffers, about 310 um apart, to the three matched clock gates in the filter
band.
The insertion budget at the slow corner is about 0.2 ns of pad, 0.6 ns of
trunk, 0.3 ns of gate and 1.5 to 2 ns of tree below each gate, within the
3.5 ns from the bclk pad to every sink. Below each gate the tree has a
fanout of at most 8 and buffers at most 400 um apart, because at 200 um
the trees that reach round a macro row took several levels more. Skew is held to 0.6 ns within each domain and 0.8 ns
across every crossing among bclk, hclk and qclk. The SRAM clock pins are
sinks of the tree of their port's clock. Until the tree is built, the
layout constraints give the clocks this planned insertion delay, and
9.7 ns to the ``dac_clk`` pin.

13. The 125 MHz grade
=====================

13.1 Clocks and function
------------------------

The 125 MHz grade is the 100 MHz part with bclk at 8.0 ns, hclk at
16.0 ns and qclk at 32.0 ns. Release 1.3 is the grade of release 1.2, and
release 1.5 the grade of release 1.4, whose sources it takes with the
grade's own patch. ``dac_clk`` follows bclk, and rclk and the scan shift
clock are unchanged. Every schedule counts cycles, so the function at the
ports is that of its 100 MHz release cycle for cycle: the ADC to DAC
latency of 6.5 bclk cycles, a transform in 22,528 hclk cycles, the fit
and the ring's handshake. ``REVISION`` reads 1.2 on release 1.3 and 1.4
on release 1.5, and the part marking tells the grades apart. The pads,
their order, the bond pads, the pins and the outline are release 1.2's.

13.2 Changes against release 1.2
--------------------------------

The filter reads each bunch's history word with a lead of 6 instead of 5
(4.4), and an 84-bit landing register in the filter band takes taps 1 to
7 from the macro's output register. The products, sums, write-back and
tap mask see each word in the same cycle as before. At the edge where
port A of a history RAM writes bunch b, port B reads bunch b + 5, so the
two ports never address one word.

The grade is laid out afresh, so ``FB_TRIP`` is an ordinary scan flop,
and scan sets and observes it. The chains hold 4,297 flops in four chains
of 1,074 and 1,075. The note on the untested flop in 8.1 does not apply.

The converter paths are built beside their pads. Each ADC input runs from
its pad through two ``dlygate4sd3`` and a third delay cell, sized for each
pin once the clock tree is built, to its sample register, all in one row
by the pad. Each DAC register stands at its pad's core pin and sends the
scan chain on through a buffer of its own. The ``dac_clk`` line is a
``dlygate4sd3``, a ``dlygate4sd1`` and a ``buf_4`` after the inverter.

The bclk reset leaves its synchronizer through a tree of four levels,
clustered by location within the bands between the macro rows, to its
1,959 register resets. The 30 spare-cell groups (11.4) are placed by the
layout after the clock tree, at the centres of the table in 11.4.

13.3 Test
---------

In scan shift the tester drives the ADC pins 2.0 to 10.0 ns after the
bclk edge, as the ADC does in operation. A release 1.2 test program,
which drives them at the edge, misses hold at the sample registers of the
grade. The other scan budgets are those of the interface document.

14. The compact derivative
==========================

14.1 Function and limits
------------------------

The compact derivative is release 1.4 on a smaller die, for a shuttle
priced by area. Its function, RTL and clocks are release 1.4's: the
release sources with the three patches, synthesized afresh at 100 MHz
into 38,308 cells with 4,217 registers. ``FB_TRIP`` is then an ordinary
scan flop on the chains, so the note on the untested flop in 8.1 does not
apply, and ``REVISION`` reads 1.4; the part marking tells the parts apart.
Its level is ``kcbfc``, whose limits are those of the release at 100 MHz
with a die of at most 5,017,600 um2. No target of section 1.1 is relaxed.
The port list is release 1.2's, while the outline, the pad order and the
pins move.

14.2 Outline
------------

The pad ring keeps the release's 355 um on each side (11.1). A die of
2,240 um square, 5,017,600 um2, therefore leaves a core of 1,529.28 by
1,527.12 um on the site and row grid, 2.335 mm2 against the release's
2.918 mm2. The cells of the fresh synthesis with scan flops and ADC delay
lines take 0.618 mm2 and the macros 1.014 mm2, so the starting
utilization is 69.9 %, where the release started at 56 %. The two cannot
both hold: at the requirements' 56 % the same cells and macros need a
core of 2.914 mm2, 1,707 um square, and a die of at least 2,417 um, over
the derivative's limit. The derivative is laid out at the limit's die,
and ``signoff/pending`` lists the difference with the requirements until
the customer settles it.

Between the corner cells each pad row is 2,240 - 2 x (70 + 70 + 180) =
1,600 um long, room for 20 pads of 80 um. The release's east edge holds
21 pads.

14.3 Pad order
--------------

The interfaces keep their edges. The east edge keeps the 14 DAC data
pads, ``dac_clk`` and its two I/O supply pairs, 19 pads with 80 um of
filler between them. Its core supply pads move to the east ends of the
north edge (``u_pad_vss_east``) and the south edge (``u_pad_vdd_east``),
so that, as in the releases, no pad stands without filler beside it.
With 20 pads the east row would be full. On the west edge the bclk pad
moves four places north, with the supply pads beside it, to the height
of the filter band (14.4).

=====  ==========================================================================
Edge   Pads
=====  ==========================================================================
West   adc_data[0:9] IOVDD IOVSS VSS bclk VDD adc_rev adc_data[10:11]
East   dac_data[0:2] IOVDD IOVSS dac_data[3:6] dac_clk dac_data[7:10] IOVSS IOVDD
       dac_data[11:13]
North  trig_capture trig_excite IOVDD ring_din[0:3] ring_fin VSS rclk VDD
       rclk_out ring_fout ring_dout[0:3] IOVSS VSS
South  rst_n test_mode scan_en IOVDD scan_in[0:3] VSS VDD scan_out[0:3] IOVSS VDD
=====  ==========================================================================

The move is safe for both supplies. Each core rail keeps four pads, which
feed the core ring at four points. The east side of the ring now has one
pad of each rail at one end: VSS at the north-east corner and VDD at the
south-east corner. The far end of the east side is then about 1,530 um
along the 10 um TopMetal1 and TopMetal2 ring from that rail's east pad and
about 680 um from its pad on the adjoining edge, and the mesh of 14.5
feeds the core between them. The core of release 1.2 took about 40 mW
(90.1 mW in all, 50.4 mW of it in the pads) and dropped 2.9 mV, 0.24 % of
the supply, with its east pads in place. The derivative's logic and macros
are the same, and its drop is expected under 0.5 %, against the limit of 3 %
on each rail; on the trial route the sign-off's static analysis gave
0.27 % on each rail (run 23). The I/O supply is unchanged: the east edge
keeps the release's two IOVDD and two IOVSS pads for its 15 outputs, each
of which drives 10 pF at up to 100 MHz (3.3 mA on average at 3.3 V for
``dac_clk``, at most as much for a data bit), and the I/O ring joins all
ten I/O supply pads through the fillers.

14.4 Macros and logic regions
-----------------------------

The macros keep their orientation rule (11.2): pins face the logic that
uses them. In the release, pairs of macros side by side across the core
left 302 um open in each row, and every wire between the bands used those
openings. In the derivative two 256x32 macros side by side take 1,406 um
of the 1,529 um core, which leaves 123 um, and the two fit RAMs do not fit
side by side (1,569 um). Three trial floorplans with rows (run 22,
trials a to c) carried 726 to 1,411 nets across a row of 256x32 macros
and global routing overflowed by 1,176 to 3,615 tracks in those 123 um
openings and in the margins beside the core. The derivative therefore
keeps pairs only on the south and north edges, where no logic lies
beyond them, and stands the other four macros in one column on the west,
each pair back to back, so that a line across the core crosses one macro
at most.

=================  ====================  ================  ===========  ==========
Macro              Place                 y, um (bottom)    Pins face    Height
=================  ====================  ================  ===========  ==========
``u_cap_ram[0]``   south edge, west      355.32            north        385.37
``u_cap_ram[1]``   south edge, east      355.32            north        385.37
``u_fit_ram[1]``   west column           899.64            south        64.36
``u_fit_ram[0]``   west column           975.24            north        64.36
``u_offset_ram``   west column           1,205.82          south        136.97
``u_hist_ram[0]``  west column           1,353.24          north        136.97
``u_hist_ram[1]``  north edge, west      1,742.58          south        136.97
``u_hist_ram[2]``  north edge, east      1,742.58          south        136.97
=================  ====================  ================  ===========  ==========

The column stands 40 um off the west side of the core, which leaves the
ADC lines and the wires along the west pads a passage beside it. A line
across the fit RAMs leaves 695 um open east of them and one across the
offset and history RAMs 777 um. The east half of the core is open from
the capture RAMs to the north history RAM, for the drive, its DAC
registers along the east pads and the filter.

The data flow decides the regions. The ADC enters on the west, and the
front end lies between the fit RAMs and the offset RAM, whose pins face
it, beside ADC pads 8 and 9 and within 700 um of the other west pads. The
filter and drive lie in the band that ``u_hist_ram[0]`` closes from the
south and ``u_hist_ram[1:2]`` from the north, and spread east of the
column, where the DAC registers stand by their pads. The transform, the
lanes and the capture lie above the capture RAMs, whose pins face them,
and the fit lies beside its RAMs next to the transform that feeds its
envelopes. The register file and the ring interface lie in the upper east,
near the north pads.

Halos are 10 um across a row and 25 um along it. The release's 40 um halos
on the six pin edges in the west column's height (the top of
``u_cap_ram[0]``, both edges of each back-to-back pair facing out, and the
bottom of ``u_hist_ram[1]``) would take 240 um, 90 um more, and the open
side of the column replaces the release's channels. The channels between
the edge pairs, 138 um at the south and 103 um at the north, carry soft
placement blockages, since the capture row's channel, open to logic in
trial g, filled with cells, the fit's among them, whose wires could leave
it only by its mouth. The north signal pads but ``rclk`` face the north
history RAMs, so the ring and trigger wires reach the logic through the
north channel or beside the RAMs' outer ends. The three clock gates stand
on the core's vertical centre line, 20 um above the filter band's lower
edge on the west.

The heights of the west column add up to the core's 1,527.12 um as
below, halos included.

=========================================  =========
Part                                       um
=========================================  =========
``u_cap_ram[0]`` and halo                  410.37
Rows for the capture and lanes             108.95
``u_fit_ram[1:0]``, gap and halos          189.96
Rows for the front end and fit             116.22
``u_offset_ram``, ``u_hist_ram[0]``, gap   334.39
and halos
Filter band                                202.37
``u_hist_ram[1]`` and halo                 161.97
Above ``u_hist_ram[1]``                    2.89
=========================================  =========

At global route in trial i, 0.647 mm2 of cells stand on 1.126 mm2 of
rows, 57.5 %, or 61.5 % of the 1.052 mm2 outside the two soft-blocked
channels, and every other region between macro edges taller than 20 um
is 55 to 63 % full. The routed filter band of release 1.2 was 58 % full.

14.5 Power grid
---------------

The grid is the release's (12.1), re-derived for the smaller core. The
core ring is 10 um wide on TopMetal1 and TopMetal2, 4 um outside the
core, with 5 um between VDD and VSS, which keeps TopMetal2's 5 um spacing
beside lines wider than 5 um. VDD and VSS stripes of 8 um alternate, each
net at a 100 um pitch from 50 um inside the core edge, which gives 30
vertical TopMetal1 and 30 horizontal TopMetal2 stripes, 42 um apart.
Metal1 rails join TopMetal1, and 2 um Metal5 straps at a 20 um pitch cross
every macro and join TopMetal1. The core takes about 33 mA on each rail
at the typical corner, fed at four pads a rail; the sign-off's static
analysis gives the drop.

14.6 Clock tree and converter lines
-----------------------------------

bclk enters at the west pad, centred 1,512 um above the die's south edge,
and its trunk runs 45 um to the core edge, about 25 um north and 750 um
east to the three gates at (1,115, 1,535) um, about 820 um in all. The
flow's limit of 450 um between trunk buffers, which gave the release
three buffers about 310 um apart, gives two here: one halfway, about
410 um from the pad, and one beside the gates. The insertion budget
is the release's, 0.2 ns of pad, 0.6 ns of trunk, 0.3 ns of gate and 1.5
to 2 ns of tree within the 3.5 ns from the bclk pad to every sink, and
the skew limits are those of 1.1. The trees below the gates keep the
release's fanout of 8 and 400 um buffer spacing, and the constraints
plan 3.5 ns of insertion and 9.7 ns to the ``dac_clk`` pin until the
tree is built.

The bclk reset leaves its synchronizer through the grade's tree (13.2),
clustered within the bands between macro edges, to its 1,959 register
resets.

The converter lines are the release's. Each ADC pin runs through four
``dlygate4sd3`` to its sample register, and line and register are placed
in one row by the pad, or in the nearest free row where the pad faces a
macro: ``adc_data[0:4]`` above ``u_cap_ram[0]``, ``adc_data[6:7]`` beside
the fit RAMs and ``adc_data[10:11]`` below ``u_hist_ram[1]``. The
``dac_clk`` line is the RTL's two ``dlygate4sd3`` and ``buf_4`` after the
inverter, and each DAC register is placed at its pad's core pin or, for
``dac_data[0:2]`` and ``dac_data[12:13]``, in the nearest free row. At
global route in trial i, with those places, the ADC window kept 2.10 ns
of setup and 2.17 ns of hold, the least over its 13 pins and three
corners, against the 1.0 ns each side of 1.1; the DAC pins kept 1.54 ns
of setup and 1.09 ns of hold over their budgets. The sign-off's slack
check judges every pin at every corner, and the ADC margin is checked pin
by pin on the sign-off's extraction.

14.7 Scan
---------

The four chains hold the 4,213 flops, ``FB_TRIP`` among them, as 1,053,
1,053, 1,053 and 1,054, and a shift takes 1,054 cycles. A chain is
ordered by clock domain, with a lockup latch where it passes from one
clock tree to another, as in 8.1.

14.8 Spare-cell groups
----------------------

The groups are those of 11.4, placed by ECO 1's row plan on the
derivative's runs of rows at a pitch of 230 um. On the floorplan of trial
i that gives 32 groups, 448 cells and about 6,560 um2. The bound of 11.4
taken segment by segment does not hold here: the 776 by 334 um segment
east of the offset and history RAMs gets three groups 259 um apart, and
its corners lie 211 um from them. Counting the groups of the neighbouring
runs, no point of a row lies farther than 178.4 um from a group, against
the 200 um allowed; at the release's 250 um the plan gives 29 groups and
184.3 um. The 230 um pitch was chosen for trial c, whose filter band left
207 um at 250 um, and is kept for the margin. ``scripts/spare_plan.py``
lists the centres for a floorplan DEF. The layout places the groups after
the clock tree and then measures every register against the nearest
group's cells, as 11.4 asks, and stops on one farther than 200 um; in
trial i the farthest register lay 172.7 um from a group.

14.9 Hold
---------

Hold is repaired at the tree stage in the functional mode with a 0.1 ns
margin, then in a session of its own under the shift constraints, and
once more on the extracted routes. Unlike the releases, that last repair
holds both modes at both corners in one session, with a 0.08 ns margin,
so that shift hold at ``ring_din`` and at the ADC pins is not left to the
tree stage's estimate. The ECO stage of the closure repairs hold in both
modes as well.

14.10 Expected slack
--------------------

The derivative aims at +0.5 ns of setup (5 % of the bclk period) and
+0.05 ns of hold on every path group. The table gives the worst slack of
each clock and path group at global route in trial i, at the slow corner
for setup and the fast corner for hold, and the converter windows as the
least over the three corners. In the releases setup read better after
extraction than at global route, so sign-off is expected to keep every
setup figure over +1.0 ns, and the route stage's repair to lift every
hold figure to +0.05 ns or more in both modes.

====================================  ==========  ==========
Group                                 Setup       Hold
====================================  ==========  ==========
bclk, worst path (filter taps)        +1.534      +0.101
hclk                                  +1.985      +0.107
qclk                                  +4.426      +0.126
Filter products                       +1.859      +0.173
Filter adder tree                     +1.874      +0.141
Drive multiplier                      +1.848      +0.164
SRAM read into output registers       +3.224      +1.756
Register inputs of the SRAMs          +6.648      +0.101
DAC registers to the DAC pins         +1.536      +1.090
ADC pins into the sample registers    +2.097      +2.166
bclk reset, recovery and removal      +6.721      +0.465
Scan shift, bclk                      +7.741      +0.101
====================================  ==========  ==========
