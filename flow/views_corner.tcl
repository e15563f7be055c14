# ============================================================================
# views_corner.tcl  Timing model and parasitics of the chip, one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEWS_CORNER)
set out      $::env(VIEWS_DIR)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# ---------------------------------------------------------------- bond pads
# Bond pads, pad fillers and corners have no timing view, so the netlists
# leave them out. They are taken out of this session's database before
# extraction too, so that the SPEF names no pin that the netlists lack.
# With the bond pads in, the extraction put 1.6 pF on each port's net,
# where the sign-off's extraction finds no wire at all. Without them it
# puts 0.02 pF there.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[get_lib_cells -quiet [[$inst getMaster] getName]] eq ""} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "views: $removed instances without a timing view taken out"

# ---------------------------------------------------------------- parasitics
# The platform's extraction rules are nominal. Capacitance is scaled to
# the corner in the SPEF's unit line, as the sign-off does, and the file
# is read back so that the model is timed on it.
set spef $out/kcbf_chip_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

set channel [open $spef r]
set text [read $channel]
close $channel
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::env(VIEWS_CAP_SCALE) PF\n" text]} {
  error "no capacitance unit line in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel

read_spef $spef

# ---------------------------------------------------------------- timing model
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name kcbf_chip_$corner $out/kcbf_chip_$corner.lib
puts "views: $corner corner written"
