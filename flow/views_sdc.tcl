# ============================================================================
# views_sdc.tcl  Constraints of one mode with propagated clocks
# ============================================================================

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC_OUT)
