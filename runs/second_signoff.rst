.. ===========================================================================
.. second_signoff.rst  Runs 6 and 7, sign-off after the fixes of run 5
.. ===========================================================================

==================================================
Runs 6 and 7: sign-off after the fixes of run 5
==================================================

Run 6 rebuilt the layout from the floorplan with the fixes of run 5 (the
phase registers of the drive in plain vectors, no chain ending on a ring
register, the core metal fill) at commit 623b6b5, in 12 minutes 8 seconds
from the floorplan to the GDS. The whole sign-off then passed the
crossings, the comparison with the RTL and every DRC rule, density
included, and failed only hold at the fast corner, on one end in both
modes:

::

   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.023674 ns (at least 0),
         u_core.u_fit.u_fit_ram[0].u_ram.rdata[49]$_DFFE_PP_/Q to
         u_core.u_fit.u_fit_ram[1].u_ram.u_macro/A_DIN[49]; 1 of 8881 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.023628 ns (at least 0), the same path

The tree stage repairs hold with a margin of 0.1 ns on placement
estimates, and the flow's own timing of the routed database still read
+0.012 ns at that input. The extracted wire into the SRAM pin was
slower to rise than estimated at the fast corner. A stage of its own now
repairs hold on the extracted routes at the slow and fast corners with a
margin of 0.08 ns, routes the change and fills the rows again (commit
0bd257a). On run 6's database it took the worst hold from +0.012 ns to
+0.102 ns with 209 buffers and 42 resized cells.

Run 7 rebuilt the layout with that stage at commit 8d8f756, in 11 minutes
10 seconds. The whole sign-off ended SIGNOFF OPEN, with every check
passed but the two open items of ``signoff/pending``:

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   OPEN  goals        1 of 2 items passed
         fail bench_transform_cycles: 22528 (at most 11264) [open: ...]
   SIGNOFF OPEN kcbf-layout (not signed off): 27 passed; open: routing, goals

The figures of the two runs are listed below (ns, worst over both modes
and the three corners).

============================  ===========  ===========
Figure                        Run 6        Run 7
============================  ===========  ===========
Setup slack                   +0.118       +0.118
Hold slack                    -0.024       +0.088
Port skew                     0.363        0.363
Static IR drop (%)            0.257        0.257
Placed cells                  45,771       45,980
Utilization (%)               57.54        57.59
DRC markers                   0            0
============================  ===========  ===========

The least setup slack lies on the ADC inputs into the falling-edge
registers at the fast corner, where the tree is shortest. The project's
own checks passed on run 7's layout, each with its damaged input failing:
insertion delay 3.313 ns at most at the slow corner, skew within a domain
0.423 ns at most (bclk at the fast corner, from the falling-edge branch),
the crossing bound 0.473 ns, latency at the pins 7.55 bclk cycles, no
TopMetal2 place under 5 um, utilization 55.89 % at the floorplan and
57.59 % routed, and the scan flush through the four chains of 1,056,
1,056, 1,140 and 973 flops. The kit's extra DRC rules, left out of the
whole run, ran alone on the same layout (``make signoff-extra-drc``) in 77
minutes 39 seconds and passed with no marker in any of their 292 rules;
the part with the well, Activ and fill rules took 73 minutes of it on one
core. The
layout picture of run 7 is ``run7_routed.png``, drawn by ``make
routed-picture``.

``make signoff`` was then run as a whole on the same checkout. It found
every stage up to date, ran the whole sign-off (SIGNOFF OPEN, 28 checks
passed, the record check against ``signoff.csv`` among them) and every own
check with its damaged input, and ended with exit status 0 after 32
minutes, with a DRC run of the extra rules beside it.
