# ============================================================================
# route_eco.tcl  Hold repair on the routed database, both corners
# ============================================================================
#
# The tree stage repairs hold on placement estimates. On extracted wires a
# few ends into the SRAM data inputs came out a few picoseconds short at the
# fast corner, the only misses of the whole sign-off. This stage reads the
# routed database with the functional constraints at the slow and fast
# corners, repairs hold on extracted parasitics with a margin, routes what
# changed, and fills the rows again. The core's Metal2 to Metal5 fill then
# goes into the database, so that every later check reads the same metal
# as the GDS.
#
# Where ECO_SHIFT_SDC names the shift constraints, the session holds both
# modes, each at both corners, and repairs hold in both at once.
# ECO_ROUNDS caps the repair's rounds.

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
read_db $::env(ECO_DB_IN)

set ::clock_tree_built 1
if {[info exists ::env(ECO_SHIFT_SDC)]} {
  read_sdc -mode func $::env(ECO_SDC)
  read_sdc -mode shift $::env(ECO_SHIFT_SDC)
  foreach {corner cells pads sram_corner} {
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    set libraries [list $platform/lib/$cells.lib $platform/lib/$pads.lib]
    foreach master $masters {
      lappend libraries $sram/${master}_$sram_corner.lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
puts "routed hold, before repair:"
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? [list -rounds $::env(ECO_ROUNDS)] : {}}]

remove_fillers
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules] {*}$rounds
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
puts "routed hold, after repair:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay min -group_path_count 5 -format end
if {[info exists ::env(ECO_SHIFT_SDC)]} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts "routed hold in scene $scene:"
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format slack_only
  }
}

# ---------------------------------------------------------------- metal fill
# Squares of 2.0, 1.4 and 1.0 um, 0.43 um from wires, pins, obstructions
# and each other (the kit asks 0.42 um). The kit's own fill keeps 3.1 um
# from every wire, which left 800 um windows over the logic bands under
# the 25 % density minimum.
density_fill -rules $::env(METAL_FILL_RULES) -area $::env(CORE_AREA)
set counts [dict create]
foreach fill [[ord::get_db_block] getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
puts "metal fill: $counts"

write_db $::env(ECO_DB_OUT)
