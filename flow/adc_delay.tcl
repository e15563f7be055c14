# ============================================================================
# adc_delay.tcl  Delay lines from the ADC pads to their registers
# ============================================================================

# The ADC registers take the rising edge that ends each word's bclk cycle.
# Without a delay that edge, 3.3 ns late at the slow corner, reaches the
# start of the next word's transition window. Each ADC pin gets a chain of
# delay cells, which track the tree's insertion delay over the corners, so
# that the edge lands near the middle of the valid window. The chains are
# kept from repair with dont_touch.
# ADC_DELAY_CELLS lists the chain's cells from the pad on. Without it the
# chain is ADC_DELAY_STAGES cells of ADC_DELAY_CELL.
set block [ord::get_db_block]
if {[info exists ::env(ADC_DELAY_CELLS)] && [llength $::env(ADC_DELAY_CELLS)] > 0} {
  set delay_cells $::env(ADC_DELAY_CELLS)
} else {
  set delay_cells [lrepeat $::env(ADC_DELAY_STAGES) $::env(ADC_DELAY_CELL)]
}
set delay_masters {}
foreach cell $delay_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "adc delay: no cell $cell"
  }
  lappend delay_masters $master
}
set stages [llength $delay_masters]

# ADC_DELAY_HOLD_NETS = 1 also keeps the line's nets from repair, so that
# the line is the same at every placement.
set hold_nets [expr {[info exists ::env(ADC_DELAY_HOLD_NETS)] && $::env(ADC_DELAY_HOLD_NETS)}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {adc_data*} [$bterm getName]] || [$bterm getName] eq "adc_rev"} {
    lappend ports $bterm
  }
}
if {[llength $ports] != 13} {
  error "adc delay: found [llength $ports] ADC ports, expected 13"
}

set line_nets {}
foreach bterm $ports {
  set pad NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    error "adc delay: port [$bterm getName] has no pad cell"
  }
  set pad_net [[$pad findITerm p2c] getNet]
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Chain from the pad's core pin, then the registers move to its end
  set name [string map {[ _ ] {}} [$bterm getName]]
  set input_net $pad_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block [lindex $delay_masters $stage] "adc_delay_${name}_$stage"]
    set output_net [odb::dbNet_create $block "adc_delay_${name}_net_$stage"]
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $output_net
    $cell setDoNotTouch 1
    lappend line_nets $input_net
    set input_net $output_net
  }
  lappend line_nets $input_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
}

if {$hold_nets} {
  foreach net $line_nets {
    $net setDoNotTouch 1
  }
}

global_connect
puts "adc delay: [llength $ports] pins, each through $delay_cells"
