# ============================================================================
# shift_hold.tcl  Hold repair of the tree stage under the shift constraints
# ============================================================================
#
# The flow constraints hold the ring clock mux on rclk, so the tree stage
# repairs the ring registers' hold against the rclk tree. In shift the mux
# passes bclk, and the delay cells on its bclk input bring the ring
# registers level with the core, about 2 ns later than rclk reaches them.
# The tester's zero minimum input delay on ring_din, ring_fin and scan_in
# then misses hold there. This stage reads the saved tree in a session of
# its own with the shift constraints at the slow and fast corners, repairs
# hold alone, and saves the result as the tree stage's database. Setup of
# both modes is timed again on the saved database by the stage reports.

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
read_db $::env(SHIFT_DB_IN)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
estimate_parasitics -placement

proc hold_summary {label} {
  puts "shift hold, $label repair:"
  report_worst_slack -min -digits 3
}

hold_summary before
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hold_summary after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(SHIFT_DB_OUT)
