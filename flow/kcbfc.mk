# ============================================================================
# kcbfc.mk  Layout settings of the compact derivative
# ============================================================================
# Release 1.2's function on a 2,240 um die. The datasheet's section on the
# compact derivative derives each figure below.

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Floorplan
# ============================================================================

# The pad ring keeps the release's 355 um (seal offset 70, bond pad 70,
# pad cell 180, core ring and margin 35), so the core is 1,529.28 by
# 1,527.12 um, its edges on the 0.48 um site and 3.78 um row grid.
export DIE_AREA  = 0 0 2240.00 2240.00
export CORE_AREA = 355.20 355.32 1884.48 1882.44

# Pad rows of 1,600 um between the corners. The east edge keeps the 14 DAC
# data pads, dac_clk and its four I/O supply pads; its core VSS pad moves to
# the east end of the north edge and its core VDD pad to the east end of
# the south edge, so that 19 pads leave 80 um of filler between them and no
# supply pad abuts another pad. The bclk pad keeps its place in the west
# order, which puts it at the height of the filter band.
export PAD_ORDER_WEST  = adc_data[0:5] IOVDD IOVSS VSS bclk VDD adc_rev adc_data[6:11]
export PAD_ORDER_EAST  = dac_data[0:2] IOVDD IOVSS dac_data[3:6] dac_clk \
                         dac_data[7:10] IOVSS IOVDD dac_data[11:13]
export PAD_ORDER_NORTH = trig_capture trig_excite IOVDD ring_din[0:3] ring_fin VSS rclk VDD \
                         rclk_out ring_fout ring_dout[0:3] IOVSS VSS
export PAD_ORDER_SOUTH = rst_n test_mode scan_en IOVDD scan_in[0:3] VSS VDD scan_out[0:3] IOVSS VDD

# Macro rows as in the release, each pair against the core sides with one
# channel in the middle: 158 um in the capture row, 123 um in the history
# rows. The capture row's channel holds logic, since only the south pads'
# few wires cross that row. The fit RAMs, 1,569 um side by side, are
# stacked back to back against the west side: fit_ram[1] below with its
# pins facing south into the fit band, fit_ram[0] 10 um above it with its
# pins facing north into a 45 um strip along the top edge. Halos are 10 um
# across a row and 25 um along it.
export MACRO_PLACE_HALO    = 10 25
export MACRO_ROW_FLUSH     = 1
export MACRO_STACK_GAP     = 10
export MACRO_STACK_STRIP   = 45
export MACRO_OPEN_CHANNELS = 0

export LANE_BAND_HEIGHT   = 110
export FILTER_BAND_HEIGHT = 240

# The plan's figures that the placement check holds the layout to
export PLAN_MACRO_FACING           = fit_ram_0 north
export PLAN_FLOORPLAN_UTILIZATION  = 68 72
export PLAN_PLACED_UTILIZATION_MAX = 74

# ============================================================================
# Placement
# ============================================================================

# The grade's placement hook: lockups, the port registers beside their
# pads, the bclk reset tree and the DAC nets held from repair.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_FLOW_DIR)/grade_place.tcl

# Repair aims at the setup aim of 0.5 ns, 5 % of the bclk period.
export SETUP_SLACK_MARGIN = 0.5

# ============================================================================
# Routing
# ============================================================================

# The spare-cell groups join after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/grade_route.tcl

# Hold is repaired on the extracted routes in both modes, shift first: the
# grade, which repaired only the functional mode there, kept 0.044 ns of
# shift hold at ring_din against the aim of 0.05 ns.
export ROUTE_HOLD_MODES = shift func

# Spare-cell groups: ECO 1's row plan at a 250 um pitch on this floorplan's
# runs of rows, as scripts/spare_plan.py writes it from the floorplan DEF
# (centres in um, runs of rows from south to north, segments from west to
# east). The farthest point of a row lies 174.8 um from a centre, at 355 1300
# (200 um allowed).
export SPARE_GROUPS  = 31
export SPARE_CENTRES = 1120 458   1120 664   483 820   738 820   992 820   1247 820 \
                       1502 820   1757 820   1120 968   483 1181   738 1181   992 1181 \
                       1247 1181   1502 1181   1757 1181   1120 1395   483 1580   738 1580 \
                       992 1580   1247 1580   1502 1580   1757 1580   1272 1767   1517 1767 \
                       1762 1767   483 1873   738 1873   992 1873   1247 1873   1502 1873 \
                       1757 1873
