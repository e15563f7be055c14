.. ===========================================================================
.. first_signoff.rst  Run 5, first whole sign-off of the routed chip
.. ===========================================================================

============================================
Run 5: first whole sign-off of a routed chip
============================================

Run 5 took the two-lane netlist of commit 9fbe487 from the floorplan to a
filled GDS in 8 minutes 38 seconds, with the new hold repair under the
shift constraints after the tree, and ran the whole sign-off on it in both
modes at the three corners. The layout of the previous session had been
built from an older netlist, because the flow's ``-o`` options hid the new
synthesis result; the layout include now drops every stage older than its
inputs.

The flow's own timing of the routed database, under the flow constraints,
is listed below (slow corner setup, fast corner hold, ns).

=========  ===========  ==========
Clock      Setup slow   Hold fast
=========  ===========  ==========
bclk       +0.479       +0.100
hclk       +0.779       +0.101
qclk       +0.333       +0.101
dac_clk    +1.332       +2.788
rclk       +7.915       +0.163
=========  ===========  ==========

The shift hold stage found -1.915 ns at the ring registers before its
repair and +0.100 ns after it, with 233 buffers.

Sign-off ended FAIL with 24 checks passed. Timing passed in both modes at
every corner (setup +0.223 ns, hold +0.047 ns, both at the fast corner),
as did clocks, port skew (0.419 ns), electrical rules, LVS, the grid,
static IR drop (0.26 %), antennas and the main DRC rules. It failed on
three checks:

::

   FAIL  crossings    7 of 8 items passed
         fail qualified/u_core.u_ring.req_addr: scan_out[2] takes
         u_core.u_ring.req_wdata with no select, enable or clock gate ...
   FAIL  rtl          5 of 6 items passed
         fail registers: 26 of 4186 registers' next states differ from the RTL
         note: 48 registers of the RTL have no partner: u_core.u_drive.phase[14], ...
   FAIL  drc          3 of 7 items passed
         fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
         coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
         (M3Fil.h 3, M4Fil.h 3, M5Fil.h 9)

The causes and fixes are as follows.

* Scan chain 2 ended on a ring register, so scan_out, timed on bclk,
  was driven from rclk in operation. A chain whose share ends inside the
  ring segment now takes the rest of it and one flop of the next domain
  (commit ac2e342). Chain 2 then holds 1,140 flops and chain 3 973.
* The RTL reader flattens the drive's phase array into one 48-bit vector,
  while synthesis names its elements, so the 48 phase registers found no
  partner and the sine and active registers behind them differed. Each
  excitation now keeps its phase in a plain vector (commit 9389525).
* The kit's metal fill keeps 3.1 um from every wire. Over the logic bands
  Metal2 read 19.4 % in the worst window. The core now gets a fill of its
  own between the wires (commit 774d90a), which took the same window to
  26.5 % on Metal2 and 29.6 % on Metal3 on this layout.

The routing item top_layer stands open as a fault of the check, which
counts the port pins on the TopMetal2 bond pads as wires; the project's
own check of the signal layers passed on this layout. The transform goal
stays open as before. The kit's extra DRC rules were not run. The layout
picture of this run is ``run5_routed.png``, drawn by ``make
routed-picture``.
