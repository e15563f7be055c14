# ============================================================================
# fill_timing.tcl  Slack with and without the metal fill, one corner
# ============================================================================
#
# The extraction leaves the database's fill shapes out. Here the same
# routes are extracted twice, once as they are and once with every fill
# shape on a grounded net. Grounded fill couples more than floating fill,
# so the second figure bounds the fill's effect from the pessimistic side.

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner   $::env(FILL_CORNER)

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
read_db $::env(FILL_DB)

set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block  [ord::get_db_block]
set report [open $::env(FILL_REPORT) w]

# The extraction with coupling reaches timing through a SPEF file.
proc extract_to {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc record {report corner mode fill} {
  foreach check {setup hold} side {max min} {
    set slack [sta::worst_slack -$side]
    puts $report [join [list $corner $mode $fill $check [format %.3f $slack]] \t]
    puts [format "%-5s %-6s %-8s %-6s %8.3f" $corner $mode $fill $check $slack]
  }
}

# ---------------------------------------------------------------- without fill
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "fill timing: the database holds no fill"
}
extract_to $::env(FILL_REPORT).without.spef
record $report $corner $::env(FILL_MODE) without

# ---------------------------------------------------------------- with fill
set net [odb::dbNet_create $block fill_grounded]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
foreach fill $fills {
  set box [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
}
puts "fill timing: [llength $fills] fill shapes on a grounded net"
extract_to $::env(FILL_REPORT).grounded.spef
record $report $corner $::env(FILL_MODE) grounded

close $report
