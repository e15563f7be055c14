# ============================================================================
# views_design.tcl  Abstract and netlists of the routed chip
# ============================================================================

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

set out $::env(VIEWS_DIR)

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $out/kcbf_chip.lef

# ---------------------------------------------------------------- netlists
# Physical-only cells (fill cells, pad fillers, corners and bond pads) are
# left out. The GDS holds them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" || [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] physical-only masters left out of the netlists"

write_verilog -remove_cells $physical $out/kcbf_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/kcbf_chip_pg.v
