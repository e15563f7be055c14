.. ===========================================================================
.. interface.rst  Kangasala-CBF ports, registers and ring frames
.. ===========================================================================

=========================
Kangasala-CBF interface
=========================

This document defines what is seen at the pins of ``kcbf_chip``: the
ports, the register ring frame, the register map, and the outcome wherever
two requests can meet on one address or resource. Function and timing
inside the chip are given in the Kangasala-CBF datasheet.

1. Ports
========

1.1 Signal ports
----------------

Every signal port has a pad cell of the kit's I/O library. The table below
lists them by edge.

====================  =====  ===  =====================  ============================================
Port                  Edge   Dir  Pad cell               Function
====================  =====  ===  =====================  ============================================
``bclk``              west   in   sg13g2_IOPadIn         bunch clock, ADC forwarded clock, 100 MHz
``adc_data[11:0]``    west   in   sg13g2_IOPadIn         ADC sample, two's complement
``adc_rev``           west   in   sg13g2_IOPadIn         revolution marker, high with bunch 0
``dac_data[13:0]``    east   out  sg13g2_IOPadOut30mA    DAC word, two's complement
``dac_clk``           east   out  sg13g2_IOPadOut30mA    DAC clock, bclk inverted and delayed
``rclk``              north  in   sg13g2_IOPadIn         ring clock, 10 MHz
``ring_din[3:0]``     north  in   sg13g2_IOPadIn         ring nibble in
``ring_fin``          north  in   sg13g2_IOPadIn         ring frame marker in
``rclk_out``          north  out  sg13g2_IOPadOut16mA    ring clock to the next chip
``ring_dout[3:0]``    north  out  sg13g2_IOPadOut16mA    ring nibble out
``ring_fout``         north  out  sg13g2_IOPadOut16mA    ring frame marker out
``trig_capture``      north  in   sg13g2_IOPadIn         capture trigger, asynchronous
``trig_excite``       north  in   sg13g2_IOPadIn         excitation burst trigger, asynchronous
``rst_n``             south  in   sg13g2_IOPadIn         chip reset, low active, asynchronous assert
``test_mode``         south  in   sg13g2_IOPadIn         scan test mode
``scan_en``           south  in   sg13g2_IOPadIn         scan shift enable
``scan_in[3:0]``      south  in   sg13g2_IOPadIn         scan chain inputs
``scan_out[3:0]``     south  out  sg13g2_IOPadOut16mA    scan chain outputs
====================  =====  ===  =====================  ============================================

1.2 Supply pads
---------------

Each edge carries one core supply pair (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) and one I/O supply pair (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``). The east edge carries a second I/O supply pair
for the fifteen 30 mA outputs. That gives 54 signal pads and 18 supply
pads, 72 in all.

1.3 Timing at the pins
----------------------

The budgets below are given at the pins at the slow corner, with 10 pF on
every output.

==============  =================================================================
Interface       Budget
==============  =================================================================
ADC             ``adc_*`` change 2.0 to 5.0 ns after ``bclk`` rises
DAC             ``dac_data`` 4.0 ns setup and 1.0 ns hold to ``dac_clk`` rising
Ring in         ``ring_din``, ``ring_fin`` valid 45 ns after ``rclk`` rises
Ring out        ``ring_dout``, ``ring_fout`` valid 50 ns before the next ``rclk_out`` rise
Triggers        asynchronous, at least 3 bclk cycles high and 3 low
Scan            shift at 25 MHz on ``bclk``, 10 ns input budget, 10 ns output budget;
                on the 125 MHz grade the ADC pins change 2.0 to 10.0 ns after
                ``bclk`` rises
==============  =================================================================

On the 125 MHz grade bclk runs at 8 ns, and the ADC data change 2.0 to
5.0 ns after ``bclk`` rises as before, so they are stable for 5.0 ns of
each cycle. The other budgets are the same on both grades.

2. Register ring
================

2.1 Frame
---------

A frame is 42 nibbles, one per rclk cycle, sent most significant nibble
first. ``ring_fin`` is high with nibble 0 and low otherwise. Each chip
registers ``ring_din`` and ``ring_fin`` on the rising edge of ``rclk`` and
drives them one cycle later on ``ring_dout`` and ``ring_fout``, changed
only where the table below says so. Between frames the nibbles are
forwarded unchanged. rclk may stop between frames, and the ring resumes at
its next edge.

======  ===========  ============================================================
Nibble  Field        Use
======  ===========  ============================================================
0       HOP          bit 3: served; bits 2:0: hops to go
1       CMD          1: read, 2: write, other values: no operation
2-4     ADDR         12-bit register address
5-12    WDATA        32-bit write data, ignored by reads
13-32   WAIT         20 nibbles, forwarded unchanged
33-40   RDATA        32-bit read data, written by the chip that serves the frame
41      STATUS       written by the chip that serves the frame
======  ===========  ============================================================

A chip serves a frame when HOP arrives with bit 3 = 0 and bits 2:0 = 0,
and forwards HOP as 8. With bit 3 = 0 and bits 2:0 > 0 it forwards HOP
minus 1. With bit 3 = 1 it forwards HOP unchanged. The sender sets STATUS
to F, so a frame that no chip served returns with F.

The chip that serves a frame replaces RDATA and STATUS on its output. For
a write, and for any status other than OK, RDATA is 0. A ``ring_fin`` high
inside a frame starts a new frame.

2.2 Status codes
----------------

The status codes are listed below.

====  ===========  ========================================================
Code  Name         Meaning
====  ===========  ========================================================
0     OK           access done
1     RESET        the core is in reset, the access was not done
2     TIMEOUT      the core did not answer in time, the access may be done
3     BUSY         an earlier access has not been answered, not done
4     BAD_ADDR     no register at this address, nothing done
5     BAD_CMD      CMD is not read or write, nothing done
F     NONE         no chip served the frame
====  ===========  ========================================================

2.3 Access timing
-----------------

A core access is passed on after WDATA has arrived, and must be answered
before RDATA is sent, 20 rclk cycles later. A table write is answered when
it is posted (section 4.2). A result read waits for the fit engine for at
most one update. The time-out follows the rules of the datasheet: after a
TIMEOUT the chip answers BUSY until the late answer has arrived, and
discards it.

Accesses to the ring interface's own registers (``0xFFx``) are served in
rclk and never time out. A write to ``CORE_RESET`` takes effect at the rclk
edge that takes its last WDATA nibble. The frame that clears the bit can
start in the next cycle at the earliest, so a core reset lasts at least 13
rclk cycles. The Kangasala-CBF datasheet (section 3.1) gives what the core
reset clears and how long after it core accesses are answered RESET.

3. Register map
===============

3.1 Map
-------

Addresses are word addresses. Every register is 32 bits, unused bits read
0, and writes to read-only registers are ignored with status OK. An access
to an address not listed answers BAD_ADDR. The table below gives every
register with its reset value.

===============  ===================  ======  ==========  ===================================================
Address          Name                 Type    Reset       Fields
===============  ===================  ======  ==========  ===================================================
0x000            ID                   RO      0x4B434246  chip identifier
0x001            CONFIG               RO      L           bits 3:0: ``NUM_LANES``
0x002            CTRL                 RW      0           bit 0 FB_ON, bit 1 EXC_ON0, bit 2 EXC_ON1,
                                                          bit 3 CAPTURE_AUTO, bit 4 FB_TRIP (note 3),
                                                          bit 8 REALIGN (reads 0)
0x003            STATUS               RO/W1C  0           bit 0 ALIGNED, bit 1 MARKER_ERR (write 1 clears),
                                                          bit 2 CAPTURE_BUSY, bit 3 XFORM_BUSY,
                                                          bit 4 FIT_BUSY, bit 5 TABLE_BUSY (note 4)
0x004            REVISION             RO      0x00000104  bits 15:8 MAJOR, bits 7:0 MINOR (note 2)
0x005            MARKER_ERRORS        RO      0           bits 15:0, saturating
0x006            TRIGGER_IGNORED      RO      0           bits 15:0, saturating
0x007            OVERRUNS             RO      0           bits 15:0, saturating
0x008            CAPTURE_ABORTS       RO      0           bits 15:0, saturating
0x009            CAPTURES             RO      0           bits 15:0, wrapping
0x00A            XFORM_CYCLES         RO      0           bits 15:0, last capture
0x00B            RESULT_SEQ           RO      0           bits 15:0, wrapping
0x00C            RESULT_VALID         RO      0           bit m: slot m of the current bank is valid
0x00D            CLOCK_PHASE          RO      0           bits 1:0: phase counter as the last marker was
                                                          loaded (datasheet, 4.2)
0x010-0x017      FIR_COEF0-7          RW      0           bits 15:0, two's complement
0x018, 0x01A     EXC_FREQ0, 1         RW      0           bits 23:16 mode (note 5), bits 15:0 tune
0x019, 0x01B     EXC_AMP0, 1          RW      0           bits 11:0, unsigned
0x01C            EXC_BURST            RW      0           bits 15:0, turns
0x01D            CAPTURE_INTERVAL     RW      note 1      bits 15:0, turns
0x01E            TUNE                 RW      0           bits 15:0, fraction of a turn
0x01F            FIT_RHO              RW      0xFAE1      bits 15:0, fraction of 2^16
0x020            FIT_THRESHOLD        RW      0x0010      bits 15:0, units of 2^16 in abs(z0)^2
0x021            FIT_P_MIN            RW      0x0004      bits 15:0, P in units of 2^-44
0x022            FIT_P_MAX            RW      0xFFFF      bits 15:0
0x023            FIT_P_INIT           RW      0x4000      bits 15:0
0x040-0x05F      MODE_TABLE0-31       RW      m           bits 7:0, mode number of slot m (note 5)
0x100-0x1FF      OFFSET_TABLE0-255    WO      0           bits 13:0 as the table word, reads 0
0x200-0x21F      RESULT_RE0-31        RO      0           λ real part, 24 bits sign-extended, 22 fraction bits
0x220-0x23F      RESULT_IM0-31        RO      0           λ imaginary part, as RESULT_RE
0x240-0x25F      ENVELOPE_RE0-31      RO      0           z(7) real part, 24 bits sign-extended
0x260-0x27F      ENVELOPE_IM0-31      RO      0           z(7) imaginary part
0xFFE            RING_TIMEOUTS        RO      0           bits 15:0, time-outs answered, saturating (rclk)
0xFFF            CORE_RESET           RW      0           bit 0: core reset (rclk)
===============  ===================  ======  ==========  ===================================================

Note 1: 320, 224, 160 or 144 for 2, 3, 4 or 5 lanes.

Note 2: ``REVISION`` exists from release 1.1 on. It reads 0x00000101
(1.1) on a release 1.1 die, 0x00000102 (1.2) on a release 1.2 die and on
the 125 MHz grade of release 1.3, and 0x00000104 (1.4) on a release 1.4
die, on the 125 MHz grade of release 1.5 and on the compact derivative.
On a release 1.0 die address 0x004 is not mapped and answers BAD_ADDR, so
software tells the releases apart by the status and value of that read,
and the grades by the part marking. The
value is set by tie cells in the layout and is not a register: it reads
the same right after ``rst_n`` and after a core reset. Like every
read-only register, a write to it is ignored and answered OK, and during
the core reset an access to it is answered RESET.

Note 3: ``FB_TRIP`` exists from release 1.2 on; on release 1.0 and 1.1
dies bit 4 of ``CTRL`` is not stored and reads 0. While ``FB_TRIP`` and
``STATUS.MARKER_ERR`` are both 1, the register file clears ``FB_ON`` at
every qclk edge, and a write of ``FB_ON`` = 1 does not take. It samples
``MARKER_ERR`` at each qclk edge, so ``FB_ON`` is cleared 2 to 5 bclk
cycles after the ADC registers load the sample that carries the marker
error. A read answered at the qclk edge that clears ``FB_ON`` still
returns ``FB_ON`` = 1; reads answered later return 0. The drive stops
adding the filter term from the next configuration copy (datasheet,
sections 4.5 and 4.7, for the bound). Once software has
cleared ``MARKER_ERR`` (write 1 to ``STATUS`` bit 1), a later write of
``FB_ON`` takes as before. With ``FB_TRIP`` at 0 the chip behaves as
release 1.1. ``rst_n`` and the core reset clear ``FB_TRIP`` with the rest
of ``CTRL``. A write of ``CTRL`` counts with the ``FB_TRIP`` value that it
writes: written together with ``FB_ON`` = 1 while ``MARKER_ERR`` is 1,
``FB_TRIP`` = 1 leaves ``FB_ON`` at 0, and ``FB_TRIP`` = 0 lets it take.

Note 4: ``CAPTURE_BUSY`` is 1 from the turn start at which a capture
starts until its last sample, or until the sample at which it is aborted.
``XFORM_BUSY`` is 1 from the start of a transform's set-up until its drain
ends, six hclk edges after the release of its RAM (datasheet, 5.2).
``FIT_BUSY`` is 1 from the first qclk edge after a set of envelopes
arrives until the fit has finished that set, so it is 0 between the sets
of a capture. After the last set of a capture it stays 1 until the bank
switch that publishes the results.

Note 5: A mode number above 175 is stored as written and enters the step
formula of the datasheet (section 4.5) as written.

The configuration registers are read by the bclk logic at the start of
every turn, so all bunches of a turn use one set. ``MODE_TABLE``,
``TUNE`` and the ``FIT_*`` registers written while a capture is
transformed or fitted may be used for part of that capture, and are fully
used from the next one. Fields read back zero-extended.

4. Shared resources
===================

4.1 Outcomes
------------

Where two requests can meet on one address or resource, the outcome is
fixed as below.

=======================================  ===================================================================
Requests that meet                       Outcome
=======================================  ===================================================================
Offset table: ring write and front-end   The write waits in the pending slot. While the counter is ALIGNED
read of the same word                    it goes to port A in the cycle after port B read that word, so the
                                         read of that turn gets the old word and the next turn's read the
                                         new one. Outside ALIGNED it goes at once, in the first cycle in
                                         which port B does not read that word.
Offset table: two ring writes            The second is held by the register file until the slot is empty.
Offset table: ring write during the      The write waits until the clear has ended, then as above.
clear after reset
Fit RAM: engine and ring result read     The engine goes first. The read is served in the next free cycle,
                                         and returns the current bank, which the engine never writes.
Fit RAM: publication and ring read       A read before the bank switch returns the old set, one after it
                                         the new set. ``RESULT_SEQ`` tells the sets apart.
Trigger edges between two turn starts    They count as one trigger at the later turn start. It starts one
                                         capture, or, outside ALIGNED, is dropped and counted once in
                                         ``TRIGGER_IGNORED``.
Trigger and the turn start at which a    The trigger is taken by that capture and not counted.
due capture starts
Trigger during a capture                 Every edge from the turn start at which the capture starts is
                                         ignored and counted in ``TRIGGER_IGNORED``.
Trigger edge and ``rst_n`` or a core     An edge before or during the reset is discarded, and a level held
reset                                    across the release is no edge (datasheet, 3.2).
Automatic capture due while another      Skipped and counted in ``OVERRUNS``.
capture runs, or any capture due while
its RAM is held
Marker error or counter move during      The capture is aborted, counted in ``CAPTURE_ABORTS`` and never
a capture                                transformed.
``REALIGN`` and the marker check at the  ``REALIGN`` applies after the check: an error there counts as
edge where it takes effect               usual, the sample checked there is in SEEK, and the next marker
                                         loads the counter.
Ring access while the core is in reset   Answered RESET, not done.
Ring access after a time-out, before     Answered BUSY, not done.
the late answer
Ring write to CTRL.REALIGN while         The counter returns to SEEK, and the running capture is aborted and
a capture runs                           counted in ``CAPTURE_ABORTS``.
Register write and the turn start        The turn start is the configuration copy at edge -4 of the
                                         bunch-0 sample (datasheet, 4.5). A write answered at a qclk edge
                                         before it is used from that turn, otherwise from the next.
Ring write of ``CTRL`` with ``FB_ON`` =  The write's own ``FB_TRIP`` bit decides: ``FB_ON`` stays 0 if the
1 in the qclk cycle in which the trip    write leaves ``FB_TRIP`` at 1, and takes the written 1 if the
clears it                                write sets ``FB_TRIP`` to 0 (note 3 of 3.1). ``FB_TRIP`` takes the
                                         written value either way.
Ring read of ``CTRL`` at the qclk edge   The read returns the old ``FB_ON`` (1) with ``FB_TRIP`` = 1, since
that clears ``FB_ON``                    the answer and ``FB_ON`` load at the same edge. Reads answered at
                                         later edges return ``FB_ON`` = 0.
``FB_TRIP`` written to 1 while           ``FB_ON`` is 0 from that write on, whatever value of ``FB_ON``
``MARKER_ERR`` is already 1              the write carries; the drive takes the 0 at the next turn start.
Clear of ``MARKER_ERR`` and a new        The ``STATUS`` write answered at qclk edge Q0 clears
marker error                             ``MARKER_ERR`` at bclk edge Q0 + 1. An error that sets
                                         ``MARKER_ERR`` at edge Q0 + 1 or later wins: it stays 1 and the
                                         trip stays in force. An error that set it at edge Q0 or before
                                         is cleared with it (``MARKER_ERRORS`` still counts it), and the
                                         trip is released.
Trip during a capture                    The marker error aborts the capture as above; the trip changes
                                         nothing in capture, transform or fit, and ``FB_ON`` = 0 takes
                                         effect at the next turn start as any ``FB_ON`` write does.
Read of ``CTRL`` during the core reset   Answered RESET, not done. The first read after the core reset
                                         returns 0: ``FB_TRIP`` and ``FB_ON`` are cleared with ``CTRL``.
=======================================  ===================================================================

4.2 Posted table writes
-----------------------

A write to ``OFFSET_TABLE`` is answered OK once it is in the front end's
pending slot. It reaches the RAM within 177 bclk cycles of entering the
slot, whatever the bunch counter does (datasheet, 4.3). Status bit
``TABLE_BUSY`` is 1 while a table write is pending or the clear after reset
is running.
