# ============================================================================
# kcbf125.mk  Layout settings of the 125 MHz grade
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Floorplan
# ============================================================================

# Two long and one medium delay cell on each ADC pin, with the pad, the
# line and the sample register in one row beside the pad (port_registers.tcl)
# and the line's nets held from repair. With the ADC pins' shift budget of
# 2.0 ns the line needs no hold repair in shift. The third cell is sized
# after the tree (adc_line_size.tcl).
export ADC_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
export ADC_DELAY_HOLD_NETS = 1

# ============================================================================
# Placement
# ============================================================================

# Repair aims at the grade's setup aim of 0.4 ns, 5 % of the period. With
# none the drive multiplier's product kept only 0.215 ns at global routing.
export SETUP_SLACK_MARGIN = 0.4

# The bclk reset is built as a tree of its own after global placement, and
# its nets and the DAC data nets are held from repair.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_FLOW_DIR)/grade_place.tcl

# The DAC data registers keep one size from the first repair on, released
# only for the tree builder (dac_registers.tcl). Repair had left two
# placements with them at _1 and at _2, 0.25 ns apart in the DAC window's
# setup at the slow corner. _1 is the scan swap's choice for 12 of the 14,
# and with it the DAC window's narrowest side over the three corners was
# 0.479 ns, against 0.405 ns with _2 (the two placements of run 26).
export DAC_REGISTER_CELL    = sg13g2_sdfrbpq_1
export PRE_RESIZE_TCL       = $(LAYOUT_FLOW_DIR)/grade_resize.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL  = $(LAYOUT_FLOW_DIR)/grade_trunk.tcl
export POST_CTS_TCL = $(LAYOUT_FLOW_DIR)/grade_cts.tcl

# The dac_clk line's delay cells after the tree. Sized on the tree, the pair
# centred the DAC window at the slow corner either as these two or as two
# dlygate4sd2, about 0.49 ns each side, and a choice made again at each
# placement split the two seeds by 0.15 ns, so the pair is fixed here.
export DAC_LINE_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1

# ============================================================================
# Routing
# ============================================================================

# The spare-cell groups join after the tree, since a dont_touch flop stops
# the tree builder.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/grade_route.tcl
