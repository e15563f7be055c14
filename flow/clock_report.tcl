# ============================================================================
# clock_report.tcl  Clock arrival at every sink, one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(CLOCK_CORNER)

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib pad_lib sram_corner

read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$pad_lib.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
                RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${master}_$sram_corner.lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ---------------------------------------------------------------- sinks
# One line a clock pin of a register, latch or macro: its clocks, its cell
# and the late arrival of its rising edge. A register on the falling edge
# of bclk sees that edge 5 ns after the rising one.
set out [open $::env(CLOCK_REPORT) w]
puts $out "corner\t$corner"
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {![llength $names]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $out [join [list sink [get_full_name $pin] [join $names ,] $cell \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  incr count
}

# ---------------------------------------------------------------- forwarded clocks
foreach port {dac_clk rclk_out} {
  puts $out [join [list port $port [get_property [get_ports $port] arrival_max_rise] \
    [get_property [get_ports $port] arrival_min_rise]] \t]
}
puts $out "sinks\t$count"
close $out
puts "clock report: $count sinks at the $corner corner"
