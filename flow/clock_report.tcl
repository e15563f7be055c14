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
# One line a clock pin of a register, latch or macro: its clocks, its cell,
# the late and early arrival of the pin edge that the cell captures on, and
# the time of the clock edge that this arrival starts from (0 for the
# rising edge of bclk, half its period for the falling edge). The capture
# edge is the one the cell's setup check starts from, so a latch is judged
# at its closing edge. Late and early arrivals from different clock edges
# are written as mixed, which the check rejects.
proc capture_edge {lib_cell pin_name} {
  foreach role {setup {Reg Clk to Q} {Latch En to Q}} {
    set edges {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[get_name [$arc_set from]] eq $pin_name && [$arc_set role] eq $role} {
        foreach arc [$arc_set timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] == 1} {
      return [lindex $edges 0]
    }
    if {[llength $edges] > 1} {
      error "[get_name $lib_cell]/$pin_name: captures on both edges"
    }
  }
  error "[get_name $lib_cell]/$pin_name: no setup or clock-to-output arc"
}

# The timer keeps the clock and its edge of each arrival in the path's tag,
# for example "0 default ^max bclk ^ (clock prop) crpr_pin null". A tag of
# another form stops the report rather than guess the edge.
proc source_edge_time {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set tag [[sta::vertex_worst_arrival_path_rf $vertex $edge $side] tag]
  if {![regexp {^\S+ \S+ [\^v](max|min) (\S+) ([\^v])( |$)} $tag -> tag_side clock source]
      || $tag_side ne $side} {
    error "[get_full_name $pin]: no clock edge in the tag '$tag'"
  }
  set waveform [[get_clocks $clock] waveform]
  return [format %.3f [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]]
}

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
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set cell [get_name $lib_cell]
  set pin_name [get_property $pin lib_pin_name]
  if {![info exists captures($cell/$pin_name)]} {
    set captures($cell/$pin_name) [capture_edge $lib_cell $pin_name]
  }
  set edge $captures($cell/$pin_name)
  set edge_time [source_edge_time $pin $edge max]
  if {[source_edge_time $pin $edge min] ne $edge_time} {
    set edge_time mixed
  }
  puts $out [join [list sink [get_full_name $pin] [join $names ,] $cell \
    [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge] $edge_time] \t]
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
