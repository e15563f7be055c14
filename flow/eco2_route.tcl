# ============================================================================
# eco2_route.tcl  Routing of the ECO 2 nets alone
# ============================================================================
#
# The router also moves wires of nets it was not asked to route. In this
# scratch design, read from the patched DEF, every net that the patch left
# alone becomes a special net with its shapes as special wires, so the
# router can only route around it. Only the changed nets' wiring is taken
# from here.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]

set touched [dict create]
set list [open $::env(ECO_NET_LIST)]
foreach name [split [string trim [read $list]] \n] {
  dict set touched $name 1
}
close $list

# A pin that was open before the patch may lie under wires of other nets,
# which left it no access. Nets with Metal1 or Metal2 shapes within
# ECO_PIN_MARGIN of such a pin are routed again too.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_PIN_MARGIN) * $dbu)}]
set pin_boxes {}
set pins [open $::env(ECO_OPEN_PINS)]
foreach line [split [string trim [read $pins]] \n] {
  lassign $line cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco route: no cell $cell"
  }
  set box [[$inst findITerm $pin] getBBox]
  lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $pins

proc near_pin {shape} {
  global pin_boxes
  set layer [[$shape getTechLayer] getName]
  if {$layer ne "Metal1" && $layer ne "Metal2"} {
    return 0
  }
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [near_pin $shape]} {
      dict set touched [$net getName] 1
      lappend released [$net getName]
      break
    }
  }
}
puts "eco route: [llength $released] nets near formerly open pins routed again: $released"

# ---------------------------------------------------------------- held nets
set held 0
set boxes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        incr boxes
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: $held nets held as special wiring ($boxes shapes), [dict size $touched] to route"

# ---------------------------------------------------------------- route
source $::env(ROUTING_LAYERS_TCL)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# Held nets go back to plain nets without wires: only the routed nets'
# wiring is taken from this design.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# Shapes of the routed nets, for the fill step
set shape_file [open $::env(ECO_ROUTED_SHAPES) w]
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco route: net $name has no wire"
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        puts $shape_file [format "%s %d %d %d %d" [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      puts $shape_file [format "%s %d %d %d %d" [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]
    }
  }
}
close $shape_file

set rerouted [open $::env(ECO_ROUTED_LIST) w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted

write_def $::env(ECO_ROUTED_DEF)
