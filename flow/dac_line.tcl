# ============================================================================
# dac_line.tcl  Delay cells of the dac_clk line at 8 ns
# ============================================================================

# The two delay cells of the dac_clk line take the masters of DAC_LINE_CELLS
# once the tree is built. The swap comes after placement, so that global
# placement sees the netlist of the RTL. The DAC window is then reported at
# the slow corner, where it is narrowest, with DAC hold timed for the report
# alone: the flow constraints leave it out of repair. With two corners
# loaded the fast corner's dac_clk would take the slow delays.
set db    [ord::get_db]
set block [ord::get_db_block]
set names {u_delay_0 u_delay_1}
if {[llength $::env(DAC_LINE_CELLS)] != [llength $names]} {
  error "dac line: DAC_LINE_CELLS names [llength $::env(DAC_LINE_CELLS)] cells, the line has [llength $names]"
}

foreach name $names master $::env(DAC_LINE_CELLS) {
  set cell [$block findInst u_core.u_clkgen.u_dac_clock_delay.$name]
  if {$cell eq "NULL"} {
    error "dac line: no delay cell $name"
  }
  $cell setDoNotTouch 0
  $cell swapMaster [$db findMaster $master]
  $cell setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

unset_path_exceptions -hold -to [get_ports {dac_data[*]}]
set margins {}
foreach delay {max min} {
  set paths [find_timing_paths -to [get_ports {dac_data[*]}] -path_delay $delay -corner slow]
  if {[llength $paths] == 0} {
    error "dac line: no $delay path to the DAC pins"
  }
  lappend margins [get_property [lindex $paths 0] slack]
}
set_false_path -hold -to [get_ports {dac_data[*]}]
puts [format "dac line: %s, slow setup %.3f hold %.3f" $::env(DAC_LINE_CELLS) {*}$margins]
