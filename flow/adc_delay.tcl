# ============================================================================
# adc_delay.tcl  Delay lines from the ADC pads to their registers
# ============================================================================

# The ADC registers take the rising edge that ends each word's bclk cycle.
# Without a delay that edge, 3.3 ns late at the slow corner, reaches the
# start of the next word's transition window. Each ADC pin gets a chain of
# delay cells, which track the tree's insertion delay over the corners, so
# that the edge lands near the middle of the valid window. The chains are
# kept from repair with dont_touch.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(ADC_DELAY_CELL)]
set stages $::env(ADC_DELAY_STAGES)

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {adc_data*} [$bterm getName]] || [$bterm getName] eq "adc_rev"} {
    lappend ports $bterm
  }
}
if {[llength $ports] != 13} {
  error "adc delay: found [llength $ports] ADC ports, expected 13"
}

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
    set cell [odb::dbInst_create $block $delay_master "adc_delay_${name}_$stage"]
    set output_net [odb::dbNet_create $block "adc_delay_${name}_net_$stage"]
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $output_net
    $cell setDoNotTouch 1
    set input_net $output_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
}

global_connect
puts "adc delay: [llength $ports] pins, $stages $::env(ADC_DELAY_CELL) each"
