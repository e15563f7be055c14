# ============================================================================
# kcbf14.mk  Layout settings of release 1.4
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Routing
# ============================================================================

# The spare-cell groups of release 1.1 are placed after the tree, at the
# centres of the datasheet's table, since a dont_touch flop stops the tree
# builder.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/grade_route.tcl
