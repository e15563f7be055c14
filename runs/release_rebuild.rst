.. ===========================================================================
.. release_rebuild.rst  Run 16, the releases rebuilt with the new bench
.. ===========================================================================

=====================================================
Run 16: the three releases rebuilt with the new bench
=====================================================

The testbench now holds at any ratio of bclk to rclk and places accesses
at the trip's qclk edge, the ECO patches carry its new bench hunks, and
the SDC files take their periods from one file. None of this may move a
release layout. Run 16 is ``make signoff NUM_CORES=8`` on a clean
checkout of commit 1ccf476 with an empty build folder, beside the locked
limits, so the lock check compared them. It started at 04:15:05 UTC and
ended at 06:20:44 UTC (2 hours 5 minutes 39 seconds), and make exited 0.

1. Layouts
==========

The run built release 1.0 from synthesis to the filled GDS, then ECO 1
and ECO 2 on it. The routed DEFs are byte for byte those of the release
run of commit 5626a4b (``runs/release12.rst``), and so those of runs 11,
13 and 14.

=======  ================================================================
Release  SHA-256 of ``final.def``
=======  ================================================================
1.0      ``c2df46d522487b14b634da8beafbf129bd243abe0038145c63c1b982b73eea7e``
1.1      ``51d8290ec3f55e038c707e2970717a2fde1aff7de0cc9dcb6b6068d3e928b72d``
1.2      ``cfd846c6f2fc3c3f137f09ba31e09280cc9557567571cee00be82367e3945b41``
=======  ================================================================

The GDS files differ from the earlier run's in their bytes, since a GDS
holds the time it was written; their layout was not compared.

2. Sign-off
===========

Each whole sign-off ended SIGNOFF OPEN with only the routing item of
``signoff/pending`` open, the command's count of the ports' pins on the
TopMetal2 bond pads as signal wires, which failed again with signoff
1.6d. Every figure of the three reports equals the earlier run's: setup
+1.131 ns on each release, hold +0.079, +0.078 and +0.070 ns, IR drop
0.24 %, power 90.06 to 90.07 mW. The gate-level runs of each release,
ECO 2's on its new bench, passed 24 of 24.

::

   PASS  gatesim      24 of 24 items passed, 504 s
   OPEN  routing      5 of 6 items passed, 579 s
           fail top_layer: 54 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 377.000 um, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-layout (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 580 s
   OPEN  routing      5 of 6 items passed, 597 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 206 s
   OPEN  routing      5 of 6 items passed, 900 s
   PASS  gatesim      24 of 24 items passed, 1556 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kcbf-eco2 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The project's own checks passed on each layout, and each failed on its
damaged input.

3. Benches
==========

``make bench-ratios`` passed 108 of 108 runs: the twelve runs of the
release 1.0, 1.1 and 1.2 benches at bclk 10 ns, at bclk 8 ns and with
rclk at 99.7 ns. Every damaged copy failed its named runs, with the
failure line of the check written against it:

* ``make bench-damaged``, release 1.0 bench: seven damages, each at the
  three clock settings (21 runs);
* ``make eco-bench-damaged``, ECO 1: the release 1.0 RTL and MINOR 2;
* ``make eco-bench-damaged ECO=eco2``: the ECO 1 RTL, the inverted trip,
  MINOR 1, and the four damages of the new trip checks.

::

   write_wins markers,trip: failed, as it must: ... (CTRL write of 00000013 at the trip edge, error lead 3)
   read_next markers,trip: failed, as it must: ... read of 002 at the trip edge, error lead 3: answered OK with 00000012, expected OK with 00000013
   clear_late markers,trip: failed, as it must: ... MARKER_ERR clear against a new error, error lead 1, tripped: register 003 reads 00000001, expected 00000003
   trip_late resets: failed, as it must: ... (trip after a core reset in traffic)
   fit_busy bclk8 errors: failed, as it must: ... transform of the first capture, fit of an envelope set: register 003 reads 00000009

The 125 MHz grade's configuration passed lock, design and bench at 8 ns
(bench 16 of 16 items, 711 s with the build of the bench).

What the run did not do: the kit's extra DRC rules (``make
signoff-extra-drc``), the hand-off views and the release bars
(``signoff run --release``), which run 11, 13 and 14's records give for
the same DEFs.
