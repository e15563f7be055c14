# ============================================================================
# post_floorplan.tcl  Netlist edits after the floorplan
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] adc_delay.tcl]
