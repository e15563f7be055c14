# ============================================================================
# grade_cts.tcl  Tree hook of the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] clock_repair.tcl]
source [file join [file dirname [info script]] adc_line_size.tcl]
source [file join [file dirname [info script]] dac_line.tcl]
