.. ===========================================================================
.. runs.rst  Table of layout runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below with the figures it gave.
Slack is at the slow corner (1.08 V, 125 C) with 5 % derates and the
setup uncertainty of each clock, from the flow constraints. Before the
clock tree the clocks are ideal with their planned insertion delay, so
hold is not judged. Area is the placed area of cells and macros.

===  =========================  ========  ============  =========  ========  ========  ========  ===  ============  ===========
Run  Record                     Commit    Stage         WNS (ns)   TNS (ns)  Hold      Overflow  DRC  Area (mm2)    Utilization
===  =========================  ========  ============  =========  ========  ========  ========  ===  ============  ===========
1    first_synthesis            876c70b   synthesis     -0.14 est  n/a       not run   not run   n/a  2.578 synth   n/a
2    first_placement            before    placement     -4.470     -88.9     not run   not run   n/a  1.572         54.5 %
3    first_placement (fixed)    20c1414   placement     +0.520     0         not run   not run   n/a  1.572         54.5 %
4    core_resize                d1aefac   placement     +0.522     0         not run   not run   n/a  1.643         55.9 %
5    first_signoff              9fbe487   sign-off      +0.223     0         +0.047    4         21   1.679         57.5 %
6    second_signoff             623b6b5   sign-off      +0.118     0         -0.024    4         0    1.679         57.5 %
7    second_signoff (fixed)     8d8f756   sign-off      +0.118     0         +0.088    4         0    1.680         57.6 %
8    third_signoff              before    clock tree    stopped    n/a       n/a       n/a       n/a  n/a           n/a
9    third_signoff              before    GDS           +0.863     0         +0.123    n/a       n/a  n/a           n/a
10   third_signoff              8730100   sign-off      +0.782     0         +0.063    6         0    1.662         57.0 %
11   third_signoff (release)    abc9c9c   sign-off      +1.131     0         +0.079    1         0    1.667         57.1 %
12   eco1                       d72d002   ECO sign-off  met        0         met       n/a       n/a  n/a           n/a
13   eco1 (release 1.1)         003e506   ECO sign-off  +1.131     0         +0.078    5         0    1.673         57.4 %
14   eco2 (release 1.2)         before    ECO sign-off  +1.131     0         +0.070    0         0    1.673         57.4 %
15   grade125_placement         30bbe20   global route  +0.366     0         +0.099    3         n/a  1.675         57 %
16   release_rebuild            1ccf476   sign-off      +1.131     0         +0.070    1         0    1.673         57.4 %
17   grade125_layout            49557d2   global route  +0.798     0         +0.096    2         n/a  1.693         58 %
18   grade125_signoff           49557d2   sign-off      +0.533     0         +0.044    2         0    1.696         58.1 %
19   release13                  4e7ad20   stopped       +1.131     0         +0.079    1         0    1.667         57.1 %
20   release13                  7d807fb   sign-off      +0.533     0         +0.044    2         0    1.696         58.1 %
21   release13 (release 1.3)    98482ac   sign-off      +0.533     0         +0.044    2         0    1.696         58.1 %
22   kcbfc_layout               fbae061   global route  +1.534     0         +0.101    9         n/a  1.669         71.5 %
23   kcbfc_layout               2ff704a   trial route   +1.609     0         +0.093    9         0    1.671         71.5 %
24   release_rebuild24          2ff704a   sign-off      +0.533     0         +0.044    2         0    1.696         58.1 %
25   release14 (release 1.4)    6e61d29   sign-off      +1.612     0         +0.069    2         0    1.676         57.4 %
26   release14 (release 1.5)    6e61d29   sign-off      +0.494     0         +0.055    1         0    1.692         58.0 %
27   release14 (derivative)     6e61d29   sign-off      +1.608     0         +0.082    7         0    1.673         71.6 %
28   release15 (release 1.5)    065c3b0   sign-off      +0.497     0         +0.086    4         0    1.693         58.0 %
29   release29                  065c3b0   sign-off      +0.497     0         +0.086    4         0    1.693         58.0 %
===  =========================  ========  ============  =========  ========  ========  ========  ===  ============  ===========

Run 1's slack is the synthesis estimate of the layout and its area the
synthesized cells with the pad cells. Run 2 ran on the working tree before
commit 20c1414, which holds its fixes. Its WNS is that of dac_clk, and its
TNS the sum over the bclk and dac_clk port paths, the only failing ones.

From run 5 on, WNS and hold are the sign-off command's worst over both
modes and the three corners on its own extraction, the overflow is the
global route's count of congested edges before its incremental repair,
and DRC counts the markers of the kit's main and density rules. Run 5's
markers were all density windows.

Run 8 stopped in the tree stage and run 9 reached the GDS on the working
tree ahead of commits babd521 and 8730100, which hold their fixes. Run 9's
slack and hold are the flow's own timing of the routed database, since
no sign-off ran on it; it failed the project's clock tree check (3.636 ns of
insertion delay against 3.5 ns).

``signoff.csv`` holds the main figures of run 11 as the sign-off command
wrote them (``make signoff-record``). The record check holds later runs to
within 2 % of them.

Runs 12 and 13 are ECO 1 on run 11's database (``runs/eco1.rst``). Run 12
was stopped after the timing checks, whose slack passed, and before DRC.
Run 13's overflow is that of the incremental global route of the 556
nets that the ECO changed: its first pass left an overflow of 76 tracks,
and after rerouting with the nets around them 5 gcell edges stood over
the adjusted capacity, all with free tracks.

Run 14 is ECO 2 on run 13's database (``runs/eco2.rst``), on the working
tree ahead of commit 5626a4b, which holds its fixes. Its overflow is that
of the global route of the 30 changed nets in the design where every other
net is held: the first pass overflowed 100 tracks where the held wiring
fills the gcells, and the extra iterations left none.

Run 15 is the release 1.2 RTL placed at the 125 MHz grade's 8 ns
(``runs/grade125_placement.rst``). Its slack and hold are those of the
functional mode at global route, at the slow and fast corners, on the
global routes' estimates. A trial route of the same database, judged by
the sign-off command for slack alone, gave +0.396 ns of setup and +0.071 ns
of functional hold, and missed hold in shift by 0.148 ns at the ADC inputs.

Run 16 rebuilt the three releases from a clean checkout of commit 1ccf476
with the new testbench and constraints (``runs/release_rebuild.rst``). Its
DEFs are byte for byte those of runs 11, 13 and 14; WNS and hold are the
worst over the three sign-offs, and overflow and area are run 11's, whose
layout it rebuilt.

Run 17 is the grade's layout through global routing, fifteen trials of
the flow, with a second placement seed from the sixth on
(``runs/grade125_layout.rst``). The row gives its last trial, with the
flow's own timing of the functional mode at global route; trials b and i
overflowed by 21 and 1,159 tracks, and trial j was refused by the placer.

Run 18 is the grade's routed layout with its whole sign-off and own checks
(``runs/grade125_signoff.rst``). Its WNS is the DAC pins' setup at the fast
corner and its hold that of the shift mode at ``ring_din``; the functional
hold is +0.109 ns. Its first sign-off stopped in the netlist reader on a
net named like its buffer.

Run 19 is the first release run of the grade (``runs/release13.rst``). It
rebuilt release 1.0 byte for byte and signed it off, and stopped in its
own checks when the build disk filled; its row gives release 1.0's
figures.

Runs 20 and 21 are the release runs of the grade (``runs/release13.rst``),
each ``make signoff`` on a clean checkout with an empty build folder; their
rows give the grade's figures, equal to run 18's, and every level's DEF
came out byte for byte. Run 20 exited with status 2 on one own check whose
input a clean build lacked; run 21, from commit 98482ac with that fixed,
is the release run of 1.3.

Run 22 is the compact derivative's layout through global routing, nine
floorplans of the 2,240 um die (``runs/kcbfc_layout.rst``). The row gives
its last trial, with the flow's own timing of the functional mode at
global route; the overflow is over the router's adjusted capacity, and
trials a to c with rows of macros overflowed by 1,176 to 3,615 tracks.
Run 23 is that floorplan routed and judged by the sign-off's routing,
slack, clocks, DRC, antenna and IR checks, not a whole sign-off; its DRC
count is that of the GDS refilled at commit 2ff704a, after the first GDS
missed the global GatPoly density by one marker. Its area and utilization
are the routed cells and macros without the fill cells, against the
derivative's 2.335 mm2 core.

Run 24 rebuilt releases 1.0 to 1.3 from a clean checkout of commit
2ff704a after the derivative's changes to the shared scripts
(``runs/release_rebuild24.rst``). Every DEF came out byte for byte as in
run 21; like runs 20 and 21 its row gives the grade's figures.

Runs 25 to 27 laid out release 1.4, the grade as release 1.5 and the
derivative with the three fixes of the third patch and ran each whole
sign-off (``runs/release14.rst``). Release 1.4's first layout missed hold
in shift by 4 ps at an ADC register; its row gives the second layout,
whose route stage repairs hold in both modes.

Run 28 laid out release 1.5 again with the DAC data registers held at one
size (``runs/release15.rst``), after run 26's two placement seeds had
split the DAC window by 0.247 ns. The split is now 0.018 ns, and release
1.5 is run 28's layout.

Run 29 is the release run of releases 1.4 and 1.5, ``make signoff`` on a
clean checkout with an empty build folder (``runs/release29.rst``). Every
DEF came out byte for byte as in runs 14, 25, 27 and 28; like runs 20 and
21 its row gives the grade's figures.
