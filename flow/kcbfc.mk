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
# supply pad abuts another pad. On the west edge the bclk pad moves four
# places north with its supply pads, to the height of the filter band.
export PAD_ORDER_WEST  = adc_data[0:9] IOVDD IOVSS VSS bclk VDD adc_rev adc_data[10:11]
export PAD_ORDER_EAST  = dac_data[0:2] IOVDD IOVSS dac_data[3:6] dac_clk \
                         dac_data[7:10] IOVSS IOVDD dac_data[11:13]
export PAD_ORDER_NORTH = trig_capture trig_excite IOVDD ring_din[0:3] ring_fin VSS rclk VDD \
                         rclk_out ring_fout ring_dout[0:3] IOVSS VSS
export PAD_ORDER_SOUTH = rst_n test_mode scan_en IOVDD scan_in[0:3] VSS VDD scan_out[0:3] IOVSS VDD

# Only the capture RAMs (south edge, pins north) and two history RAMs
# (north edge, pins south) stand in pairs. The other four macros stand in
# one column 40 um off the west side, each pair back to back: the fit RAMs
# above the capture RAMs (fit_ram[1] pins south, fit_ram[0] pins north),
# then the offset RAM, pins south to the front end beside the ADC pads, and
# the first history RAM, pins north into the filter band that the other
# two history RAMs close from the north. A line across the core then
# crosses at most one macro and leaves at least 695 um open, and the east
# half is open from the capture RAMs to the filter band for the drive and
# the DAC registers along the east pads. Heights are um above the core's
# bottom edge. Halos are 10 um across a row and 25 um along it.
export MACRO_PLACE_HALO  = 10 25
export MACRO_SPOTS       = cap_ram[0]  west 0   north     cap_ram[1]  east 0   north \
                           fit_ram[1]  west:40 545 south  fit_ram[0]  west:40 619 north \
                           offset_ram  west:40 850 south  hist_ram[0] west:40 997 north \
                           hist_ram[1] west top south     hist_ram[2] east top south
export MACRO_GATE_BAND_Y = 1160 1365

# The plan's figures that the placement check holds the layout to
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

# Hold is repaired on the extracted routes in both modes at once: the
# grade, which repaired only the functional mode there, kept 0.044 ns of
# shift hold at ring_din against the aim of 0.05 ns. The repair stops after
# two rounds, since its third round, which moves a few cells at a time,
# stopped with an internal error of the router on this layout.
export ROUTE_HOLD_MODES  = shift func
export ROUTE_HOLD_ROUNDS = 2

# Activ and GatPoly fill: the smaller die leaves 0.841 mm2 free of cells
# for it, and at the release's settings GatPoly reached 14.64 % of the die
# against the kit's 15 % (run 23). Activ squares at the kit's least space
# of 0.42 um take fewer tiles, so that a GatPoly target of 17.5 % gets the
# rest: 35.17 % Activ and 15.29 % GatPoly on the trial route.
export DEVICE_FILL_ARGS = -rd gatpoly_target=0.175 -rd activ_space=0.42

# Spare-cell groups: ECO 1's row plan on this floorplan's runs of rows
# (scripts/spare_plan.py lists the same centres from the floorplan DEF).
# At a 230 um pitch that gives 32 groups and no point of a row farther
# than 178 um from one; the release's 250 um gives 29 and 184 um.
export SPARE_CENTRES = rows
export SPARE_PITCH   = 230
