# ============================================================================
# adc_line_size.tcl  Last cell of each ADC line sized on the tree
# ============================================================================

# The last delay cell of each ADC line takes the master that leaves the
# larger of the two margins of the ADC window, setup and hold, at the
# worse corner, with the clocks propagated.
set block   [ord::get_db_block]
set db      [ord::get_db]
set masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set corners [sta::corners]

proc window_margin {port corners} {
  set margin inf
  set text {}
  foreach corner $corners {
    set name [$corner name]
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $name]
      if {[llength $path] == 0} {
        error "adc line: no $check path from $port at $name"
      }
      set slack [get_property [lindex $path 0] slack]
      set margin [expr {min($margin, $slack)}]
      lappend text [format "%s %s %.3f" $name $check $slack]
    }
  }
  return [list $margin [join $text ", "]]
}

estimate_parasitics -placement
set sized 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {adc_data*} $port] && $port ne "adc_rev"} {
    continue
  }
  set cell [$block findInst "adc_delay_[string map {[ _ ] {}} $port]_2"]
  if {$cell eq "NULL"} {
    error "adc line: $port has no third delay cell"
  }
  $cell setDoNotTouch 0
  set best ""
  set best_margin -inf
  foreach master $masters {
    $cell swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    lassign [window_margin $port $corners] margin text
    if {$margin > $best_margin} {
      set best $master
      set best_margin $margin
      set best_text $text
    }
  }
  $cell swapMaster [$db findMaster $best]
  $cell setDoNotTouch 1
  puts "adc line: $port $best, $best_text"
  incr sized
}
if {$sized != 13} {
  error "adc line: $sized ADC lines, expected 13"
}

detailed_placement
estimate_parasitics -placement
