# ============================================================================
# grade_route.tcl  Global-route hook of the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] spare_groups.tcl]
source [file join [file dirname [info script]] route_capacity.tcl]
