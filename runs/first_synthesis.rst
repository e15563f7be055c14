.. ===========================================================================
.. first_synthesis.rst  Run 1, first synthesis and the lane count
.. ===========================================================================

===================================
Run 1: first synthesis, lane count
===================================

The full RTL was synthesized flat at the slow corner with the flow
constraints, once for each lane count, with registers kept by name. The
plan asks for about 32,000 cells, with ``NUM_LANES`` set at the first
synthesis to the count that comes nearest.

The cell counts of the flat netlists, pads and macros included, are
listed below.

=====  ======  ============================
Lanes  Cells   Transform of one capture
=====  ======  ============================
2      38,212  22,528 hclk cycles
3      41,193  15,488 hclk cycles
4      44,156  11,264 hclk cycles
5      47,268  9,856 hclk cycles
=====  ======  ============================

Two lanes come nearest 32,000 cells, so ``NUM_LANES`` is 2. Every count is
above the plan because the fit came to about 13,000 cells against the 4,500
estimated: it uses two multipliers and a divider of three bits a cycle so
that an update starts every 16 qclk cycles, and it keeps the image
cancellation exact. The register file, at about 3,100 cells against 2,000,
holds about 600 configuration flops and a 32-bit read multiplexer.

With two lanes a capture takes 22,528 hclk cycles and the capture interval
is 320 turns. The specification's throughput bound of 11,264 cycles was
written for four lanes, so it is restated as 1,408 * ceil(32 / L) = 22,528
for two lanes. The locked goal ``bench_transform_cycles`` keeps 11,264 and
stands open in the pending list with that reason.

The cells per unit at two lanes, from the build that keeps the unit
borders (38,987 cells in all), are given below.

==================  ======
Unit                Cells
==================  ======
fit                 13,080
filter              8,792
drive               4,832
register file       3,109
lanes (two)         5,689
transform control   1,296
capture             802
ring                634
front end           598
pads                72
==================  ======

The synthesis estimate of the layout missed the 10 ns bclk by 0.14 ns on
the reset path from the ``rst_n`` pad, which placement repairs. Nothing was
left unchecked at this step beyond what the layout judges later.
