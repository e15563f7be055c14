.. ===========================================================================
.. integration.rst  Notes for chip and board integration
.. ===========================================================================

==================================
Kangasala-CBF integration notes
==================================

1. Hand-off
===========

Kangasala-CBF is delivered as a complete chip with its pad ring, so it is
integrated on a board and in the ring's chain of three chips, not in a
larger die. The hand-off holds the GDS, the constraints of both modes, the
pad list of the Kangasala-CBF interface document and the run records. The
views are rebuilt from the repository by make, never taken from a
committed database.

2. Modes and constraints
========================

The chip has two timing modes. The table below names the constraint file
of each.

=====  ===============================  =========================================
Mode   File                             Case analysis
=====  ===============================  =========================================
func   ``constraints/kcbf_func.sdc``    ``test_mode`` = 0, ``scan_en`` = 0
shift  ``constraints/kcbf_shift.sdc``   ``test_mode`` = 1, ``scan_en`` = 1
=====  ===============================  =========================================

``constraints/kcbf_flow.sdc`` is used by synthesis and layout. It leaves
``test_mode`` and ``scan_en`` free, holds the test multiplexers of the ring
clock and the resets in their functional position, and gives the clocks
their planned insertion delay until the clock tree is built.

Every output is loaded with 10 pF. The output pads' own Liberty limits lie
below that load, and sign-off holds their outside pins to the range of
their tables instead.

3. Board
========

* ``bclk`` must run whenever the feedback is used. The ADC data must change
  2.0 to 5.0 ns after its rising edge at the pins.
* The DAC samples on the rising edge of ``dac_clk``, which is bclk inverted
  and delayed by about 1.5 ns on the chip.
* ``rclk`` and the ring pins chain the three chips: each chip's
  ``rclk_out``, ``ring_dout`` and ``ring_fout`` drive the next chip's
  ``rclk``, ``ring_din`` and ``ring_fin``, and the last chip returns to the
  controller.
* ``test_mode`` and ``scan_en`` are tied low in operation.
* ``rst_n`` must be held low for at least 1 us with both clocks running.

4. Software
===========

After ``rst_n`` or a core reset, software writes the configuration and the
offset table, waits for ``STATUS.TABLE_BUSY`` to clear, and then sets
``CTRL``. Results are read as one set by reading ``RESULT_SEQ``, the
ratios, and ``RESULT_SEQ`` again, and repeating if it changed. A ratio
gives the growth per turn as its magnitude and the tune as its angle.
