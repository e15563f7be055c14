# ============================================================================
# macro_rows.tcl  Macro rows, channel blockages, clock gates and trunk
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# The halo across a row (x) and along it (y); the release's are equal.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site_width  0.48
set row_height  3.78

proc name_key {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc find_instance {block token {master_pattern *}} {
  set pattern "(^|_)[name_key $token](_|$)"
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp $pattern [name_key [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance for $token, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# ---------------------------------------------------------------- pin edge
# Orientation follows from the edge that carries the macro's signal pins.
proc signal_pin_edge {master} {
  set total 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set middle [expr {$total / $count / [$master getHeight]}]
  if {$middle < 0.1} {
    return south
  } elseif {$middle > 0.9} {
    return north
  }
  error "[$master getName] has its signal pins on neither the top nor the bottom edge"
}

proc orientation_for {master facing} {
  if {[signal_pin_edge $master] eq $facing} {
    return R0
  }
  return MX
}

# ---------------------------------------------------------------- macro spots
# MACRO_SPOTS places each macro by itself: its name, the core side that it
# stands against (west or east, or west:N for N um off the side), its bottom edge in um above the core's
# bottom edge (snapped to the rows, or 'top' against the top edge) and the
# edge that its pins face. No two spots may share a height unless they are
# the bottom or top pair, so that a horizontal line through the middle of
# the core crosses at most one macro. MACRO_GATE_BAND_Y gives the band of
# the clock gates, in um above the core's bottom edge.
proc place_spots {block dbu core_x0 core_y0 core_x1 core_y1 site_width row_height} {
  foreach {token side bottom facing} $::env(MACRO_SPOTS) {
    set inst [find_instance $block $token RM_IHPSG13_*]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$bottom eq "top"} {
      set y [snap_down [expr {$core_y1 - $height}] $core_y0 $row_height]
    } else {
      set y [snap [expr {$core_y0 + $bottom}] $core_y0 $row_height]
    }
    lassign [split $side :] side inset
    if {$inset eq ""} {
      set inset 0.0
    }
    if {$side eq "west"} {
      set x [snap [expr {$core_x0 + $inset}] $core_x0 $site_width]
    } else {
      set x [snap_down [expr {$core_x1 - $inset - $width}] $core_x0 $site_width]
    }
    set orient [orientation_for $master $facing]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-4s at %8.2f %8.2f, pins face %s" [$inst getName] $orient $x $y $facing]
  }
}

# Two spots at one height, the bottom or the top pair, get a soft blockage
# over the channel between them, so that global placement leaves it to
# the wires into and out of the band beyond.
proc block_spot_channels {block dbu halo_x} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach west $boxes {
    foreach east $boxes {
      lassign $west wx0 wy0 wx1 wy1
      lassign $east ex0 ey0 ex1 ey1
      if {$wy0 != $ey0 || $ex0 <= $wx1} {
        continue
      }
      set x0 [expr {double($wx1) / $dbu + $halo_x}]
      set x1 [expr {double($ex0) / $dbu - $halo_x}]
      set y0 [expr {double(min($wy0, $ey0)) / $dbu}]
      set y1 [expr {double(max($wy1, $ey1)) / $dbu}]
      set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      $blockage setSoft
      puts [format "channel blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
    }
  }
}

if {[info exists ::env(MACRO_SPOTS)]} {
  place_spots $block $dbu $core_x0 $core_y0 $core_x1 $core_y1 $site_width $row_height
  block_spot_channels $block $dbu $halo_x
  lassign $::env(MACRO_GATE_BAND_Y) gate_low gate_high
  set filter_low  [expr {$core_y0 + $gate_low}]
  set filter_high [expr {$core_y0 + $gate_high}]
} else {
  # ---------------------------------------------------------------- row plan
  # MACRO_ROWS lists the rows from south to north, each as its two macros and
  # the edge that their pins face, rows parted by '|'. MACRO_BAND_HEIGHTS
  # gives the band above each row but the last two; the last row stands
  # against the top edge, and the band below it takes what is left.
  # MACRO_GATE_BAND counts the band of the clock gates from 0, the band
  # above the first row. Without them the rows are the release's: capture
  # RAMs, lane band, offset and first history RAM, filter band, the other
  # two history RAMs, fit band and fit RAMs.
  if {[info exists ::env(MACRO_ROWS)]} {
    set macro_rows {}
    set row_facing {}
    foreach spec [split $::env(MACRO_ROWS) |] {
      set words [regexp -all -inline {\S+} $spec]
      lappend macro_rows [lrange $words 0 end-1]
      lappend row_facing [lindex $words end]
    }
    set band_heights $::env(MACRO_BAND_HEIGHTS)
    set gate_band    $::env(MACRO_GATE_BAND)
  } else {
    set macro_rows {
      {cap_ram[0]    cap_ram[1]}
      {offset_ram    hist_ram[0]}
      {hist_ram[1]   hist_ram[2]}
      {fit_ram[0]    fit_ram[1]}
    }
    set row_facing {north north south south}
    set band_heights [list $::env(LANE_BAND_HEIGHT) $::env(FILTER_BAND_HEIGHT)]
    set gate_band    1
  }
  set last_row [expr {[llength $macro_rows] - 1}]
  if {[llength $band_heights] != $last_row - 1} {
    error "[llength $macro_rows] macro rows need [expr {$last_row - 1}] band heights, not [llength $band_heights]"
  }

  set row_insts {}
  set row_heights {}
  foreach tokens $macro_rows {
    set insts {}
    set height 0.0
    foreach token $tokens {
      set inst [find_instance $block $token RM_IHPSG13_*]
      lappend insts $inst
      set height [expr {max($height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
    lappend row_insts $insts
    lappend row_heights $height
  }

  # Where a row's pair is wider than the core, the pair is stacked back to
  # back against the west side instead: the second macro below, its pins
  # facing as the row's do, and the first MACRO_STACK_GAP above it, its pins
  # facing the other way, into a strip MACRO_STACK_STRIP high along the top
  # edge. Only the top row may be stacked.
  set row_stacked {}
  foreach insts $row_insts {
    set total 0.0
    foreach inst $insts {
      set total [expr {$total + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    lappend row_stacked [expr {$total + 2 * $halo_x > $core_x1 - $core_x0}]
  }
  if {[lsearch -exact [lrange $row_stacked 0 end-1] 1] >= 0} {
    error "only the top macro row may be wider than the core"
  }
  set stack_gap   [expr {[info exists ::env(MACRO_STACK_GAP)] ? $::env(MACRO_STACK_GAP) : 0.0}]
  set stack_strip [expr {[info exists ::env(MACRO_STACK_STRIP)] ? $::env(MACRO_STACK_STRIP) : 0.0}]

  set row_bottoms {}
  lappend row_bottoms $core_y0
  for {set row 1} {$row < $last_row} {incr row} {
    lappend row_bottoms [snap [expr {[lindex $row_bottoms end] + [lindex $row_heights [expr {$row - 1}]] \
      + 2 * $halo_y + [lindex $band_heights [expr {$row - 1}]]}] $core_y0 $row_height]
  }
  if {[lindex $row_stacked $last_row]} {
    lassign [lindex $row_insts $last_row] upper lower
    set upper_bottom [snap_down [expr {$core_y1 - $stack_strip \
      - double([[$upper getMaster] getHeight]) / $dbu}] $core_y0 $row_height]
    set lower_bottom [snap_down [expr {$upper_bottom - $stack_gap \
      - double([[$lower getMaster] getHeight]) / $dbu}] $core_y0 $row_height]
    lappend row_bottoms $lower_bottom
  } else {
    lappend row_bottoms [snap_down [expr {$core_y1 - [lindex $row_heights $last_row]}] $core_y0 $row_height]
  }

  set top_band [expr {[lindex $row_bottoms $last_row] - [lindex $row_bottoms end-1] \
    - [lindex $row_heights end-1] - 2 * $halo_y}]
  if {$top_band < 100} {
    error "the top band is only $top_band um high: shorten the bands below it"
  }
  puts [format "macro rows: bands of %s and %.1f um" [join $band_heights ", "] $top_band]

  # MACRO_SIDE_STACK names two macros, a band and a side: the pair stands
  # back to back against that side of the core, centred in the band's
  # height, the first below with its pins facing south and the second
  # MACRO_STACK_GAP above it with its pins facing north.
  set side_stack {}
  if {[info exists ::env(MACRO_SIDE_STACK)]} {
    lassign $::env(MACRO_SIDE_STACK) lower_token upper_token stack_band stack_side
    set band_low  [expr {[lindex $row_bottoms $stack_band] + [lindex $row_heights $stack_band] + $halo_y}]
    set band_high [expr {[lindex $row_bottoms [expr {$stack_band + 1}]] - $halo_y}]
    set lower_inst [find_instance $block $lower_token RM_IHPSG13_*]
    set upper_inst [find_instance $block $upper_token RM_IHPSG13_*]
    set lower_h [expr {double([[$lower_inst getMaster] getHeight]) / $dbu}]
    set upper_h [expr {double([[$upper_inst getMaster] getHeight]) / $dbu}]
    set stack_low [snap [expr {($band_low + $band_high - $lower_h - $stack_gap - $upper_h) / 2}] \
      $core_y0 $row_height]
    set stack_high [snap [expr {$stack_low + $lower_h + $stack_gap}] $core_y0 $row_height]
    if {$stack_low - $band_low < $halo_y || $band_high - $stack_high - $upper_h < $halo_y} {
      error "the side stack does not fit in band $stack_band with its halos"
    }
    foreach inst [list $lower_inst $upper_inst] bottom [list $stack_low $stack_high] facing {south north} {
      set master [$inst getMaster]
      set width [expr {double([$master getWidth]) / $dbu}]
      set x [expr {$stack_side eq "west" ? $core_x0 : [snap_down [expr {$core_x1 - $width}] $core_x0 $site_width]}]
      set orient [orientation_for $master $facing]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
      $inst setPlacementStatus FIRM
      puts [format "macro %-45s %-4s at %8.2f %8.2f, pins face %s" [$inst getName] $orient $x $bottom $facing]
    }
  }

  # ---------------------------------------------------------------- macro placement
  # A pair sits centred with its halos touching. Where the side strips would
  # leave less than a halo of room beyond the halos, or where MACRO_ROW_FLUSH
  # is 1, the pair goes against the core sides instead and the room stays in
  # the middle. A stacked pair is placed as above.
  set row_flush [expr {[info exists ::env(MACRO_ROW_FLUSH)] && $::env(MACRO_ROW_FLUSH)}]
  set macro_boxes {}
  foreach insts $row_insts facing $row_facing bottom $row_bottoms stacked $row_stacked {
    set widths {}
    foreach inst $insts {
      lappend widths [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set spare [expr {$core_x1 - $core_x0 - [lindex $widths 0] - [lindex $widths 1]}]
    if {!$row_flush && ($spare - 2 * $halo_x) / 2 >= 2 * $halo_x} {
      set west_x [expr {$core_x0 + ($spare - 2 * $halo_x) / 2}]
      set east_x [expr {$west_x + [lindex $widths 0] + 2 * $halo_x}]
    } else {
      set west_x $core_x0
      set east_x [expr {$core_x1 - [lindex $widths 1]}]
    }
    set west_x [snap $west_x $core_x0 $site_width]
    set east_x [snap_down $east_x $core_x0 $site_width]
    set bottoms [list $bottom $bottom]
    set facings [list $facing $facing]
    if {$stacked} {
      set bottoms [list $upper_bottom $lower_bottom]
      set facings [list [expr {$facing eq "south" ? "north" : "south"}] $facing]
      set east_x $core_x0
    }

    foreach inst $insts x [list $west_x $east_x] width $widths bottom $bottoms facing $facings {
      set master [$inst getMaster]
      set orient [orientation_for $master $facing]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
      $inst setPlacementStatus FIRM
      set height [expr {double([$master getHeight]) / $dbu}]
      lappend macro_boxes [list $x $bottom [expr {$x + $width}] [expr {$bottom + $height}]]
      puts [format "macro %-45s %-4s at %8.2f %8.2f, pins face %s" \
        [$inst getName] $orient $x $bottom $facing]
    }
  }

  # ---------------------------------------------------------------- channel blockages
  # Soft blockages keep logic out of the space between and beside the macros
  # of a row, so that it stays free for buffers and the wires between bands.
  proc add_soft_blockage {block dbu x0 y0 x1 y1} {
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
      return
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "channel blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  }

  # A stacked pair has no channel between its macros: the logic beside it
  # is the fit band's. The rows listed in MACRO_OPEN_CHANNELS (0 for the
  # south row) keep their channels open to logic.
  set open_channels [expr {[info exists ::env(MACRO_OPEN_CHANNELS)] ? $::env(MACRO_OPEN_CHANNELS) : {}}]
  set row_index -1
  foreach {west east} $macro_boxes stacked $row_stacked {
    incr row_index
    if {$stacked || [lsearch -exact $open_channels $row_index] >= 0} {
      continue
    }
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set y0 [expr {min($wy0, $ey0)}]
    set y1 [expr {max($wy1, $ey1)}]
    add_soft_blockage $block $dbu $core_x0 $y0 [expr {$wx0 - $halo_x}] $y1
    add_soft_blockage $block $dbu [expr {$wx1 + $halo_x}] $y0 [expr {$ex0 - $halo_x}] $y1
    add_soft_blockage $block $dbu [expr {$ex1 + $halo_x}] $y0 $core_x1 $y1
  }

  # The band of the clock gates
  set filter_low  [expr {[lindex $row_bottoms $gate_band] + [lindex $row_heights $gate_band] + $halo_y}]
  set filter_high [expr {[lindex $row_bottoms [expr {$gate_band + 1}]] - $halo_y}]
}

# ---------------------------------------------------------------- clock gates
# The three matched gates sit side by side at the core centre, held inside
# the filter band.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {min(max(($core_y0 + $core_y1) / 2, $filter_low + 20), $filter_high - 20)}]
set centre_y [snap_down $centre_y $core_y0 $row_height]

set gate_row NULL
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == round($centre_y * $dbu)} {
    set gate_row $row
  }
}
if {$gate_row eq "NULL"} {
  error "no placement row at the core centre"
}

set gates {}
set gates_width 0.0
foreach token {u_bclk_gate u_hclk_gate u_qclk_gate} {
  set inst [find_instance $block $token sg13g2_*gcp*]
  lappend gates $inst
  set gates_width [expr {$gates_width + double([[$inst getMaster] getWidth]) / $dbu}]
}

set x [snap [expr {$centre_x - $gates_width / 2}] $core_x0 $site_width]
foreach inst $gates {
  $inst setOrient [$gate_row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "clock gate %-40s at %8.2f %8.2f" [$inst getName] $x $centre_y]
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

# ---------------------------------------------------------------- clock trunk
# Trunk buffers are not inserted yet. Their sites are held by hard blockages
# that the clock step removes. The trunk climbs along the core edge beside
# the bclk pad, clear of the macro rows, and runs across the filter band to
# the gates.
set bclk_pad NULL
foreach iterm [[[$block findBTerm bclk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set bclk_pad [$iterm getInst]
  }
}
set pad_box [[$bclk_pad findITerm p2c] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
if {$pad_x < $core_x0} {
  set edge_x [expr {$core_x0 + 10}]
} elseif {$pad_x > $core_x1} {
  set edge_x [expr {$core_x1 - 10}]
} else {
  error "the bclk pad is on neither the west nor the east side"
}

set gates_x $centre_x
set gates_y [expr {$centre_y + $row_height / 2}]
set climb [expr {$gates_y - $pad_y}]
set run   [expr {$gates_x - $edge_x}]
set trunk_length [expr {abs($edge_x - $pad_x) + abs($climb) + abs($run)}]
set segments [expr {int(ceil($trunk_length / $::env(CLOCK_TRUNK_SPACING)))}]

set trunk_points {}
for {set k 1} {$k < $segments} {incr k} {
  set distance [expr {$trunk_length * $k / $segments - abs($edge_x - $pad_x)}]
  if {$distance <= abs($climb)} {
    set y [expr {$pad_y + ($climb >= 0 ? $distance : -$distance)}]
    lappend trunk_points [list $edge_x $y]
  } else {
    set along [expr {$distance - abs($climb)}]
    lappend trunk_points [list [expr {$edge_x + ($run >= 0 ? $along : -$along)}] $gates_y]
  }
}
lappend trunk_points [list $gates_x [expr {$centre_y + 1.5 * $row_height}]]

foreach point $trunk_points {
  lassign $point px py
  set x0 [snap_down [expr {$px - 8}] $core_x0 $site_width]
  set y0 [snap_down [expr {$py - $row_height / 2}] $core_y0 $row_height]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + 16.32) * $dbu)}] [expr {round(($y0 + 2 * $row_height) * $dbu)}]
  puts [format "clock trunk site at %8.2f %8.2f" $x0 $y0]
}
