# ============================================================================
# grade_resize.tcl  Placement repair hook of the 125 MHz grade
# ============================================================================

# The DAC data registers take one size before the first repair.
source [file join [file dirname [info script]] dac_registers.tcl]
hold_dac_registers
