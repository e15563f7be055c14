# ============================================================================
# report_timing.tcl  Timing and clock tree of a saved stage, one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set wires    [expr {[info exists ::env(TIMING_WIRES)] ? $::env(TIMING_WIRES) : "placement"}]
set tree     [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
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

# Behind the tree the planned insertion delay goes and the clocks propagate.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
switch $wires {
  placement      {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted      {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules}
}
puts "corner $corner, wires from $wires, clocks [expr {$tree ? {propagated} : {ideal}}]"

# ---------------------------------------------------------------- per clock
# Worst path of each endpoint, by capturing clock
proc clock_table {delay} {
  puts [format "\n%-10s %10s %12s %10s  (%s)" clock wns_ns tns_ns failing \
    [expr {$delay eq "max" ? "setup" : "hold"}]]
  foreach clock [get_clocks *] {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack -to $clock]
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
    if {[llength $paths] == 0} {
      puts [format "%-10s %10s %12s %10s" [get_name $clock] - - -]
    } else {
      puts [format "%-10s %10.3f %12.3f %10d" [get_name $clock] $worst $total $failing]
    }
  }
}

clock_table max
if {$tree} {
  clock_table min
}

# ---------------------------------------------------------------- clock tree
# Latency of the active edge at every register and SRAM clock pin, without
# derates, so that the figures are those of the tree itself.
if {$tree} {
  unset_timing_derate
  set spans [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    set domain ""
    foreach clock {qclk hclk bclk rclk} {
      if {[lsearch -exact $names $clock] >= 0} {
        set domain $clock
        break
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$domain eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {[string match *lgcp* $master]} {
      continue
    }
    set kind [expr {[string match RM_* $master] ? "srams" : "registers"}]

    # Registers behind an inverter take the falling edge, half a period on.
    set half [expr {$domain eq "rclk" ? 50.0 : 5.0}]
    set edge [expr {$arrival >= $half ? "fall" : "rise"}]
    set latency [expr {fmod($arrival, $half)}]
    set key "$domain $edge $kind"
    if {![dict exists $spans $key]} {
      dict set spans $key [list 1e9 -1e9 0]
    }
    lassign [dict get $spans $key] low high count
    dict set spans $key [list [expr {min($low, $latency)}] [expr {max($high, $latency)}] \
      [expr {$count + 1}]]
  }
  puts [format "\n%-8s %-5s %-9s %7s %9s %9s %9s" clock edge sinks count min_ns max_ns skew_ns]
  set domains {}
  foreach key [lsort [dict keys $spans]] {
    lassign $key clock edge kind
    lassign [dict get $spans $key] low high count
    puts [format "%-8s %-5s %-9s %7d %9.3f %9.3f %9.3f" $clock $edge $kind $count $low $high \
      [expr {$high - $low}]]
    if {$edge eq "rise" && $clock ne "rclk"} {
      lappend domains $low $high
    }
  }
  set lows {}
  set highs {}
  foreach {low high} $domains {
    lappend lows $low
    lappend highs $high
  }
  puts [format "bclk, hclk, qclk sinks on the rising edge: %.3f to %.3f ns, %.3f ns across" \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
  set dac [get_property [get_ports dac_clk] arrival_max_rise]
  puts [format "dac_clk pin: %.3f ns after the falling bclk edge" [expr {$dac - 5.0}]]
  report_clock_skew
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- worst paths
foreach clock {bclk hclk qclk dac_clk rclk} {
  puts "\n==== $clock: worst setup path"
  report_checks -path_delay max -to [get_clocks $clock] -fields {fanout cap} -digits 3
  if {$tree} {
    puts "\n==== $clock: worst hold path"
    report_checks -path_delay min -to [get_clocks $clock] -fields {fanout cap} -digits 3
  }
}

# ---------------------------------------------------------------- limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
