# ============================================================================
# pad_ring.tcl  Pad ring, bond pads and pad order
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- pad supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ---------------------------------------------------------------- pad rows
set pad_depth   $::env(IO_LENGTH)
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name kcbf_pad_site    -width 1 -height $pad_depth
make_fake_io_site -name kcbf_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site kcbf_pad_site -vertical_site kcbf_pad_site \
  -corner_site kcbf_corner_site -offset $ring_offset

# ---------------------------------------------------------------- pads by port
# A signal pad is the pad cell on the net of its port. Supply pads are taken
# in name order, those that name their side first.
set supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

proc expand_pad_token {token} {
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $token -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "${base}\[$bit\]"
    }
    return $names
  }
  return [list $token]
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad list names port $port, which the netlist lacks"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return [$inst getName]
    }
  }
  error "port $port has no pad cell"
}

set free_supplies [dict create]
foreach {kind master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  dict set free_supplies $kind [lsort -dictionary $names]
}

proc take_supply {kind side} {
  upvar 1 free_supplies free_supplies
  set names [dict get $free_supplies $kind]
  if {[llength $names] == 0} {
    error "pad list wants more $kind pads than the netlist has"
  }
  set index [lsearch -regexp $names "(?i)$side"]
  if {$index < 0} {
    set index 0
  }
  dict set free_supplies $kind [lreplace $names $index $index]
  return [lindex $names $index]
}

set sides {
  WEST  IO_WEST
  EAST  IO_EAST
  NORTH IO_NORTH
  SOUTH IO_SOUTH
}

set placed_pads {}
foreach {side row} $sides {
  set pads {}
  foreach token $::env(PAD_ORDER_$side) {
    if {[dict exists $supply_masters $token]} {
      lappend pads [take_supply $token $side]
    } else {
      foreach port [expand_pad_token $token] {
        lappend pads [pad_of_port $block $port]
      }
    }
  }
  place_pads -row $row {*}$pads
  lappend placed_pads {*}$pads
  puts "pad ring: [llength $pads] pads on the [string tolower $side] side"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $placed_pads [$inst getName]] < 0} {
    error "pad [$inst getName] is in no pad list"
  }
}

# ---------------------------------------------------------------- corners and fill
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach {side row} $sides {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# ---------------------------------------------------------------- bond pads
# Placing the bond pads also puts each port's terminal on its bond pad.
place_bondpad -bond $::env(IO_BONDPAD_NAME) \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] {*}$placed_pads

remove_io_rows
