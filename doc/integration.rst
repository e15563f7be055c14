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

5. Hand-off views
=================

The hand-off views are written from the final routed database and the
filled GDS by ``make views``, which places them in ``build/views`` and
reads each of them back. The table below lists the views, where a corner
is named slow, typ or fast.

============================  ============  ========================================  ========================================
File                          Corner, mode  Made by                                   Valid for
============================  ============  ========================================  ========================================
``kcbf_chip.gds``             all           copy of the filled GDS with pad ring,     mask data, the file that sign-off judges
                                            bond pads and seal ring
``kcbf_chip.lef``             all           ``write_abstract_lef`` with every         package and board placement by the bond
                                            occupied metal blocked                    pads on TopMetal2
``kcbf_chip_<corner>.lib``    each corner,  ``write_timing_model`` on the corner's    timing at the chip's pins in operation
                              func          SPEF
``kcbf_chip.v``               all           ``write_verilog``                         timing and gate-level simulation
``kcbf_chip_pg.v``            all           ``write_verilog -include_pwr_gnd``        tools that need the supply connections
``kcbf_chip_<corner>.spef``   each corner   ``extract_parasitics`` with the           flat timing of ``kcbf_chip.v``
                                            platform's rules, ``write_spef``
``kcbf_chip_func.sdc``        func          ``write_sdc`` after ``read_sdc`` and      timing of the routed netlist in
                                            ``set_propagated_clock``                  operation
``kcbf_chip_shift.sdc``       shift         as for func                               timing of the routed netlist in scan
                                                                                      shift
============================  ============  ========================================  ========================================

Each corner reads the libraries below. Its wire capacitance is that of the
nominal extraction times the factor in the last column, as in sign-off.

======  ==================================  ==================================  ================  =======
Corner  Standard cells                      Pads                                SRAM              Wire C
======  ==================================  ==================================  ================  =======
slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``sg13g2_io_slow_1p08V_3p0V_125C``  slow_1p08V_125C   1.12
typ     ``sg13g2_stdcell_typ_1p20V_25C``    ``sg13g2_io_typ_1p2V_3p3V_25C``     typ_1p20V_25C     1.00
fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``sg13g2_io_fast_1p32V_3p6V_m40C``  fast_1p32V_m55C   0.88
======  ==================================  ==================================  ================  =======

The SRAM views are the kit's. Its SRAM Liberty is a model that was not
characterised for this chip, so every Liberty or SPEF figure that rests on
it, such as a macro's pin loads, its arcs and the paths through it, is an
estimate of the macro timing. The read-back marks a worst path through an
SRAM as resting on the SRAM model.

Fill cells, pad fillers, corner cells and bond pads are physical only.
They are left out of both netlists, and the GDS holds them. The pad
fillers, corners and bond pads, which have no timing view, are also taken
out before extraction, so that the SPEF names only pins of the netlists. A
port's net then holds 0.02 pF between bond pad and pad cell, and the
board's load is the 10 pF of ``set_load`` in the constraints. Over the
chip, the router's extraction gives about 3 % more wire capacitance than
the sign-off's own.

The timing models are written from the functional constraints with the
clocks propagated, one corner at a time, because with several corners
loaded the fast model takes the slow corner's clock-to-output delays. The
constraints drive the inputs by ``set_input_transition`` and hold no
``set_driving_cell``, which the model would count into every arc. The
model leaves out path exceptions with ``-through`` or ``-to``, such as the
ring crossing bounds and the false path to ``scan_out``, so it can be
tighter than the chip on those paths.

Every view is read back by the tool an integrator would use on it, and
``make views`` fails where a read fails. The table below gives the checks.

================  =======  ================================================================
Views             Reader   Failure
================  =======  ================================================================
GDS               KLayout  a read error, a top cell other than ``kcbf_chip``, an outline
                           other than the die, a bond-pad or terminal label count other
                           than the 72 pads, or a kit layer without shapes
LEF               KLayout  a read error, an outline other than the die, a terminal count
                           other than 72, an unblocked metal, or a GDS terminal label off
                           the LEF terminal of its name
Liberty, netlist  OpenSTA  any warning or error in reading or linking, a model pin that
                           differs from the netlist's port, or a model without arcs
SPEF              OpenSTA  any warning or error in reading, or a loaded driver that is
                           not fully annotated
SDC               OpenSTA  any warning or error in reading, an object that matches
                           nothing, a generated clock that its source does not reach, or
                           a combinational loop
================  =======  ================================================================

Each corner is read in both modes with the netlist without supplies, and
the netlist with supplies once, at the typical corner in the functional
mode. The timer has no supply pins, so its warnings at the supply
connections of that netlist are counted apart. A driver whose net has no
load is never routed and has no parasitics, and these drivers are counted
apart too. ``make views-damaged`` reads a LEF with a broken line, a LEF
without a pin, a SPEF cut in half, an SDC that names a port the chip lacks
and a model with a renamed pin, and it fails unless each of them fails its
read-back.
