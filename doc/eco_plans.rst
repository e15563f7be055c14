.. ===========================================================================
.. eco_plans.rst  ECO 1 as built and the plan of ECO 2
.. ===========================================================================

=========================
Kangasala-CBF ECO plans
=========================

This document states what ECO 1 changed on the release 1.0 layout, as
built, and what ECO 2 is to change on the release 1.1 layout, as planned.
The datasheet (sections 1.3, 4.7, 7.3, 8.1 and 11.4) and the interface
document (3.1, 4.1) give the function; this document gives the way each
change reaches the layout, with the figures it rests on.

1. ECO 1, as built (release 1.1)
================================

1.1 Change
----------

* ``REVISION`` at 0x004 (bits 15:8 MAJOR, 7:0 MINOR, 1.1): the wrapper
  ``kcbf_revision`` holds a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` cell
  for each of the 16 bits, ``dont_touch``, and wires the bit to one of
  them. The register file's read multiplexer takes the 16 bits at 0x004.
* 30 spare groups of 14 cells (datasheet 11.4), 420 cells, every input and
  the flops' clock and reset pins tied to the group's tie-low cells,
  outputs open, ``dont_touch``, outside the scan chains.

1.2 Stage
---------

The RTL change was synthesized with the release script. A patch program
found the registers whose next state changed (the 16 low bits of the
answer register and one status bit) and copied their fan-in cones from
the new netlist into the routed database. Simulation of the routed
netlist against the new netlist, with the request address running
through every value, separates only ``ack_rdata[0]``, ``ack_rdata[8]``
and ``ack_status[2]``; the other 14 answer bits load 0 at every address
in both, and were taken because the revision tie cells reach them. A cone is cut at a database net that the SMT solver proved to
carry the same function. The cells left without load were removed. The
stage placed the new cells and the spare groups with every release cell
locked, repaired slew and fanout with release cells and untouched nets
held, and routed the nets whose pins changed incrementally. The layout
gained 638 cells (203 patch cells, 420 spare cells and 15 repair
buffers) and lost 146; none moved. The sign-off counts 592 added, since
its frozen check counts only cells with a connected pin, and leaves out
the 30 spare tie-high cells and the 16 unused revision tie cells. 1,039
nets were rerouted by the sign-off's count
(556 touched by the stage, the rest moved by the router). Slack +1.131 ns
setup and +0.078 ns hold (release 1.0: +1.131 and +0.079). The
equivalence tool proved the ECO 1 netlist equal to the ECO 1 RTL.

1.3 Open points left by ECO 1
-----------------------------

* The legalizer moved some patch cells up to 226 um round the history RAM
  row.
* The spare cells have never been used, and the kit's extra DRC rules were
  not run on the ECO 1 layout.

2. ECO 2, planned (release 1.2)
===============================

2.1 Change
----------

* ``CTRL.FB_TRIP`` (bit 4, read/write, reset 0): while ``FB_TRIP`` and
  ``STATUS.MARKER_ERR`` are both 1, ``FB_ON`` is cleared and a write of
  ``FB_ON`` = 1 does not take. In the RTL::

      ctrl_write   = write_strobe && (req_addr == 12'h002)
      fb_trip_next = ctrl_write ? req_wdata[4] : cfg_fb_trip
      fb_trip_hit  = fb_trip_next && stat_marker_err
      cfg_fb_trip  <= fb_trip_next                       (qclk, reset by rst_n)
      cfg_fb_on    <= fb_trip_hit ? 0 : (ctrl_write ? req_wdata[0] : cfg_fb_on)
      read of 0x002, bit 4 = cfg_fb_trip

  ``stat_marker_err`` is a bclk register of the front end; the register
  file runs on qclk (bclk / 4, from the same clock gate tree), so the
  path is a bclk-to-qclk path timed at one bclk period.
* ``REVISION`` reads 1.2.

2.2 Metal-only mapping
----------------------

No cell is added, removed, moved or resized. The change is built from the
ECO 1 spare cells and the revision tie cells, by changing connections on
Metal1 to Metal5 alone:

* ``FB_TRIP`` register: a spare ``sg13g2_dfrbpq_1``. Its D pin leaves the
  tie-low net for the output of a spare ``sg13g2_mux2_1`` (select: the
  CTRL write enable, inputs: its own Q and ``req_wdata[4]``). Its clock
  pin joins the nearest leaf net of the register file's qclk tree that has
  room under the fanout limit of 8; its reset pin joins a net of the
  register file's reset tree with room. No clock buffer is added.
* ``FB_ON`` clear: the net at ``cfg_fb_on``'s D pin is cut from that pin
  and carried through a spare ``sg13g2_and2_1`` whose other input is a
  spare ``sg13g2_nand2_1`` of ``fb_trip_next`` and ``stat_marker_err``.
* Read of bit 4: the net at the D pin of ``ack_rdata[4]`` is cut from the
  pin and carried through a spare ``sg13g2_or2_1`` whose other input is
  the CTRL read term (read request at 0x002 in the idle state) ANDed with
  the ``FB_TRIP`` Q in a spare ``sg13g2_and2_1``.
* Signals the patch needs (the CTRL write enable, the CTRL read term,
  ``stat_marker_err``, ``req_wdata[4]``) are taken from nets of the ECO 1
  database that carry that function, each proved by the SMT solver before
  use; where no such net exists, the term is built from spare gates on
  nets that do.
* ``REVISION`` bit 0 moves from its tie-high to its tie-low cell and bit 1
  from its tie-low to its tie-high cell: the net of each bit keeps its
  loads and changes its driver.
* Each patch gate uses the nearest free spare of its kind to the pins it
  serves; where a wire would break the slew, capacitance or fanout limits,
  a spare buffer carries it. Every spare gate that is used leaves the
  group's tie-low net, which then has fewer loads.

2.3 Routing
-----------

Only nets whose pins changed are routed again. In a scratch session read
from the patched DEF, every other net is made special with its shapes as
special wires, so that the router cannot move them; the changed nets are
routed there and their wiring is spliced into the patched DEF. Fill cells
and tap cells stay. Metal fill squares that the new wires meet are taken
out; no fill is added. TopMetal1, TopMetal2 and their vias carry no signal
wire and keep every shape. Antenna faults are mended by layer changes in
the router, never by diodes.

2.4 Sign-off of ECO 2
---------------------

``signoff/kcbf_eco2.toml`` includes the same locked limits, uses the ECO 2
RTL and bench, and holds a ``[frozen]`` table against the rebuilt ECO 1
routed database: ports, pins, pin order, outline, base layers, clock tree
and the layers TopMetal1, TopMetal2, TopVia1 and TopVia2. Only the spare
flop that joins the qclk tree is excepted. Targets: cells added, removed,
moved and resized 0; slack within the record check's margin of release
1.1; the new qclk sink within the insertion and skew limits; equivalence
of the ECO 2 netlist with the ECO 2 RTL.

2.5 Risks seen in the plan
--------------------------

* Spare reach: the register file's flops stand in two bands. 485 of its
  662 flops, ``cfg_fb_on`` among them, are in the filter band, and the
  answer register and the CTRL decode in the fit band, so the patch uses
  a group in each and one net crosses the row of ``u_hist_ram[1:2]``
  (about 480 um straight, up to 960 um round the RAMs). On a 40 ns
  qclk-to-qclk path and at about 0.1 to 0.2 pF it needs no buffer.
* Cell counts: the sign-off's frozen check counts a cell only while one
  of its pins is connected, so the revision tie cells that gain or lose
  their only connection show as 2 cells added and 2 removed, although
  every cell stays where it was. The base-layer comparison judges the
  metal-only property.
* Hold at the new qclk sink at the fast corner: the ``FB_TRIP`` D input
  comes from its own Q through one multiplexer, and from ``req_wdata[4]``,
  an rclk register held stable across the handshake.
* The unscanned flop: scan neither sets nor observes ``FB_TRIP``.
