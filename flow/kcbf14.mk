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

# Hold is repaired in the shift mode too. The shift constraints give the
# ADC pins an input delay of 0, so their lines have less hold there than in
# the functional mode: with the functional repair alone, hold at an ADC
# register missed by 4 ps in shift at the fast corner. Two rounds, as on
# the derivative, whose third round stopped the router.
export ROUTE_HOLD_MODES  = shift func
export ROUTE_HOLD_ROUNDS = 2
