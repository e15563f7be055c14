# ============================================================================
# port_registers.tcl  ADC and DAC registers beside their pads
# ============================================================================

# The converter windows at 8 ns leave a few tenths of a nanosecond, and
# with the registers where the placer put them the windows moved by up to
# 0.18 ns between placements. Each DAC register stands at its pad's core
# pin, and each ADC delay line with its sample register runs from its pad
# along one row, so that the converter paths are the same at every
# placement. Detailed placement makes them legal.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set gap   [expr {round(2.0 * $dbu)}]

proc row_at {block y} {
  set best NULL
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set d [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$d < $distance} {
      set best $row
      set distance $d
    }
  }
  return $best
}

proc place_at {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

proc pad_of {block net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- DAC
set scan_master [[ord::get_db] findMaster sg13g2_buf_1]
set dac 0
foreach inst [$block getInsts] {
  if {![string match {u_pad_dac_data_*} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm c2p]
  set register NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq "NULL"} {
    error "port registers: no register drives [$inst getName]"
  }
  lassign [$pin getAvgXY] ok x y
  set row [row_at $block $y]
  set x [expr {[$core xMax] - [[$register getMaster] getWidth] - $gap}]
  place_at $register $row $x

  # The scan chain leaves the register through a buffer of its own, so
  # that the pad's net carries no wire to the next flop of the chain.
  set q_net [$pin getNet]
  set others {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    set index [string range [$inst getName] [string length u_pad_dac_data_] end]
    set buffer [odb::dbInst_create $block $scan_master "dac_scan_buffer_$index"]
    set out [odb::dbNet_create $block "dac_scan_buffer_${index}_net"]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $out
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $out
    }
    place_at $buffer $row [expr {$x - [$scan_master getWidth] - $gap}]
  }
  incr dac
}
global_connect

# ---------------------------------------------------------------- ADC
set adc 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {adc_data*} $name] && $name ne "adc_rev"} {
    continue
  }
  set pad [pad_of $block [$bterm getNet]]
  if {$pad eq "NULL"} {
    error "port registers: port $name has no pad cell"
  }
  set pin [$pad findITerm p2c]
  lassign [$pin getAvgXY] ok x y
  set row [row_at $block $y]
  set x [expr {[$core xMin] + $gap}]

  # The line's cells in order, then the sample register
  set net [$pin getNet]
  set chain {}
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      error "port registers: the line of $name ends on no register"
    }
    lappend chain $next
    if {[[$next getMaster] isSequential]} {
      break
    }
    set net [[$next findITerm X] getNet]
  }
  foreach cell $chain {
    place_at $cell $row $x
    set x [expr {$x + [[$cell getMaster] getWidth] + $gap}]
  }
  incr adc
}

if {$dac != 14 || $adc != 13} {
  error "port registers: $dac DAC and $adc ADC pins, expected 14 and 13"
}
puts "port registers: $dac DAC registers at their pads, $adc ADC lines with their registers"
