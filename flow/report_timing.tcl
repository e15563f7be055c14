# ============================================================================
# report_timing.tcl  Slow-corner timing of a placed database
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- per clock
# Setup slack by capturing clock, from the worst path of each endpoint
puts [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -to $clock]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-10s %10.3f %12.3f %10d" $name $worst $total $failing]
}

# ---------------------------------------------------------------- worst paths
# Ports and registers apart, since the clocks are still ideal: port paths
# change once the tree sets the insertion delay.
foreach clock {bclk hclk qclk dac_clk rclk} {
  puts "\n==== $clock: worst path"
  report_checks -path_delay max -to [get_clocks $clock] -fields {fanout cap} -digits 3
  set sinks [all_registers -clock $clock]
  if {[llength $sinks] > 0} {
    puts "\n==== $clock: worst register-to-register path"
    report_checks -path_delay max -from [all_registers] -to $sinks -fields {fanout cap} -digits 3
  }
}

# ---------------------------------------------------------------- limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
