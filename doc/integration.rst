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
larger die. Release 1.0 hands over the filled GDS, the constraints of both
modes, the pad list (Kangasala-CBF pad list), the run records and the
views of section 9. The views are rebuilt from the repository by
``make views``, never taken from a committed database. Figures in these
notes come from run 11, the release layout, unless another run is named.

2. Supplies
===========

The core runs from VDD and VSS at 1.2 V, the pad ring from IOVDD and IOVSS
at 3.3 V. Each side of the die carries one core supply pair, and the I/O
supply pairs are listed below by side.

=====  ================  ================  ==========================================
Side   Core pads         I/O pads          Serves
=====  ================  ================  ==========================================
West   VDD, VSS          IOVDD, IOVSS      ADC inputs and bclk
East   VDD, VSS          2 x IOVDD, IOVSS  the 15 DAC outputs (30 mA), split in two
North  VDD, VSS          IOVDD, IOVSS      triggers and the ring
South  VDD, VSS          IOVDD, IOVSS      reset, test and scan pins
=====  ================  ================  ==========================================

The core supply ring joins the four core pairs, and a mesh on TopMetal1
and TopMetal2 feeds the cells and the SRAMs (datasheet, section 12.1). The
chip draws about 90.1 mW at the typical corner with the bench's
activity, of which 50.4 mW in the pads. The static IR drop is 0.24 %
of the core supply, against a limit of 3 %.

3. Reset sequence
=================

The resets and their minimum lengths are listed below (datasheet,
section 3.1).

==================  =====================================  ==================================
Reset               Clears                                 Minimum length
==================  =====================================  ==================================
``rst_n`` low       every register of the chip             1 us, with bclk and rclk running
``CORE_RESET`` = 1  bclk, hclk and qclk logic              13 rclk cycles (1.3 us)
==================  =====================================  ==================================

At power-up ``rst_n`` is held low until both supplies and both clocks are
stable, then for at least 1 us more. The core reset is written over the
ring and cleared by the next frame, which cannot come sooner than 13 rclk
cycles later. A core access decided (at the rclk edge that takes its last
WDATA nibble) while the bit is set, or at one of the 16 rclk edges after
the edge that clears it, is answered ``RESET``. One decided later is passed
on. Software then writes the configuration and the offset table as in
section 8.

4. Modes and constraints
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

A tester holds ``test_mode`` and ``scan_en`` high to shift, and shifts on
bclk at 25 MHz with 10 ns budgets at the scan pins. ``test_mode`` opens
every clock gate, sends bclk through the ring clock mux and passes
``rst_n`` around the reset synchronizers. The ring clock mux is not free
of glitches, so ``test_mode`` must change while bclk and rclk are low.
The four chains hold 1,053 flops each, so a load or unload takes 1,053
cycles. A capture lowers ``scan_en`` for one bclk pulse. After test the
tester lowers ``scan_en`` and ``test_mode`` and applies ``rst_n``, since
the registers hold scan data.

Every output is loaded with 10 pF. The output pads' own Liberty limits lie
below that load, and sign-off holds their outside pins to the range of
their tables instead.

5. Clocks
=========

bclk enters at the west pad, runs through a trunk of three strong buffers
to the three clock gates at the core centre, and fans out below each gate
in a tree with a fanout of at most 8. The figures below are those of the
release layout at the slow corner, where the insertion delay is largest,
and the largest skew over the three corners.

==================================  ============  ============
Figure                              Measured      Target
==================================  ============  ============
Insertion delay, bclk pad to sink   2.228 ns      3.5 ns
Skew within a domain                0.101 ns      0.6 ns
Skew across a crossing (bound)      0.155 ns      0.8 ns
``dac_clk`` pin after falling bclk  9.27 ns       none
==================================  ============  ============

``dac_clk`` is bclk inverted and delayed on the chip, and the DAC registers
share its clock branch. ``rclk_out`` is the ring clock after the ring clock
mux. hclk and qclk are gated copies of bclk (one pulse in two and one in
four) and never leave the chip.

6. Floorplan
============

The picture below shows the routed release layout. The macro rows are,
from south to north: ``u_cap_ram[0:1]``, then ``u_offset_ram`` and
``u_hist_ram[0]``, then ``u_hist_ram[1:2]``, then ``u_fit_ram[0:1]``
along the north edge (datasheet, section 11.2). The logic bands lie
between the rows, and the pad ring with its bond pads surrounds the core.

.. image:: ../runs/run11_routed.png
   :width: 480px
   :alt: Routed release layout of kcbf_chip

7. Board
========

* ``bclk`` must run whenever the feedback is used. The ADC data must change
  2.0 to 5.0 ns after its rising edge at the pins. The chip samples them
  on the rising edge that ends the cycle, with about 2 ns of margin on
  each side at every corner (Kangasala-CBF pad list, section 2).
* The DAC samples on the rising edge of ``dac_clk``, which is bclk inverted
  and delayed on the chip.
* ``rclk`` and the ring pins chain the three chips: each chip's
  ``rclk_out``, ``ring_dout`` and ``ring_fout`` drive the next chip's
  ``rclk``, ``ring_din`` and ``ring_fin``, and the last chip returns to the
  controller. ``rclk`` may stop between frames (Kangasala-CBF interface,
  section 2.1).
* ``test_mode`` and ``scan_en`` are tied low in operation.

The timing of every interface at the pins, as signed off, is in the pad
list, section 2.

8. Software
===========

After ``rst_n`` or a core reset, software writes the configuration and the
offset table, waits for ``STATUS.TABLE_BUSY`` to clear, and then sets
``CTRL``. Results are read as one set by reading ``RESULT_SEQ``, the
ratios, and ``RESULT_SEQ`` again, and repeating if it changed. A ratio
gives the growth per turn as its magnitude and the tune as its angle.

Software tells the releases apart by a read of address 0x004 after
``rst_n``. A release 1.0 die answers BAD_ADDR, and later dies answer OK
with ``REVISION``: 0x00000101 on release 1.1, 0x00000102 on release 1.2,
0x00000104 on release 1.4 (interface document, 3.1). Release 1.4 keeps
every register of release 1.2, and its behaviour differs in the table
writes while the counter is not aligned, the fit's limits where
``FIT_P_MIN`` exceeds ``FIT_P_MAX``, and trigger inputs held across a
reset (datasheet, 1.3).

9. Hand-off views
=================

The hand-off views are written from the final routed database and the
filled GDS by ``make views``, which places them in ``build/views`` and
reads each of them back. The views of release 1.1, the ECO 1 layout, are
made and read back the same way in ``build/eco1/views``. ECO 1 changes no
pin, pad or outline, so the pad list and the LEF abstract's pins are those
of release 1.0. The table below lists the views, where a corner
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

10. The 125 MHz grade
=====================

The 125 MHz grade is the 100 MHz part's function on a layout of its own,
with bclk at 8.0 ns: release 1.3 is the grade of release 1.2, and release
1.5 the grade of release 1.4. A board built for release 1.2 takes either
unchanged: the pads, their order, the bond pads, the pins and the outline
are release 1.2's, and the sign-off's frozen check holds the grade to
them. ``REVISION`` reads 1.2 on release 1.3 and 1.4 on release 1.5, as on
the 100 MHz release of the same function, so the part marking tells the
grades apart. The function at the ports is that release's cycle for
cycle, and the datasheet, section 13, gives what changed inside.

The figures below are those of release 1.5 (run 28), at the slow corner
where the insertion delay is largest, and the largest skew over the
three corners.

==================================  ============  ============
Figure                              Measured      Target
==================================  ============  ============
Insertion delay, bclk pad to sink   2.729 ns      3.5 ns
Skew within a domain                0.126 ns      0.6 ns
Skew across a crossing (bound)      0.150 ns      0.8 ns
``dac_clk`` pin after falling bclk  9.41 ns       none
ADC to DAC latency at the pins      7.68 bclk     10 bclk
==================================  ============  ============

``dac_clk`` rises 9.41 ns after the falling bclk edge at the slow corner,
so the DAC takes each word 1.68 bclk cycles after the edge that launched
it. At 8 ns the DAC window keeps 0.60 ns of setup and 0.48 ns of hold at
the slow corner, and 0.50 ns and 1.23 ns at the fast one, against the
interface document's 4.0 ns and 1.0 ns.

The tester must drive the ADC pins 2.0 to 10.0 ns after the bclk edge in
scan shift, as the ADC does in operation. A release 1.2 test program,
which changes them at the edge, misses hold at the grade's ADC sample
registers. The other scan budgets are release 1.2's. The scan chains of
release 1.5 hold 4,301 flops in four chains of 1,075 and 1,076,
``FB_TRIP`` among them, so the release 1.2 patterns do not apply and the
grade needs patterns of its own.

The grade's hand-off views are made and read back like the release's
(section 9) by ``make grade-views``, in ``build/kcbf125/views``, and its
pad list with the timing at its pins by ``make grade-pads``, in
``doc/pads_kcbf125.rst``.
