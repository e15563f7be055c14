# ============================================================================
# clock_repair.tcl  Constraints and timing repair behind the tree
# ============================================================================

# ---------------------------------------------------------------- level trees
# The builder balances each gate's tree on its own, and the engine gates
# make the hclk and qclk trees deeper than the bclk tree. Delay cells at the
# roots of the earlier trees bring their mean latency to that of the latest
# one, largest cell first, and a cell that overshoots is swapped for a
# smaller one.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    set domain ""
    foreach name {qclk hclk bclk rclk} {
      if {[lsearch -exact $names $name] >= 0} {
        set domain $name
        break
      }
    }
    if {$domain ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 5.0} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Inserts delay cells by insert_buffer's net or pin options until the
# measure comes within the tolerance of the target.
proc add_delays {what measure target place} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set cells $::env(CLOCK_DELAY_CELLS)
  set slack $::env(CLOCK_LEVEL_TOLERANCE)
  set value [uplevel 1 $measure]
  while {$target - $value > $slack} {
    set name clock_level_$::clock_delays
    incr ::clock_delays
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] {*}$what -buffer_name $name \
      -net_name ${name}_net -location $place]
    set inst [$block findInst [get_full_name $buffer]]
    set before $value
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set value [uplevel 1 $measure]
      if {$value < $target + $slack} {
        break
      }
    }
    puts [format "clock level: %s %s, %.3f to %.3f ns against %.3f ns" \
      [$inst getName] [[$inst getMaster] getName] $before $value $target]
  }
}

proc below {cell} {
  set origin [[[ord::get_db_block] findInst $cell] getLocation]
  return [list [ord::dbu_to_microns [lindex $origin 0]] \
    [ord::dbu_to_microns [expr {[lindex $origin 1] - 3780}]]]
}

set ::clock_delays 0
set roots {
  bclk u_core.u_clkgen.u_bclk_gate.u_cell
  hclk u_core.u_clkgen.u_hclk_gate.u_cell
  qclk u_core.u_clkgen.u_qclk_gate.u_cell
}

estimate_parasitics -placement
set latest 0.0
dict for {clock gate} $roots {
  set latest [expr {max($latest, [mean_latency $clock])}]
}
dict for {clock gate} $roots {
  add_delays [list -net [get_nets -of_objects [get_pins $gate/GCLK]]] \
    [list mean_latency $clock] $latest [below $gate]
}

# ---------------------------------------------------------------- ring in shift
# In shift the ring clock mux passes bclk from the trunk, which reached the
# ring registers 2 ns ahead of the core, so that the chains missed hold. The
# mux's bclk input is used in shift alone, and delay cells there bring the
# ring registers level with the core. The flow holds the mux on rclk, so
# their shift latency is taken as the arrival at that input and the rclk
# tree's delay behind the mux.
set mux u_core.u_clkgen.u_ring_clock_mux.u_cell

proc ring_shift_latency {mux} {
  set behind [expr {[mean_latency rclk] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  return [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $behind}]
}

add_delays [list -load_pins [get_pins $mux/A1]] [list ring_shift_latency $mux] $latest \
  [below $mux]

set_dont_touch [get_cells clock_level_*]
detailed_placement

# ---------------------------------------------------------------- constraints
# With the tree built the planned insertion delay goes, and the clocks take
# their propagated latency.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
