# ============================================================================
# read_back_timing.tcl  Timing views of the chip read back in OpenSTA
# ============================================================================

set label    $::env(READ_LABEL)
set failures {}

# Each step's messages are caught, and shown unless they match accepted.
# Any other warning or error, or a failed command, counts against the views.
proc step {name body {accepted {^$}}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  set faults 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp $accepted $line]} {
      continue
    }
    puts $line
    if {[regexp {^(Warning|Error)} $line]} {
      incr faults
    }
  }
  if {$code} {
    puts "Error: $message"
    incr faults
  }
  if {$faults} {
    lappend ::failures $name
  }
  return $text
}

# ---------------------------------------------------------------- libraries
step libraries {
  foreach library $::env(READ_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(READ_MODEL)
}

# ---------------------------------------------------------------- netlist
# The timer has no supply pins. In the netlist with supplies, each cell's
# supply connection draws a warning, which is counted apart.
set supply_pins [expr {[info exists ::env(READ_SUPPLY_PINS)] ? $::env(READ_SUPPLY_PINS) : {}}]
set supply_nets [expr {[info exists ::env(READ_SUPPLY_NETS)] ? $::env(READ_SUPPLY_NETS) : {}}]
set supply_warning {^$}
set supply_connections 0
if {[llength $supply_pins]} {
  set supply_warning "^Warning 201: .* port ([join $supply_pins |]) not found\\.\$"
}
set text [step netlist {
  read_verilog $::env(READ_NETLIST)
  if {![link_design -no_black_boxes kcbf_chip]} {
    error "kcbf_chip does not link"
  }
  set cells [llength [get_cells *]]
} $supply_warning]
if {[llength $supply_pins]} {
  set supply_connections [regexp -all -line $supply_warning $text]
}

# ---------------------------------------------------------------- chip model
# The model's pins must be the netlist's signal ports, with the same
# directions, and the model must hold timing arcs.
step model {
  set model [get_lib_cells */kcbf_chip]
  if {[llength $model] != 1} {
    error "[llength $model] models of kcbf_chip"
  }
  set model_pins {}
  foreach pin [get_lib_pins -of_objects $model] {
    lappend model_pins [get_name $pin] [get_property $pin direction]
  }
  set ports {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      dict set ports [get_name $port] $direction
    }
  }
  set model_ports {}
  foreach {name direction} $model_pins {
    if {![dict exists $model_pins "$name\[0\]"]} {
      dict set model_ports $name $direction
    }
  }
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $model_ports]]] {
    set netlist_side [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
    set model_side [expr {[dict exists $model_ports $name] ? [dict get $model_ports $name] : "none"}]
    if {$netlist_side ne $model_side} {
      puts "Error: port $name is $netlist_side in the netlist and $model_side in the model"
    }
  }
  set arcs [llength [join [get_timing_edges -of_objects $model]]]
  if {$arcs == 0} {
    error "the model has no timing arcs"
  }
}

# ---------------------------------------------------------------- parasitics
step parasitics {
  read_spef $::env(READ_SPEF)
}

# A driver whose net has no load is never routed, so the extraction gives
# it nothing, and supply nets are not extracted. Every other driver must
# be annotated, and in full. An open output, such as a spare cell's, has
# no net at all, which the timer reports as a net named NULL.
set annotation [step annotation {
  report_parasitic_annotation -report_unannotated
}]
step unannotated {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation counts in the report"
  }
  set unloaded 0
  set names {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    lappend names $name
    if {$name in $supply_nets} {
      continue
    }
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "Error: unannotated driver $name is not in the netlist"
      continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]]
        + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr unloaded
    } else {
      puts "Error: driver $name has loads and no parasitics"
    }
  }
  if {[llength $names] != $listed} {
    error "$listed unannotated drivers counted and [llength $names] listed"
  }
  if {$partial} {
    puts "Error: $partial drivers partly annotated"
  }
} {^Warning (101|361): read_back_timing\.tcl line 1, (object|net) 'NULL' not found\.$}

# ---------------------------------------------------------------- constraints
step constraints {
  read_sdc $::env(READ_SDC)
}

# ---------------------------------------------------------------- timing
set timing [step timing {
  check_setup -generated_clocks -loops
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}]
set figures {}
foreach {pattern name} {
  {worst slack max (\S+)} setup
  {tns max (\S+)}         setup_tns
  {worst slack min (\S+)} hold
  {tns min (\S+)}         hold_tns
} {
  if {![regexp $pattern $timing -> value]} {
    set value ?
  }
  dict set figures $name "$value ns"
}

# A worst path through an SRAM rests on the kit's SRAM model, and its
# figure is marked so.
set srams [expr {[info exists ::env(READ_SRAMS)] ? $::env(READ_SRAMS) : {}}]
step paths {
  foreach {delay name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![catch {get_property [get_cells -of_objects $pin] ref_name} master] && $master in $srams} {
        dict append figures $name " through an SRAM model"
        break
      }
    }
  }
}

# ---------------------------------------------------------------- verdict
foreach name {cells unloaded} {
  if {![info exists $name]} {
    set $name ?
  }
}
set summary [format "%s cells, %s unloaded drivers unannotated, setup %s (TNS %s), hold %s (TNS %s)" \
  $cells $unloaded [dict get $figures setup] [dict get $figures setup_tns] \
  [dict get $figures hold] [dict get $figures hold_tns]]
if {$supply_connections} {
  append summary ", $supply_connections supply connections without a timer pin"
}
if {[llength $failures]} {
  puts "read back $label: $summary: FAIL in [join $failures {, }]"
  exit 1
}
puts "read back $label: $summary: PASS"
