# ============================================================================
# grade_place.tcl  Placement hook of the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] lockup_place.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# ---------------------------------------------------------------- DAC nets
# The nets from the DAC registers to their pads are kept from repair, so
# that the DAC window is the same at every placement.
set dac_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_pad_dac_data_*} [$inst getName]]} {
    set net [[$inst findITerm c2p] getNet]
    if {$net eq "NULL"} {
      error "grade place: [$inst getName] has no core net"
    }
    $net setDoNotTouch 1
    incr dac_nets
  }
}
if {$dac_nets != 14} {
  error "grade place: $dac_nets DAC data pads, expected 14"
}
puts "grade place: $dac_nets DAC data nets held from repair"
