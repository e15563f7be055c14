# ============================================================================
# clock_trunk.tcl  bclk trunk, DAC clock branch and tree settings
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master  [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set branch_master [$db findMaster $::env(CLOCK_BRANCH_CELL)]

proc pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc row_orient_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no placement row at y = $y"
}

proc add_buffer {block master name input_net output_name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  if {$x ne ""} {
    $inst setOrient [row_orient_at $block $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return $inst
}

# ---------------------------------------------------------------- trunk sites
# The floorplan holds the trunk sites with hard blockages, west to east.
set sites {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend sites [list [$box xMin] [$box yMin]]
    odb::dbBlockage_destroy $blockage
  }
}
set sites [lsort -integer -index 0 $sites]
if {[llength $sites] == 0} {
  error "no clock trunk sites in the floorplan"
}

# ---------------------------------------------------------------- trunk
set gate_cells {
  u_core.u_clkgen.u_bclk_gate.u_cell
  u_core.u_clkgen.u_hclk_gate.u_cell
  u_core.u_clkgen.u_qclk_gate.u_cell
}
set pad_net [pin_net $block [lindex $gate_cells 0] CLK]
foreach gate $gate_cells {
  if {[pin_net $block $gate CLK] ne $pad_net} {
    error "$gate is not on the bclk pad net"
  }
}

# The last buffer drives the three gates and the ring clock mux, which
# takes bclk in shift only.
set loads {}
foreach iterm [$pad_net getITerms] {
  if {![[$iterm getInst] isPad] && [$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
}

set net $pad_net
set index 0
foreach site $sites {
  lassign $site x y
  set buffer [add_buffer $block $trunk_master "clock_trunk_$index" $net \
    "clock_trunk_${index}_net" $x $y]
  set net [[$buffer findITerm X] getNet]
  puts [format "clock trunk %-14s %s at %8.2f %8.2f" [$buffer getName] \
    [$trunk_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
foreach iterm $loads {
  $iterm connect $net
}

# ---------------------------------------------------------------- DAC branch
# The DAC registers and the dac_clk inverter share one branch of the bclk
# tree, so that the launch of dac_data and the dac_clk edge part only at
# their last buffers and the delay line.
set bclk_net  [pin_net $block u_core.u_clkgen.u_bclk_gate.u_cell GCLK]
set dac_loads [list [[$block findInst u_core.u_clkgen.u_dac_clock_inv.u_cell] findITerm A]]
foreach inst [$block getInsts] {
  if {[string match {u_core.u_drive.dac_data*} [$inst getName]]} {
    lappend dac_loads [$inst findITerm CLK]
  }
}
set x_sum 0
set y_sum 0
foreach iterm $dac_loads {
  if {[$iterm getNet] ne $bclk_net} {
    error "[[$iterm getInst] getName] is not on the bclk tree"
  }
  set box [[$iterm getInst] getBBox]
  incr x_sum [$box xMin]
  incr y_sum [$box yMin]
  $iterm disconnect
}
set dac_branch [add_buffer $block $branch_master clock_dac_branch $bclk_net \
  clock_dac_branch_net "" ""]
$dac_branch setLocation [expr {$x_sum / [llength $dac_loads]}] [expr {$y_sum / [llength $dac_loads]}]
$dac_branch setPlacementStatus PLACED
set dac_net [[$dac_branch findITerm X] getNet]
foreach iterm $dac_loads {
  $iterm connect $dac_net
}
puts "clock DAC branch: [llength $dac_loads] loads"

# ---------------------------------------------------------------- kept cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name]
      || [string match u_core.u_clkgen.u_dac_clock_* $name]} {
    lappend kept $name
  }
}
set_dont_touch [get_cells $kept]
global_connect

# ---------------------------------------------------------------- tree nets
# The trunk is left as placed. Trees behind the engine gates, the ring
# clock mux and the DAC branch are built first, so that the trees of the
# three gates are balanced against their delay.
proc tree_nets {block pins} {
  set nets {}
  foreach {cell pin} $pins {
    lappend nets [[pin_net $block $cell $pin] getName]
  }
  return $nets
}

set inner_nets [tree_nets $block {
  u_core.u_xform.u_xform_gate.u_cell      GCLK
  u_core.u_fit.u_fit_gate.u_cell          GCLK
  u_core.u_clkgen.u_ring_clock_mux.u_cell X
}]
lappend inner_nets [$dac_net getName]

set tree_args [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)]

# The flow clones the tree's inverters next to their loads once this hook
# returns, which took a buffer of these trees to a fanout of 27. They are
# built of buffers alone.
clock_tree_synthesis -clk_nets $inner_nets {*}$tree_args -no_inverters

set gate_nets [tree_nets $block {
  u_core.u_clkgen.u_bclk_gate.u_cell GCLK
  u_core.u_clkgen.u_hclk_gate.u_cell GCLK
  u_core.u_clkgen.u_qclk_gate.u_cell GCLK
}]
set ::env(CTS_ARGS) [concat [list -clk_nets $gate_nets] $tree_args]
puts "clock tree arguments: $::env(CTS_ARGS)"
