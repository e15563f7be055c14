# ============================================================================
# grade_timing.tcl  Paths of a saved stage at one corner and mode
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(TIMING_CORNER)
set tree     [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
set count    [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 20}]
set wires    [expr {[info exists ::env(TIMING_WIRES)] ? $::env(TIMING_WIRES) : "placement"}]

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
read_db $::env(TIMING_DB)

# Behind the tree the planned insertion delay goes and the clocks propagate
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  set wires $::env(TIMING_SPEF)
} else {
  estimate_parasitics -$wires
}
puts "corner $corner, constraints $::env(TIMING_SDC), wires from $wires,\
  clocks [expr {$tree ? {propagated} : {ideal}}]"

# ---------------------------------------------------------------- per clock
proc slack_table {delay} {
  puts [format "\n%-10s %10s %12s %10s  (%s)" clock wns_ns tns_ns failing \
    [expr {$delay eq "max" ? "setup" : "hold"}]]
  foreach clock [get_clocks *] {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack -to $clock]
    if {[llength $paths] == 0} {
      puts [format "%-10s %10s %12s %10s" [get_name $clock] - - -]
      continue
    }
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "%-10s %10.3f %12.3f %10d" [get_name $clock] $worst $total $failing]
  }
}

slack_table max
slack_table min

# ---------------------------------------------------------------- worst paths
# One line for each endpoint, then the cells of the path with the delay of
# each stage and the distance its net spans, so that each can be given a
# cause.
proc pin_location {pin} {
  set inst [get_property [get_property $pin instance] name]
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst eq "NULL"} {
    return ""
  }
  lassign [$db_inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

proc print_path {index path} {
  set points [get_property $path points]
  set start  [get_property [lindex $points 0] pin]
  set end    [get_property [lindex $points end] pin]
  puts [format "\n#%d slack %.3f  %s -> %s  (%s to %s, %d pins)" $index [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [llength $points]]
  set previous_arrival 0.0
  set previous_place ""
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set place   [pin_location $pin]
    set span    ""
    if {$previous_place ne "" && $place ne ""} {
      set span [format "%.0f um" [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + \
        abs([lindex $place 1] - [lindex $previous_place 1])}]]
    }
    set master ""
    if {![get_property $pin is_port]} {
      set master [get_property [get_property $pin instance] ref_name]
    }
    puts [format "   %8.3f %7.3f  %-24s %-8s %s" $arrival [expr {$arrival - $previous_arrival}] \
      $master $span [get_full_name $pin]]
    set previous_arrival $arrival
    set previous_place $place
  }
}

# Every endpoint, ports included
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack]
puts "\n==== $count worst setup endpoints"
set index 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  print_path [incr index] $path
}

# Register to register, SRAMs included, without the converter and ring pins
puts "\n==== $count worst setup endpoints inside the core"
set index 0
foreach path $paths {
  set points [get_property $path points]
  if {[get_property [get_property [lindex $points 0] pin] is_port] ||
      [get_property [get_property [lindex $points end] pin] is_port]} {
    continue
  }
  print_path [incr index] $path
  if {$index == $count} {
    break
  }
}

# ---------------------------------------------------------------- recovery
set reset_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {[string match */RESET_B [get_full_name $pin]]} {
    lappend reset_pins $pin
  }
}
puts "\n==== recovery and removal at [llength $reset_pins] register resets"
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -to $reset_pins]
  set worst 1e9
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  set check [expr {$delay eq "max" ? "recovery" : "removal"}]
  if {[llength $paths] == 0} {
    puts [format "%-9s no endpoint" $check]
    continue
  }
  puts [format "%-9s %d endpoints, worst %.3f ns, %d failing" $check [llength $paths] $worst $failing]
}
report_checks -path_delay max -to $reset_pins -fields {fanout cap} -digits 3

# ---------------------------------------------------------------- pins
# Setup and hold at the converter pins
foreach {name ports} {ADC {adc_data[*] adc_rev} DAC {dac_data[*]}} {
  foreach delay {max min} {
    set direction [expr {$name eq "ADC" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $delay $direction [get_ports $ports] \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set worst 1e9
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
      puts [format "%s %-5s no path" $name $check]
      continue
    }
    puts [format "%s %-5s worst %.3f ns over %d paths" $name $check $worst [llength $paths]]
  }
}
report_checks -path_delay max -from [get_ports {adc_data[*] adc_rev}] -digits 3
report_checks -path_delay min -from [get_ports {adc_data[*] adc_rev}] -digits 3
report_checks -path_delay max -to [get_ports {dac_data[*]}] -digits 3
report_checks -path_delay min -to [get_ports {dac_data[*]}] -digits 3

# ---------------------------------------------------------------- groups
# Worst setup and hold of the plan's path groups inside the core
proc group_slack {delay from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return "-"
  }
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set fir  u_core.u_fir
set hist [get_pins -quiet u_core.u_fir.u_hist_ram*/u_ram/u_macro/B_DOUT*]
set srams [get_cells -quiet -hierarchical *u_macro]
set groups [list \
  "history RAM read to landing" [get_cells -quiet $fir.u_hist_ram*.u_ram.b_rdata*] [get_cells -quiet $fir.history_land*] \
  "filter products"             [get_cells -quiet "$fir.history_land* $fir.coef_tap* $fir.tap_mask*"] [get_cells -quiet $fir.product*] \
  "filter adder tree"           [get_cells -quiet "$fir.product* $fir.sum_* $fir.taps_later* $fir.tap_now*"] \
                                [get_cells -quiet "$fir.sum_* $fir.taps_later* $fir.y*"] \
  "drive multiplier"            [all_registers] [get_cells -quiet u_core.u_drive.product*] \
  "SRAM read"                   [get_pins -of_objects $srams -filter "direction == output"] [all_registers] \
  "SRAM inputs"                 [all_registers] [get_pins -of_objects $srams -filter "direction == input"]]
puts "\n==== path groups"
puts [format "%-30s %10s %10s" group setup_ns hold_ns]
foreach {name from to} $groups {
  puts [format "%-30s %10s %10s" $name [group_slack max $from $to] [group_slack min $from $to]]
}
