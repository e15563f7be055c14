# ============================================================================
# eco2.mk  Settings of ECO 2
# ============================================================================

# Nets with Metal1 or Metal2 shapes this close to a pin that was open
# before the patch are routed again, since they can leave it no access.
ECO_PIN_MARGIN = 0.3

# Fill squares nearer than this to a new wire are taken out; the fill step
# of the release keeps 0.43 um from every wire (the kit asks 0.42 um).
ECO_FILL_SPACE = 0.43
