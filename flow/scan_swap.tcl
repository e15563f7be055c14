# ============================================================================
# scan_swap.tcl  Scan flops in place of plain flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------- scan enable
# The enable pad may drive nothing yet, as the netlist leaves scan_en unread.
proc pad_core_net {block port pin} {
  set inst NULL
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} {
    error "port $port has no pad cell"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_core"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [pad_core_net $block scan_en p2c]

# ---------------------------------------------------------------- swap
# odb has no master swap between cells with other pins, so each flop is
# rebuilt under its own name with the same nets.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match {sg13g2_*df*} $master_name] && ![string match {sg13g2_sdf*} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_twins $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
dict for {master count} $kept {
  puts "scan swap: $count $master left without a scan twin"
}
