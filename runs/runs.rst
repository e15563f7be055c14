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
===  =========================  ========  ============  =========  ========  ========  ========  ===  ============  ===========

Run 1's slack is the synthesis estimate of the layout and its area the
synthesized cells with the pad cells. Run 2 ran on the working tree before
commit 20c1414, which holds its fixes. Its WNS is that of dac_clk, and its
TNS the sum over the bclk and dac_clk port paths, the only failing ones.
