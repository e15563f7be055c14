# ============================================================================
# scan_stitch.tcl  Scan chains stitched by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set stripe_height 60.0
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# ---------------------------------------------------------------- first placement
# With every port on its pad the flow skips this placement, but stitching by
# location needs one.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]
      && [$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ---------------------------------------------------------------- pad nets
proc pad_core_iterm {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "port $port has no pad cell"
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- clock domains
# A flop's domain is the cell or port at the root of its clock net, reached
# through buffers and inverters, and the edge after the inversions on the way.
proc clock_root {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none rise]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set root [$net getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
        }
      }
      continue
    }
    set root [$inst getName]
    break
  }
  return [list $root [expr {$inversions % 2 ? "fall" : "rise"}]]
}

proc is_sync_first_stage {inst} {
  set key [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  return [regexp {(^|_)stage1(_|$)} $key]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root edge
  dict lappend domains "$edge $root" $inst
  set domain_of($inst) "$edge $root"
}

# ---------------------------------------------------------------- order
# Falling-edge domains shift first and the ring registers next, so that the
# ring domain lies inside the first chain. In operation the ring clock mux
# passes rclk, and a chain that ended on a ring register would drive
# scan_out, timed on bclk, from rclk. Each domain runs along stripes that
# turn at each end, to keep chain neighbours close on the die.
set ring_domain "rise u_core.u_clkgen.u_ring_clock_mux.u_cell"
set order {}
foreach key [lsort -dictionary [dict keys $domains]] {
  if {[lindex $key 0] eq "fall"} {
    lappend order $key
  }
}
if {[dict exists $domains $ring_domain]} {
  lappend order $ring_domain
}
foreach key [lsort -dictionary [dict keys $domains]] {
  if {[lindex $key 0] eq "rise" && $key ne $ring_domain} {
    lappend order $key
  }
}

set flops {}
foreach key $order {
  set keyed {}
  foreach inst [dict get $domains $key] {
    lassign [location_of $inst] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops [lindex $entry 2]
  }
  puts "scan domain [lindex $key 1] ([lindex $key 0]): [llength $keyed] flops"
}

# ---------------------------------------------------------------- chains
set total [llength $flops]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {($total - $start) / ($chain_count - $c)}]
  set last [lindex $flops [expr {$start + $length - 1}]]
  if {$domain_of($last) eq $ring_domain} {
    error "scan chain $c would end on ring register [$last getName]"
  }
  set chain [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # The chain ends on the flop of its last domain nearest to its scan output
  # pad, which keeps the slow pad path short. A synchronizer's first stage
  # never ends a chain: it would feed the scan output from a metastable node.
  set pad_box [[pad_core_iterm $block "scan_out\[$c\]" c2p] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set last_domain $domain_of([lindex $chain end])
  set best -1
  set best_distance 0
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $chain $k]
    if {$domain_of($inst) ne $last_domain} {
      break
    }
    if {[is_sync_first_stage $inst]} {
      continue
    }
    lassign [location_of $inst] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan chain $c has no flop to end on in its last domain"
  }
  set tail [lindex $chain $best]
  set chain [lreplace $chain $best $best]
  lappend chain $tail
  lappend chains $chain
}

# ---------------------------------------------------------------- stitch
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set net [net_of $block [pad_core_iterm $block "scan_in\[$c\]" p2c] "scan_in_${c}_core"]
  set previous NULL
  set chain_lockups 0
  foreach inst $chain {
    set domain [clock_root [$inst findITerm CLK]]
    if {$previous ne "NULL"} {
      set previous_domain [clock_root [$previous findITerm CLK]]
      if {[lindex $previous_domain 0] ne [lindex $domain 0]
          && [lindex $previous_domain 1] eq "rise"} {
        # Lockup latch on the launching clock, open while it is low
        set name "scan_lockup_${c}_${chain_lockups}"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        lassign [location_of $previous] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block "${name}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        incr chain_lockups
      }
    }
    [$inst findITerm SCD] connect $net
    set net [net_of $block [$inst findITerm Q] "[$inst getName]_q"]
    puts $report "$c [$inst getName] [lindex $domain 0] [lindex $domain 1]"
    set previous $inst
  }

  # The netlist ties the scan output low: that tie goes if nothing else uses it.
  set out [pad_core_iterm $block "scan_out\[$c\]" c2p]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    set loads 0
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out connect $net
  incr lockups $chain_lockups
  puts "scan chain $c: [llength $chain] flops, $chain_lockups lockup latches,\
    ends on [[lindex $chain end] getName]"
}
close $report
puts "scan stitch: $total flops on $chain_count chains, $lockups lockup latches"

# ---------------------------------------------------------------- supplies
# The lockup latches and their ties came after the grid's connections
global_connect
