# ============================================================================
# eco1.tcl  ECO 1: revision register and spare-cell groups
# ============================================================================
#
# Starts from the routed release 1.0 database and its sign-off parasitics.
# Every 1.0 cell is locked while the patch's cells and the spare groups are
# placed, so only they move. Only nets whose pins changed are routed again.

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
             RM_IHPSG13_1P_64x64_c2_bm_bist}

define_corners slow fast
foreach {corner cells pads sram_corner} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach master $masters {
    read_liberty -corner $corner $sram/${master}_$sram_corner.lib
  }
}
read_db $::env(ECO_DB_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco start, on the sign-off parasitics:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco removed the core metal fill: [llength $fills] squares"

global_route -start_incremental

# ---------------------------------------------------------------- patch
# Lines of the patch: cell NAME MASTER, net NAME, connect CELL PIN NET,
# reconnect CELL PIN NET (a pin of a 1.0 cell moves to a new net) and
# remove CELL.
set touched [dict create]
set new_cells {}
set removed 0

proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco patch: no net $name"
  }
  return $net
}

proc find_cell {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco patch: no cell $name"
  }
  return $inst
}

set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco patch: no master $master_name"
      }
      # Brackets inside a name are escaped in the database, as the netlist
      # reader stores them, so that DEF and SPEF name the cell alike.
      set name [string map {[ \\[ ] \\]} $name]
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set net [find_net $block $net_name]
      [[find_cell $block $name] findITerm $pin] connect $net
      touch $net
    }
    reconnect {
      lassign $words - name pin net_name
      set iterm [[find_cell $block $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find_net $block $net_name]
      $iterm connect $net
      touch $net
    }
    remove {
      set inst [find_cell $block [lindex $words 1]]
      if {[$inst isDoNotTouch]} {
        error "eco patch: [$inst getName] is dont_touch and can't be removed"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco patch: unread line: $line"
    }
  }
}
close $patch
puts "eco patch: [llength $new_cells] cells added, $removed removed"

# Nets that the removed cells left without a pin
set dropped_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped_nets
  }
}
puts "eco patch: $dropped_nets nets left without pins removed"

# The revision cells keep their places and logic in later repairs and ECOs.
set revision_cells [get_cells -quiet *u_revision.*]
if {[llength $revision_cells] != 32} {
  error "eco patch: expected 32 revision tie cells, found [llength $revision_cells]"
}

# ---------------------------------------------------------------- patch places
# Each new cell starts at the mean place of the 1.0 pins on its nets, then
# of its new neighbours, and the legalizer moves it to the nearest free sites.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fixed points: the places of the 1.0 pins on each new cell's nets
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
        lappend points [pin_place $other]
      }
    }
  }
  dict set anchors [$inst getName] $points
}

# Each pass puts every new cell at the mean of its anchors and of its new
# neighbours' last places. An unused revision cell follows the other cell
# of its bit.
set placed [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $placed $other_name]} {
          lappend points [dict get $placed $other_name]
        }
      }
    }
    if {[llength $points] == 0 && [regexp {^(.*\.g_bit\\?\[\d+\\?\]\.)u_(high|low)$} $name -> stem kind]} {
      set sibling ${stem}u_[expr {$kind eq "high" ? "low" : "high"}]
      if {[dict exists $placed $sibling]} {
        lappend points [dict get $placed $sibling]
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  set placed $next
}

foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    error "eco patch: no place found for $name"
  }
  lassign [dict get $placed $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- spare groups
# Groups sit in every run of rows that has the same row segments: the
# bands between the macro rows and the side strips beside the macros. Each
# segment gets groups SPARE_PITCH apart along and across it, and one at
# least. A register farther than SPARE_RADIUS from every group then gets a
# group of its own beside it.
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]

set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set runs {}
set previous ""
foreach y [lsort -integer [dict keys $row_segments]] {
  set segments [lsort -index 0 -integer [dict get $row_segments $y]]
  set shape {}
  foreach segment $segments {
    lappend shape [lrange $segment 0 1]
  }
  if {$shape eq $previous} {
    lset runs end 1 [lindex [lindex $segments 0] 2]
  } else {
    lappend runs [list $y [lindex [lindex $segments 0] 2] $shape]
    set previous $shape
  }
}

set centres {}
foreach run $runs {
  lassign $run y0 y1 shape
  set height [expr {$y1 - $y0}]
  set levels [expr {max(1, round(double($height) / $pitch))}]
  foreach segment $shape {
    lassign $segment x0 x1
    set width [expr {$x1 - $x0}]
    set columns [expr {max(1, round(double($width) / $pitch))}]
    for {set level 0} {$level < $levels} {incr level} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$x0 + int(($column + 0.5) * $width / $columns)}] \
                              [expr {$y0 + int(($level + 0.5) * $height / $levels)}]]
      }
    }
  }
}
puts "spare groups on the row plan: [llength $centres] in [llength $runs] runs of rows"

proc nearest_distance {x y centres} {
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
while 1 {
  set farthest ""
  set worst 0
  foreach inst $registers {
    lassign [pin_place [lindex [$inst getITerms] 0]] x y
    set distance [nearest_distance $x $y $centres]
    if {$distance > $worst} {
      set worst $distance
      set farthest [list $x $y]
    }
  }
  if {$worst <= $radius} {
    break
  }
  lappend centres $farthest
  puts "spare group added beside a register [format %.1f [expr {$worst / $dbu}]] um from the others"
}
puts "spare groups: [llength $centres], farthest register [format %.1f [expr {$worst / $dbu}]] um from a group ([llength $registers] registers)"

# Inputs go to the group's own tie-low cells, at most eight loads each,
# and the flops' clocks too, so no clock tree reaches them.
set group_cells {
  nand2 sg13g2_nand2_1   nor2 sg13g2_nor2_1   and2 sg13g2_and2_1   or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1     inv sg13g2_inv_1     buf sg13g2_buf_1     mux2 sg13g2_mux2_1
  flop0 sg13g2_dfrbpq_1  flop1 sg13g2_dfrbpq_1 tiehi sg13g2_tiehi  tielo sg13g2_tielo
}
set tie_fanout 8
set spare_cells {}
set group 0
set group_table [open $::env(ECO_SPARE_TABLE) w]
puts $group_table "group\tx_um\ty_um"
foreach centre $centres {
  lassign $centre x y
  set prefix [format spare_g%02d $group]
  puts $group_table [format "%s\t%.1f\t%.1f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set inputs {}
  set cells {}
  foreach {kind master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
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
    touch $net
    incr ties
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
  incr group
}
close $group_table
puts "spare cells: [llength $spare_cells] in $group groups"

# ---------------------------------------------------------------- legalize
# The 1.0 cells are locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set targets [dict create]
foreach inst [concat $new_cells $spare_cells] {
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [concat $new_cells $spare_cells] {
  lassign [dict get $targets [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
  if {$moved > 20} {
    puts [format "eco place: %s moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] $moved \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

foreach inst [concat $new_cells $spare_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ---------------------------------------------------------------- repair
# Slew, capacitance and fanout are repaired on placement estimates, with
# every 1.0 cell and every untouched net held, so only the patch's cells
# and nets change.
set_dont_touch $revision_cells
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0
      && [lsearch -exact $spare_cells $inst] < 0} {
    lappend repair_cells $inst
  }
}
puts "eco repair: [llength $repair_cells] buffers added"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [concat $new_cells $repair_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
set_dont_touch [get_nets spare_g*]

# ---------------------------------------------------------------- route
# Wires of every net whose pins changed are taken out and routed again.
filler_placement $::env(FILL_CELLS)
global_connect
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco route: $rerouted nets to route again"
set eco_nets [open $::env(ECO_NET_LIST) w]
puts $eco_nets [join [lsort [dict keys $touched]] \n]
close $eco_nets

source $::env(ROUTING_LAYERS_TCL)
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# ---------------------------------------------------------------- timing
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
puts "eco routed, on extracted parasitics:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# ---------------------------------------------------------------- fill
density_fill -rules $::env(METAL_FILL_RULES) -area $::env(CORE_AREA)
set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
puts "metal fill: $counts"
global_connect

write_db $::env(ECO_DB_OUT)
