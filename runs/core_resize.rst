.. ===========================================================================
.. core_resize.rst  Run 4, core sized for the two-lane netlist
.. ===========================================================================

=====================================
Run 4: core sized for two lanes
=====================================

The first floorplan was sized from a four-lane netlist, so the two-lane
design filled only 54.5 % of its 1731 um core. The core was set again from
the two-lane cells with scan flops (0.619 mm2) and the macros (1.014 mm2)
at 56 %, which gives a 1708 um core and a 2419 um die. The lane band, with
half the lanes, was lowered from 233 um to 180 um and the fit band grew to
300 um.

The figures before and after are listed below.

=====================  ======  ======
Figure                 Run 3   Run 4
=====================  ======  ======
Core side (um)         1731    1708
Floorplan utilization  54.5 %  55.9 %
Placed utilization     55.0 %  56.3 %
bclk WNS (ns)          +0.520  +0.522
hclk WNS (ns)          +2.813  +2.134
qclk WNS (ns)          +2.542  +2.218
dac_clk WNS (ns)       +1.730  +1.785
=====================  ======  ======

The placement check passes every item on run 4, the flow check finds no
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply, the placed netlist with its scan chains is proved equal to the RTL,
and the early sign-off passes on the placed DEF. Global routing was not run.
