# ============================================================================
# dac_registers.tcl  One size for the DAC data registers
# ============================================================================

# Timing repair resized the DAC data registers by the slack that each
# placement happened to leave: one placement of the grade kept all
# fourteen at the scan swap's sg13g2_sdfrbpq_1, another had them upsized to
# _2 by the repair behind the tree, and the pad's delay then moved the DAC
# window by 0.19 ns between the two. The registers take DAC_REGISTER_CELL
# and are kept from repair from placement on. The tree builder stops on a
# dont_touch register, so they are released for the tree and held again
# behind it.

proc dac_data_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match {u_pad_dac_data_*} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm c2p] getNet]
    set register NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set register [$iterm getInst]
      }
    }
    if {$register eq "NULL"} {
      error "dac registers: no register drives [$inst getName]"
    }
    lappend registers $register
  }
  if {[llength $registers] != 14} {
    error "dac registers: [llength $registers] DAC data registers, expected 14"
  }
  return $registers
}

proc hold_dac_registers {} {
  set db     [ord::get_db]
  set master [$db findMaster $::env(DAC_REGISTER_CELL)]
  if {$master eq "NULL"} {
    error "dac registers: no cell $::env(DAC_REGISTER_CELL)"
  }
  set swapped 0
  foreach register [dac_data_registers] {
    set old [$register getMaster]
    if {$old ne $master} {
      # The right edge stays where placement put it, beside the pad.
      lassign [$register getLocation] x y
      $register setDoNotTouch 0
      $register swapMaster $master
      $register setLocation [expr {$x + [$old getWidth] - [$master getWidth]}] $y
      incr swapped
    }
    $register setDoNotTouch 1
  }
  puts "dac registers: 14 held as $::env(DAC_REGISTER_CELL), $swapped swapped"
  return $swapped
}

proc free_dac_registers {} {
  foreach register [dac_data_registers] {
    $register setDoNotTouch 0
  }
  puts "dac registers: 14 released for the tree"
}
