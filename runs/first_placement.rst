.. ===========================================================================
.. first_placement.rst  Runs 2 and 3, first placement and its fixes
.. ===========================================================================

==================================
Runs 2 and 3: first placement
==================================

The first placement of the two-lane netlist, with scan swapped and
stitched into four chains, met every register-to-register path but failed
at the ports. The worst paths were read from the placed database at the
slow corner.

Run 2 failed on 13 bclk endpoints, all ADC inputs into the falling-edge
registers, and on all 14 DAC outputs:

::

   Startpoint: adc_data[11] (input port clocked by bclk)
   Endpoint: u_core.u_frontend.adc_fall[11]$_DFF_N_
                      3.500    8.500   clock network delay (ideal)
                      5.000    8.500 v input external delay
                            -2.520   slack (VIOLATED)

The clocks are ideal before the tree. With no insertion delay the falling
edge comes 5 ns after the ADC's launching edge, exactly when its data may
still change, and the forwarded ``dac_clk`` has none of its 9.7 ns path.
The flow constraints now give the clocks their planned insertion delay
(3.5 ns to the sinks, 9.7 ns to the ``dac_clk`` pin) until the tree is
built, and the ADC input delays are marked as measured at the pins, so
that the ideal latency is not added to the launch as well.

Three more faults showed in the same run. The reset bypass multiplexers
were free, so ``rst_n`` reached every register directly at 10 ns, and
repair built long buffer chains for it. They are now held on the
synchronized resets, as in the functional mode. ``scan_en`` and
``scan_in`` reached ring registers held on rclk, a path that exists only in
shift, where both ends run on bclk; those paths are cut in the flow
constraints alone. The new supply check found the ten lockup latches and
their ties unconnected, because they are added after the grid's
connections; the stitch script now connects them.

The figures before and after are listed below.

=========  ===============  ===============
Clock      Run 2 WNS (ns)   Run 3 WNS (ns)
=========  ===============  ===============
bclk       -2.520           +0.520
hclk       +1.18            +2.813
qclk       +0.84            +2.542
dac_clk    -4.470           +1.730
rclk       -0.060           +6.467
rclk_out   +40.240          +40.240
=========  ===============  ===============

Hold, global routing, and timing with a built tree were not run. The
planned insertion delay is an assumption until the tree stage measures it.
