# ============================================================================
# check_flow.tcl  Constraint, macro and supply checks of a placed database
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# ---------------------------------------------------------------- constraints
# Objects that a constraint names but cannot find are reported while the
# file is read, and the make rule fails on them.
read_sdc $::env(CHECK_SDC)
puts "==== clock ports"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      puts "clock port [get_name $source]"
    }
  }
}
puts "==== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# ---------------------------------------------------------------- macros
puts "==== macros"
set illegal 0
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro [$inst getName]"
    incr illegal
  }
}
puts "illegal macros: $illegal"

# ---------------------------------------------------------------- supplies
puts "==== supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "unconnected supply pins: $unconnected"
check_power_grid -net VDD
check_power_grid -net VSS
