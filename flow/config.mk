# ============================================================================
# config.mk  Layout settings of the kcbf chip
# ============================================================================

export DESIGN_NAME     = kcbf_chip
export DESIGN_NICKNAME = kcbf
export PLATFORM        = ihp-sg13g2

LAYOUT_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT    := $(abspath $(LAYOUT_FLOW_DIR)/..)

# ============================================================================
# Netlist and libraries
# ============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/kcbf_chip.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/kcbf_flow.sdc

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Pads are never used as buffers, and the ports are left to the pad cells.
export DONT_USE_CELLS    = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# ============================================================================
# Floorplan
# ============================================================================

# The core holds 0.619 mm2 of cells (scan flops counted) and 1.014 mm2 of
# macros at 56 %, so it is 1708 um square. Seal offset, bond pad, pad cell
# and core ring take 355 um on each side, which makes the die 2419 um. The
# core edges sit on the 0.48 um site and 3.78 um row grid.
export DIE_AREA  = 0 0 2419.20 2419.20
export CORE_AREA = 355.20 355.32 2063.04 2063.88

export FOOTPRINT_TCL = $(LAYOUT_FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS   = $(LAYOUT_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_FLOW_DIR)/routing_layers.tcl

# Pads from the pad list, bottom to top on west and east, left to right on
# north and south. VDD, VSS, IOVDD and IOVSS stand for supply pads.
export PAD_ORDER_WEST  = adc_data[0:5] IOVDD IOVSS VSS bclk VDD adc_rev adc_data[6:11]
export PAD_ORDER_EAST  = dac_data[0:2] IOVDD IOVSS dac_data[3:6] VSS dac_clk VDD \
                         dac_data[7:10] IOVSS IOVDD dac_data[11:13]
export PAD_ORDER_NORTH = trig_capture trig_excite IOVDD ring_din[0:3] ring_fin VSS rclk VDD \
                         rclk_out ring_fout ring_dout[0:3] IOVSS
export PAD_ORDER_SOUTH = rst_n test_mode scan_en IOVDD scan_in[0:3] VSS VDD scan_out[0:3] IOVSS

# Macro rows, south to north: capture RAMs, lane band, offset and first
# history RAM, filter band, two history RAMs, fit band, fit RAMs.
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOW_DIR)/macro_rows.tcl
export MACRO_PLACE_HALO    = 40 40

# Band heights follow the cell area of their units: transform and capture
# 0.13 mm2, front end, filter and drive 0.21 mm2. The fit band takes the
# remaining 300 um for fit, registers and ring (0.25 mm2).
export LANE_BAND_HEIGHT    = 180
export FILTER_BAND_HEIGHT  = 260

# Clock trunk buffers from the bclk pad to the gates, at most this far apart
export CLOCK_TRUNK_SPACING = 450

export TAPCELL_TCL        = $(LAYOUT_FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW_DIR)/post_floorplan.tcl

# Delay cells on each ADC pin, which move the sampling edge towards the
# middle of the ADC's valid window at every corner. With six cells run 10
# left 0.78 ns of setup and 3.23 ns of hold at the slow corner and 2.72 and
# 2.48 ns at the fast one. Each cell takes about 0.64 ns from hold and
# gives it to setup at the slow corner, 0.28 ns at the fast one, so four
# cells leave about 2 ns on each side at every corner.
export ADC_DELAY_CELL   = sg13g2_dlygate4sd3_1
export ADC_DELAY_STAGES = 4
export PDN_TCL            = $(LAYOUT_FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY     = 0.60
export TNS_END_PERCENT   = 100

# Timing-driven placement stays off. In this flow it starts with
# remove_buffers, which would undo the repair done at the floorplan.
export GPL_TIMING_DRIVEN = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 4
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_FLOW_DIR)/lockup_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The trunk is placed by hand on the sites that the floorplan holds. The
# tree below each gate keeps to the cells' fanout limit of 8. With buffers
# at most 200 um apart the fit tree, whose registers lie on both sides of
# a macro row, took 14 levels and 1.8 ns, and the qclk tree above it up to
# 2.8 ns. At 400 um they took 8 levels and 1.25 ns, and 1.9 ns.
export CLOCK_TRUNK_CELL  = sg13g2_buf_16
export CLOCK_BRANCH_CELL = sg13g2_buf_8
export PRE_CTS_TCL       = $(LAYOUT_FLOW_DIR)/clock_trunk.tcl

export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 400
export CTS_MAX_SKEW      = 0.3

# Delay cells that bring the trees of the three gates level, largest first
export CLOCK_DELAY_CELLS     = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 \
                               sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_LEVEL_TOLERANCE = 0.08

# Repair runs in the hook, once the constraints have dropped the planned
# insertion delay. The flow forgets SDC_FILE by then, so it is passed on
# under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_FLOW_DIR)/clock_repair.tcl
export TREE_SDC_FILE          = $(SDC_FILE)

# Hold into the SRAM inputs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.30

# Every wire between the bands runs upright through the 80 um channels
# between the macros or the side strips, and with 0.30 on every layer the
# global route overflowed there on Metal2 and Metal4. Metal4 carries no cell
# pins and passes over the macros between their supply pins, so it keeps a
# smaller reserve in global routing. The other layers at 0.28 leave the
# timing-driven route without overflow.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.28 Metal3 0.28 Metal4 0.15 Metal5 0.28
export PRE_GLOBAL_ROUTE_TCL      = $(LAYOUT_FLOW_DIR)/route_capacity.tcl

# Antennas are repaired once, after global routing, with a margin.
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(LAYOUT_FLOW_DIR)/route_antennas.tcl
export ANTENNA_RATIO_MARGIN   = 30

# Decap cells break Metal1 spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Hold is repaired again on the extracted routes, at both corners, where
# the tree stage's margin of 0.1 ns had shrunk to 0.01 ns at a few SRAM
# data inputs.
export ROUTE_HOLD_MARGIN = 0.08
