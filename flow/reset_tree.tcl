# ============================================================================
# reset_tree.tcl  Planned bclk reset distribution
# ============================================================================

# The repairs' buffers and inverter pairs on the reset net are taken out
# and the sinks regrouped by location, so that the tree is the same at
# every run and repair keeps it (dont_touch).
#
# RESET_TREE_CELL        buffer master of the level that drives the sinks
#                        (sg13g2_buf_8)
# RESET_TREE_UPPER_CELL  buffer master of the levels above it (sg13g2_buf_16)
# RESET_TREE_FANOUT      most loads of one buffer (8, the Liberty limit)
# RESET_TREE_ROOT        mux: the top buffer stands beside the mux, which
#                        then drives a short wire; centre: at the centre of
#                        the buffers below it
# RESET_TREE_INVERTERS   1: walk through inverters too, as long as every
#                        sink sits behind an even number of them; 0: an
#                        inverter on the net is an error
# RESET_TREE_LOCK        1: other cells are locked while the tree is
#                        legalized, if their placement is legal already
# RESET_TREE_DAMAGE      1: one sink is left off the tree, which the
#                        timing check must catch (a test of the check)

namespace eval reset_tree {}

proc reset_tree::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set rt_start    [clock milliseconds]
set rt_block    [ord::get_db_block]
set rt_db       [ord::get_db]
set rt_dbu      [$rt_block getDbUnitsPerMicron]
set rt_cell     [reset_tree::setting RESET_TREE_CELL sg13g2_buf_8]
set rt_upper_cell [reset_tree::setting RESET_TREE_UPPER_CELL sg13g2_buf_16]
set rt_root     [reset_tree::setting RESET_TREE_ROOT mux]
set rt_fanout   [reset_tree::setting RESET_TREE_FANOUT 8]
set rt_through_inverters [reset_tree::setting RESET_TREE_INVERTERS 1]
set rt_lock     [reset_tree::setting RESET_TREE_LOCK 1]
set rt_damage   [reset_tree::setting RESET_TREE_DAMAGE 0]
set rt_prefix   bclk_reset_tree
set rt_mux_name  u_core.u_clkgen.u_bclk_reset_mux.u_cell
set rt_sync_name u_core.u_clkgen.u_bclk_reset_sync.stage2

set rt_master [$rt_db findMaster $rt_cell]
if {$rt_master eq "NULL"} {
  error "reset tree: no master $rt_cell (RESET_TREE_CELL)"
}
set rt_upper_master [$rt_db findMaster $rt_upper_cell]
if {$rt_upper_master eq "NULL"} {
  error "reset tree: no master $rt_upper_cell (RESET_TREE_UPPER_CELL)"
}
if {$rt_root ni {mux centre}} {
  error "reset tree: RESET_TREE_ROOT must be mux or centre, not $rt_root"
}
if {![string is integer -strict $rt_fanout] || $rt_fanout < 2} {
  error "reset tree: RESET_TREE_FANOUT must be an integer of 2 or more, not $rt_fanout"
}

# ---------------------------------------------------------------- procedures
# Kind of a master from its Liberty view: buffer, inverter or other
proc reset_tree::kind {master} {
  variable kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set kinds($name) other
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer]} {
        set kinds($name) buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set kinds($name) inverter
      }
    }
  }
  return $kinds($name)
}

# Single signal input and output of a buffer or inverter
proc reset_tree::in_out {inst} {
  set ins {}
  set outs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ins $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outs $iterm
    }
  }
  if {[llength $ins] != 1 || [llength $outs] != 1} {
    error "reset tree: [$inst getName] ([[$inst getMaster] getName]) has\
      [llength $ins] inputs and [llength $outs] outputs, not one each"
  }
  return [list [lindex $ins 0] [lindex $outs 0]]
}

# Sink kind: an asynchronous set or reset of a register has a timing arc
# of its own to the register's output; other loads are named by their pin.
proc reset_tree::sink_kind {iterm} {
  variable sink_kinds
  set inst [$iterm getInst]
  set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists sink_kinds($key)]} {
    set sink_kinds($key) "other load"
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_sequential]} {
      set sink_kinds($key) "register data or clock"
      set pin [sta::db_to_sta_pin $iterm]
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_full_name $to] ne [get_full_name $pin]
            && [get_property $to direction] eq "output"} {
          set sink_kinds($key) "register async reset"
        }
      }
    }
  }
  return [list $sink_kinds($key) $key]
}

# Whether every placed core cell but the tree's stands on a site of a
# row, as after detailed placement, and not yet after global placement
proc reset_tree::aligned {block prefix} {
  set sites [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend sites $y [list $x [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"
        || [string match ${prefix}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $sites $y]} {
      return 0
    }
    set on_site 0
    foreach site [dict get $sites $y] {
      lassign $site x0 width
      if {($x - $x0) % $width == 0} {
        set on_site 1
      }
    }
    if {!$on_site} {
      return 0
    }
  }
  return 1
}

proc reset_tree::centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Recursive bisection: ceil(n / fanout) groups, each of fanout points at
# most. The set is cut across its longer side, in proportion to the groups
# on each side. Ties keep the points' order (lsort is stable), so runs repeat.
proc reset_tree::bisect {points groups fanout} {
  if {$groups == 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis \
                [lsort -integer -index [expr {1 - $axis}] \
                  [lsort -integer -index 2 $points]]]
  set n [llength $points]
  set left [expr {$groups / 2}]
  set right [expr {$groups - $left}]
  set cut [expr {int(round(double($n) * $left / $groups))}]
  set cut [expr {min($cut, $left * $fanout)}]
  set cut [expr {max($cut, $n - $right * $fanout)}]
  return [concat [reset_tree::bisect [lrange $sorted 0 [expr {$cut - 1}]] $left $fanout] \
                 [reset_tree::bisect [lrange $sorted $cut end] $right $fanout]]
}

# Groups of the first level, bisected within each band between the
# macro rows' edges
proc reset_tree::bands {points edges fanout} {
  set by_band [dict create]
  foreach point $points {
    set band 0
    foreach edge $edges {
      if {[lindex $point 1] >= $edge} {
        incr band
      }
    }
    dict lappend by_band $band $point
  }
  set groups {}
  foreach band [lsort -integer [dict keys $by_band]] {
    set members [dict get $by_band $band]
    set count [expr {([llength $members] + $fanout - 1) / $fanout}]
    set groups [concat $groups [reset_tree::bisect $members $count $fanout]]
  }
  return $groups
}

# ---------------------------------------------------------------- start
set rt_mux [$rt_block findInst $rt_mux_name]
if {$rt_mux eq "NULL"} {
  error "reset tree: no mux cell $rt_mux_name"
}
set rt_root_net [[$rt_mux findITerm X] getNet]
if {$rt_root_net eq "NULL"} {
  error "reset tree: $rt_mux_name/X drives no net"
}
set rt_sync [$rt_block findInst $rt_sync_name]
if {$rt_sync eq "NULL"} {
  # The netlist names the flop after its register cell: the driver of the
  # synchronizer's output net
  set sync_net [$rt_block findNet $rt_sync_name]
  if {$sync_net ne "NULL"} {
    foreach iterm [$sync_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set rt_sync [$iterm getInst]
      }
    }
  }
}
if {$rt_sync eq "NULL"} {
  error "reset tree: no synchronizer flop $rt_sync_name"
}
set rt_sync_q NULL
foreach iterm [$rt_sync getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
      && [[$iterm getNet] getName] eq [[[$rt_mux findITerm A0] getNet] getName]} {
    set rt_sync_q $iterm
  }
}
if {$rt_sync_q eq "NULL"} {
  error "reset tree: [$rt_sync getName] does not drive $rt_mux_name/A0"
}

# ---------------------------------------------------------------- walk
# From the mux output through buffers (and inverter pairs) to the sinks
set rt_walked_cells {}
set rt_walked_nets {}
set rt_sinks {}
set rt_front [list [list $rt_root_net 0 $rt_mux]]
set rt_depth 0
while {[llength $rt_front] > 0} {
  set next {}
  foreach entry $rt_front {
    lassign $entry net parity driver
    if {[llength [$net getBTerms]] > 0} {
      error "reset tree: net [$net getName] on the reset tree reaches port\
        [[lindex [$net getBTerms] 0] getName]; a port is no sink the tree can plan"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        error "reset tree: net [$net getName] has a second driver [$inst getName]"
      }
      set kind [reset_tree::kind [$inst getMaster]]
      if {$kind eq "inverter" && !$rt_through_inverters} {
        error "reset tree: inverter [$inst getName] ([[$inst getMaster] getName]) on the\
          reset net [$net getName]; only buffers may lie between the mux and the sinks\
          (RESET_TREE_INVERTERS=1 walks through inverter pairs)"
      }
      if {$kind eq "buffer" || $kind eq "inverter"} {
        if {[$inst isDoNotTouch] && ![string match ${rt_prefix}_* [$inst getName]]} {
          error "reset tree: [$inst getName] on the reset net is dont_touch"
        }
        lassign [reset_tree::in_out $inst] input output
        set out_net [$output getNet]
        lappend rt_walked_cells $inst
        if {$out_net ne "NULL"} {
          lappend rt_walked_nets $out_net
          lappend next [list $out_net [expr {$kind eq "inverter" ? 1 - $parity : $parity}] $inst]
        }
        continue
      }
      if {$parity} {
        error "reset tree: sink [$inst getName]/[[$iterm getMTerm] getName] lies behind\
          an odd number of inverters; a buffer tree would invert its reset"
      }
      lappend rt_sinks $iterm
    }
  }
  set rt_front $next
  incr rt_depth
}
if {[llength $rt_sinks] == 0} {
  error "reset tree: no sinks found from $rt_mux_name/X"
}
set rt_inverters 0
foreach inst $rt_walked_cells {
  if {[reset_tree::kind [$inst getMaster]] eq "inverter"} {
    incr rt_inverters
  }
}
puts "reset tree: walked [llength $rt_walked_cells] cells ([expr {[llength $rt_walked_cells] - $rt_inverters}]\
  buffers, $rt_inverters inverters) on [expr {$rt_depth - 1}] levels from $rt_mux_name/X"

# Sinks by kind, in a fixed order
set rt_kinds [dict create]
set rt_async_sinks [dict create]
set rt_points {}
set rt_index 0
foreach iterm [lsort -command {apply {{a b} {
  string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}}} $rt_sinks] {
  lassign [reset_tree::sink_kind $iterm] kind key
  dict incr rt_kinds "$kind $key"
  set pin_name [get_full_name [sta::db_to_sta_pin $iterm]]
  if {$kind eq "register async reset"} {
    dict set rt_async_sinks $pin_name 1
  }
  lassign [reset_tree::centre $iterm] x y
  lappend rt_points [list $x $y $rt_index $iterm]
  incr rt_index
}
set rt_sink_count [llength $rt_points]
set rt_all_sinks [lmap point $rt_points {get_full_name [sta::db_to_sta_pin [lindex $point 3]]}]
dict for {key count} $rt_kinds {
  puts "reset tree: sink kind $key: $count"
}

# ---------------------------------------------------------------- remove
# A tree of an earlier run is dont_touch: it is released first.
foreach net [concat [list $rt_root_net] $rt_walked_nets] {
  $net setDoNotTouch 0
}
foreach inst $rt_walked_cells {
  $inst setDoNotTouch 0
}
foreach point $rt_points {
  [lindex $point 3] disconnect
}
foreach inst $rt_walked_cells {
  odb::dbInst_destroy $inst
}
foreach net $rt_walked_nets {
  odb::dbNet_destroy $net
}

# ---------------------------------------------------------------- build
# Level 1 drives the sinks; each level above drives the one below, up to
# one buffer on the mux output. Each buffer stands at the mean place of
# its loads, the top one beside the mux unless RESET_TREE_ROOT=centre.
lassign [reset_tree::centre [$rt_mux findITerm X]] rt_mux_x rt_mux_y
set rt_new_cells {}
set rt_new_nets {}
set rt_per_level {}
set rt_level 0
set rt_loads $rt_points
# The first level is grouped within each band of rows between the macro
# rows' edges, so that no leaf net crosses a macro row through the
# channels between the macros, which the band-to-band wires fill.
set rt_edges {}
foreach inst [$rt_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rt_edges [$box yMin] [$box yMax]
  }
}
set rt_edges [lsort -integer -unique $rt_edges]

while 1 {
  incr rt_level
  if {$rt_level == 1} {
    set rt_groups [reset_tree::bands $rt_loads $rt_edges $rt_fanout]
  } else {
    set rt_groups [reset_tree::bisect $rt_loads [expr {([llength $rt_loads] + $rt_fanout - 1) / $rt_fanout}] $rt_fanout]
  }
  set groups [llength $rt_groups]
  set next {}
  set n 0
  foreach group $rt_groups {
    set name ${rt_prefix}_L${rt_level}_$n
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {int(round(double($x) / [llength $group]))}]
    set y [expr {int(round(double($y) / [llength $group]))}]
    if {$groups == 1 && $rt_root eq "mux"} {
      set x $rt_mux_x
      set y $rt_mux_y
    }
    set master [expr {$rt_level == 1 ? $rt_master : $rt_upper_master}]
    set inst [odb::dbInst_create $rt_block $master $name]
    set net [odb::dbNet_create $rt_block ${name}_net]
    lassign [reset_tree::in_out $inst] input output
    $output connect $net
    foreach point $group {
      [lindex $point 3] connect $net
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend rt_new_cells $inst
    lappend rt_new_nets $net
    lappend next [list $x $y $n $input]
    incr n
  }
  lappend rt_per_level $n
  set rt_loads $next
  if {[llength $rt_loads] == 1} {
    break
  }
}
[lindex $rt_loads 0 3] connect $rt_root_net

# Test of the check: one sink left off the tree
if {$rt_damage} {
  set victim [lindex $rt_points end 3]
  puts "reset tree: RESET_TREE_DAMAGE leaves [[$victim getInst] getName]/[[$victim getMTerm] getName] off the tree"
  $victim disconnect
}

# Kept from repair once wired
foreach inst $rt_new_cells {
  $inst setDoNotTouch 1
}
foreach net [concat [list $rt_root_net] $rt_new_nets] {
  $net setDoNotTouch 1
}
global_connect

# ---------------------------------------------------------------- legalize
# On a legal placement the other cells are locked and only the tree's
# buffers move. Straight after global placement the flow's own detailed
# placement legalizes the tree with everything else.
if {[reset_tree::aligned $rt_block $rt_prefix]} {
  set rt_targets [dict create]
  set rt_locked {}
  foreach inst [$rt_block getInsts] {
    dict set rt_targets [$inst getName] [$inst getLocation]
    if {$rt_lock && [$inst getPlacementStatus] eq "PLACED" && ![string match ${rt_prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend rt_locked $inst
    }
  }
  detailed_placement
  foreach inst $rt_locked {
    $inst setPlacementStatus PLACED
  }

  set rt_tree_move 0
  set rt_tree_moved ""
  set rt_other_move 0
  set rt_other_moved ""
  foreach inst [$rt_block getInsts] {
    lassign [dict get $rt_targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($rt_dbu)}]
    if {[string match ${rt_prefix}_* [$inst getName]]} {
      if {$moved > $rt_tree_move} {
        set rt_tree_move $moved
        set rt_tree_moved [$inst getName]
      }
    } elseif {$moved > $rt_other_move} {
      set rt_other_move $moved
      set rt_other_moved [$inst getName]
    }
  }
  puts [format "reset tree: legalizer moved a tree buffer %.1f um at most (%s), another cell %.1f um (%s),\
    [llength $rt_locked] cells locked" $rt_tree_move $rt_tree_moved $rt_other_move $rt_other_moved]
} else {
  puts "reset tree: placement not legal yet, the tree is legalized with the other cells"
}

# ---------------------------------------------------------------- report
set rt_buffers [llength $rt_new_cells]
set rt_levels [llength $rt_per_level]
set rt_per_text {}
for {set level 1} {$level <= $rt_levels} {incr level} {
  lappend rt_per_text "L$level [lindex $rt_per_level [expr {$level - 1}]]"
}
puts "reset tree: $rt_sink_count sinks, $rt_levels levels, $rt_buffers buffers (per level: [join $rt_per_text {, }])"

# ---------------------------------------------------------------- timing
# One recovery check from the synchronizer through the mux for each
# register reset of the tree
estimate_parasitics -placement
set rt_q_pin [sta::db_to_sta_pin $rt_sync_q]
set rt_x_pin [sta::db_to_sta_pin [$rt_mux findITerm X]]
set rt_path_count [expr {4 * $rt_sink_count + 100}]
set rt_recovery [dict create]
foreach end [find_timing_paths -from $rt_q_pin -through $rt_x_pin -path_delay max \
               -path_group asynchronous -group_path_count $rt_path_count -endpoint_path_count 1] {
  dict set rt_recovery [get_full_name [get_property $end endpoint]] 1
}
set rt_timed [dict size $rt_recovery]
set rt_expected [dict size $rt_async_sinks]
puts "reset tree: $rt_timed recovery checks from [$rt_sync getName] through the mux\
  ($rt_expected register reset sinks of $rt_sink_count)"
if {$rt_timed != $rt_sink_count || $rt_timed != $rt_expected} {
  set untimed {}
  foreach pin $rt_all_sinks {
    if {![dict exists $rt_recovery $pin]} {
      lappend untimed $pin
    }
  }
  set hint [expr {$rt_timed == 0 ? " (are the clocks and constraints loaded?)" : ""}]
  error "reset tree: static timing finds $rt_timed recovery checks from the synchronizer,\
    the tree has $rt_sink_count sinks$hint; sinks without a check: [lrange $untimed 0 4]"
}

# Worst recovery and removal at each corner. The delay runs from the
# synchronizer's output to the reset pin; arrival and required time of the
# worst check count from the edge that launches it.
foreach scene [get_scenes] {
  foreach {delay check} {max recovery min removal} {
    set ends [find_timing_paths -from $rt_q_pin -through $rt_x_pin -path_delay $delay \
                -path_group asynchronous -group_path_count $rt_path_count \
                -endpoint_path_count 1 -scenes $scene]
    set worst ""
    set short ""
    set long ""
    foreach end $ends {
      set points [get_property $end points]
      set spread [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {$short eq "" || $spread < $short} {
        set short $spread
      }
      if {$long eq "" || $spread > $long} {
        set long $spread
      }
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "reset tree: [get_name $scene] $check: no checks"
      continue
    }
    set launch [expr {[get_property $worst arrival] - [get_property [lindex [get_property $worst points] end] arrival]}]
    puts [format "reset tree: %s %s: %d checks, delay from the synchronizer %.3f to %.3f ns,\
      worst slack %.3f ns (arrival %.3f, required %.3f) at %s" \
      [get_name $scene] $check [llength $ends] $short $long [get_property $worst slack] \
      [expr {[get_property $worst arrival] - $launch}] [expr {[get_property $worst required] - $launch}] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
puts [format "reset tree: done in %.1f s" [expr {([clock milliseconds] - $rt_start) / 1000.0}]]
