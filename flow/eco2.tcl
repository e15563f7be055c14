# ============================================================================
# eco2.tcl  ECO 2: connections of the spare cells
# ============================================================================
#
# Starts from the routed ECO 1 database and its sign-off parasitics. No
# cell is added, moved or removed: the patch only moves pins of spare
# cells, of the revision ties and of the patched registers between nets.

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

set block [ord::get_db_block]

# ---------------------------------------------------------------- start
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco start, on the sign-off parasitics:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- patch
# Lines: net NAME, reconnect CELL PIN NET (the pin leaves its net for NET)
# and disconnect CELL PIN.
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_iterm {block cell pin} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $cell]
  }
  if {$inst eq "NULL"} {
    error "eco patch: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco patch: no pin $pin on $cell"
  }
  return $iterm
}

# Spare and revision cells and the spares' tie nets are dont_touch, which
# also bars moving their pins, so the flag is lifted for each move and set
# again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    global open_pins
    lappend open_pins "[$inst getName] [[$iterm getMTerm] getName]"
  }
  set old_held 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  touch $old
  $iterm disconnect
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    touch $net
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_held
  }
  $inst setDoNotTouch $held
}

set moved 0
set open_pins {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    reconnect {
      lassign $words - cell pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco patch: no net $net_name"
      }
      move_pin [find_iterm $block $cell $pin] $net
      incr moved
    }
    disconnect {
      lassign $words - cell pin
      move_pin [find_iterm $block $cell $pin] NULL
      incr moved
    }
    default {
      error "eco patch: unread line: $line"
    }
  }
}
close $patch
puts "eco patch: $moved pins moved, [dict size $touched] nets touched"

# The cells are those of ECO 1, each with its master, place and orientation.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco patch: cell $name differs from ECO 1"
  }
  incr count
}
if {$count != [dict size $start_cells]} {
  error "eco patch: [dict size $start_cells] cells at the start, $count now"
}
puts "eco patch: $count cells, each as in ECO 1"

# Nets that the patch left without a pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "eco patch: net $name is left without pins"
  }
}

set eco_nets [open $::env(ECO_NET_LIST) w]
puts $eco_nets [join [lsort [dict keys $touched]] \n]
close $eco_nets
set pin_list [open $::env(ECO_OPEN_PINS) w]
puts $pin_list [join $open_pins \n]
close $pin_list
puts "eco patch: [llength $open_pins] pins were open before"

write_def $::env(ECO_PATCHED_DEF)
