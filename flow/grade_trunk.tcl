# ============================================================================
# grade_trunk.tcl  Tree set-up hook of the 125 MHz grade
# ============================================================================

# The DAC data registers are released for the tree builder, then the
# release trunk and branch are built.
source [file join [file dirname [info script]] dac_registers.tcl]
free_dac_registers
source [file join [file dirname [info script]] clock_trunk.tcl]
