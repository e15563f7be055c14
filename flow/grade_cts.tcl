# ============================================================================
# grade_cts.tcl  Tree hook of the 125 MHz grade
# ============================================================================

# The DAC data registers are held again before the repair behind the tree.
source [file join [file dirname [info script]] dac_registers.tcl]
if {[hold_dac_registers] != 0} {
  error "grade tree: the DAC data registers changed size in the tree stage"
}
source [file join [file dirname [info script]] clock_repair.tcl]
source [file join [file dirname [info script]] adc_line_size.tcl]
source [file join [file dirname [info script]] dac_line.tcl]
