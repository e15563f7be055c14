# ============================================================================
# spare_groups.tcl  Spare-cell groups of the datasheet, placed in the flow
# ============================================================================

# The groups join after the clock tree, since a dont_touch flop stops the
# tree builder. Hooks are sourced inside a proc, so the script keeps its
# state in a namespace of its own.

namespace eval ::kcbf_spares {
  # Group centres in um, numbered as in release 1.1: runs of rows from
  # south to north, segments from west to east, levels from south to north
  variable centres {
    399 462   399 676   2019 462   2019 676
    477 871   721 871   965 871   1209 871   1453 871   1697 871   1941 871
    391 1070  2028 1070
    477 1308  721 1308  965 1308  1209 1308  1453 1308  1697 1308  1941 1308
    391 1546  2028 1546
    477 1805  721 1805  965 1805  1209 1805  1453 1805  1697 1805  1941 1805
    1209 2009
  }

  # The datasheet's cells of a group; the tie-low cells beyond the first
  # are added as the inputs need them (spare_gNN_tie1, _tie2).
  variable group_cells {
    nand2 sg13g2_nand2_1   nor2 sg13g2_nor2_1   and2 sg13g2_and2_1   or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1     inv sg13g2_inv_1     buf sg13g2_buf_1     mux2 sg13g2_mux2_1
    flop0 sg13g2_dfrbpq_1  flop1 sg13g2_dfrbpq_1 tiehi sg13g2_tiehi  tielo sg13g2_tielo
  }

  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  proc um {value} {
    return [format %.1f [expr {double($value) / $::kcbf_spares::dbu}]]
  }

  proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  # ECO 1's row plan: groups SPARE_PITCH apart along and across every run
  # of rows with the same segments. Only compared with the table here.
  proc row_plan {block pitch} {
    set segments_at [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend segments_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set runs {}
    set previous ""
    foreach y [lsort -integer [dict keys $segments_at]] {
      set segments [lsort -index 0 -integer [dict get $segments_at $y]]
      set shape {}
      foreach segment $segments {
        lappend shape [lrange $segment 0 1]
      }
      if {$shape eq $previous} {
        lset runs end 1 [lindex $segments 0 2]
      } else {
        lappend runs [list $y [lindex $segments 0 2] $shape]
        set previous $shape
      }
    }
    set plan {}
    foreach run $runs {
      lassign $run y0 y1 shape
      set levels [expr {max(1, round(double($y1 - $y0) / $pitch))}]
      foreach segment $shape {
        lassign $segment x0 x1
        set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
        for {set level 0} {$level < $levels} {incr level} {
          for {set column 0} {$column < $columns} {incr column} {
            lappend plan [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}] \
                         [expr {$y0 + int(($level + 0.5) * ($y1 - $y0) / $levels)}]
          }
        }
      }
    }
    return $plan
  }

  proc run {} {
    variable centres
    variable group_cells
    variable dbu
    set started [clock milliseconds]
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set radius     [expr {double([setting SPARE_RADIUS 200])}]
    set strict     [setting SPARE_STRICT 1]
    set tie_fanout [setting SPARE_TIE_FANOUT 8]
    set measure    [setting SPARE_MEASURE centroid]
    set pitch      [expr {round([setting SPARE_PITCH 250] * $dbu)}]
    if {$measure ni {centroid centre}} {
      error "spare groups: SPARE_MEASURE is centroid or centre, not $measure"
    }
    # A level with its own floorplan gives its table in SPARE_CENTRES, or
    # 'rows' for the row plan itself, and the number of groups in
    # SPARE_GROUPS.
    set centres [setting SPARE_CENTRES $centres]
    if {$centres eq "rows"} {
      set centres {}
      foreach {x y} [row_plan $block $pitch] {
        lappend centres [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      }
      puts "spare groups: [expr {[llength $centres] / 2}] centres from the row plan"
    }
    set groups_planned [setting SPARE_GROUPS [expr {[llength $centres] / 2}]]
    if {[llength $centres] != 2 * $groups_planned} {
      error "spare groups: the table holds [expr {[llength $centres] / 2}] centres, not $groups_planned"
    }
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]]} {
        error "spare groups: the database already holds [$inst getName]"
      }
    }

    # ------------------------------------------------ table against the rows
    set plan [row_plan $block $pitch]
    if {[llength $plan] != [llength $centres]} {
      puts "spare groups: warning: the row plan gives [expr {[llength $plan] / 2}] groups, the table $groups_planned"
    } else {
      set worst 0
      foreach {x y} $centres {px py} $plan {
        set worst [expr {max($worst, hypot($x * $dbu - $px, $y * $dbu - $py))}]
      }
      puts "spare groups: the row plan's centres lie at most [um $worst] um from the table's, in its order"
      if {$worst > $dbu} {
        puts "spare groups: warning: the rows no longer give the datasheet's centres"
      }
    }

    # ------------------------------------------------ cells and ties
    set groups {}
    set tie_nets {}
    set group 0
    foreach {x_um y_um} $centres {
      set prefix [format spare_g%02d $group]
      set cx [expr {round($x_um * $dbu)}]
      set cy [expr {round($y_um * $dbu)}]
      set inputs {}
      set cells {}
      foreach {kind master_name} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spare groups: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      set ties 0
      for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        if {$ties == 0} {
          set tie [$block findInst ${prefix}_tielo]
        } else {
          set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie$ties]
          lappend cells $tie
        }
        set net [odb::dbNet_create $block ${prefix}_low$ties]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend tie_nets $net
        incr ties
      }
      # Each cell starts centred on the group's point.
      foreach inst $cells {
        set master [$inst getMaster]
        $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
      lappend groups [list $prefix $cx $cy $cells]
      incr group
    }
    set spare_cells {}
    foreach entry $groups {
      lappend spare_cells {*}[lindex $entry 3]
    }
    puts "spare groups: [llength $groups] groups, [llength $spare_cells] cells, [llength $tie_nets] tie nets"

    # ------------------------------------------------ legalize
    # Every other cell is locked, the tree with it, so only spares move.
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
      set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    set spare_names [dict create]
    foreach inst $spare_cells {
      dict set spare_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message options]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$failed} {
      return -options $options $message
    }

    set largest 0
    set largest_cell ""
    foreach entry $groups {
      lassign $entry prefix cx cy cells
      foreach inst $cells {
        lassign [cell_centre $inst] x y
        set moved [expr {hypot($x - $cx, $y - $cy)}]
        if {$moved > $largest} {
          set largest $moved
          set largest_cell [$inst getName]
        }
      }
    }
    puts "spare groups: largest move of a spare cell from its group's centre [um $largest] um ($largest_cell)"

    # ------------------------------------------------ dont_touch, no clock
    foreach inst $spare_cells {
      $inst setDoNotTouch 1
    }
    set_dont_touch [get_nets spare_g*_low*]
    foreach entry $groups {
      set prefix [lindex $entry 0]
      foreach flop {flop0 flop1} {
        foreach pin {CLK RESET_B} {
          set net [[[$block findInst ${prefix}_$flop] findITerm $pin] getNet]
          if {$net eq "NULL" || ![string match ${prefix}_low* [$net getName]]} {
            error "spare groups: ${prefix}_$flop/$pin is not on a tie net of its group"
          }
        }
      }
    }

    # ------------------------------------------------ distance to registers
    set places {}
    foreach entry $groups {
      lassign $entry prefix cx cy cells
      if {$measure eq "centre"} {
        lappend places [list $prefix $cx $cy]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach inst $cells {
        lassign [cell_centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend places [list $prefix [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
    }
    set kinds [dict create]
    set registers 0
    set farthest 0
    set farthest_cell ""
    set farthest_group ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || ![$master isSequential] || [dict exists $spare_names [$inst getName]]} {
        continue
      }
      incr registers
      dict incr kinds [$master getName]
      lassign [cell_centre $inst] x y
      set nearest inf
      foreach place $places {
        lassign $place prefix gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set group_name $prefix
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
        set farthest_group $group_name
      }
    }
    puts "spare groups: registers by master: $kinds"
    puts "spare groups: [llength $groups], $registers registers, farthest register [um $farthest] um\
          from a group ($farthest_cell, nearest $farthest_group, group place $measure)"

    # ------------------------------------------------ table
    set table_file [setting SPARE_TABLE [expr {[info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/spare_groups.tsv" : ""}]]
    if {$table_file ne ""} {
      set table [open $table_file w]
      puts $table "group\tx_um\ty_um\tplaced_x_um\tplaced_y_um"
      foreach entry $groups place $places {
        puts $table [join [list [lindex $entry 0] [um [lindex $entry 1]] [um [lindex $entry 2]] \
                                [um [lindex $place 1]] [um [lindex $place 2]]] \t]
      }
      close $table
    }
    puts "spare groups: done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

    if {$farthest > $radius * $dbu} {
      puts "spare groups: error: $farthest_cell is [um $farthest] um from the nearest group, over SPARE_RADIUS $radius um"
      if {$strict} {
        error "spare groups: a register lies farther than $radius um from every group"
      }
    }
  }
}

::kcbf_spares::run
