# ============================================================================
# eco2_timing.tcl  ECO 2 database from the spliced DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
             RM_IHPSG13_1P_64x64_c2_bm_bist}

define_corners slow fast
foreach {corner cells pads sram_corner} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach master $masters {
    read_liberty -corner $corner $sram/${master}_$sram_corner.lib
  }
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ---------------------------------------------------------------- checks
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
puts "eco routed, on extracted parasitics:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The patch's own nets and the new register's paths
foreach net [get_nets eco2_*] {
  report_net -digits 3 [get_full_name $net]
}
report_checks -path_delay max -through [get_nets eco2_*] -group_path_count 5 -format end
report_checks -path_delay min -through [get_nets eco2_*] -group_path_count 5 -format end
report_checks -path_delay max -to [get_pins spare_g*_flop*/D] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_pins spare_g*_flop*/D] -format full_clock_expanded -digits 3

write_db $::env(ECO_DB_OUT)
