# ============================================================================
# port_timing.tcl  Worst slack at the chip pins, one corner and mode
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(PORT_CORNER)
set mode     $::env(PORT_MODE)
set masters  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist}

# ---------------------------------------------------------------- layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $masters {
  read_lef $sram/lef/$master.lef
}

# ---------------------------------------------------------------- libraries
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib pad_lib sram_corner

# The pad library comes from the kit and not from the platform's copy,
# as in the sign-off, whose figures these must repeat.
read_liberty $platform/lib/$cell_lib.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_lib.lib
foreach master $masters {
  read_liberty $sram/lib/${master}_$sram_corner.lib
}
read_def $::env(PORT_DEF)

# ---------------------------------------------------------------- constraints and wires
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {![file exists $::env(PORT_SPEF)]} {
  error "no parasitics $::env(PORT_SPEF)"
}
read_spef $::env(PORT_SPEF)

# ---------------------------------------------------------------- checks
# Interface, check, path delay and the ports the paths start or end at
set checks {
  func {
    ADC        setup max -from {adc_data[*] adc_rev}
    ADC        hold  min -from {adc_data[*] adc_rev}
    DAC        setup max -to   {dac_data[*]}
    DAC        hold  min -to   {dac_data[*]}
    {ring in}  setup max -from {ring_din[*] ring_fin}
    {ring in}  hold  min -from {ring_din[*] ring_fin}
    {ring out} setup max -to   {ring_dout[*] ring_fout}
    {ring out} hold  min -to   {ring_dout[*] ring_fout}
    trigger    setup max -from {trig_capture trig_excite}
    reset      setup max -from {rst_n}
  }
  shift {
    {scan in}  setup max -from {scan_in[*]}
    {scan in}  hold  min -from {scan_in[*]}
    {scan out} setup max -to   {scan_out[*]}
    {scan out} hold  min -to   {scan_out[*]}
    trigger    setup max -from {trig_capture trig_excite}
    reset      setup max -from {rst_n}
  }
}

# Forwarded clocks: port, reference clock and the edge of it that launches them
set forwarded {
  func {
    DAC        dac_clk  bclk fall
    {ring out} rclk_out rclk rise
  }
  shift {}
}

set rows {}
foreach {interface check delay direction ports} [dict get $checks $mode] {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1 $direction [get_ports $ports]]
  if {![llength $paths]} {
    error "$interface $check: no constrained path $direction $ports"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$interface $check: slack '$slack' is not a number"
  }
  lappend rows [list $interface $mode $corner $check [format %.3f $slack] \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}

# The rise at the port after the reference edge, late and early. The path
# search above builds the timing graph, and an arrival asked for before it
# crashes the timer.
foreach {interface port clock edge} [dict get $forwarded $mode] {
  set reference [expr {$edge eq "fall" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
  foreach side {max min} {
    set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$port: no clock arrival ($arrival)"
    }
    lappend rows [list $interface $mode $corner "$port delay $side" \
      [format %.3f [expr {$arrival - $reference}]] $port "$clock $edge"]
  }
}

# ---------------------------------------------------------------- figures
# Written under a temporary name, so that a session that stops halfway
# leaves no table behind.
set partial $::env(PORT_TSV).partial
set out [open $partial w]
puts $out [join {interface mode corner check slack_ns endpoint startpoint} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $partial $::env(PORT_TSV)
puts "port timing: [llength $rows] figures, $mode mode, $corner corner"
