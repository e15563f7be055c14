# ============================================================================
# synthesis.tcl  gatesyn script for the kcbf_chip netlist
# ============================================================================

# Words: [-units] output folder, flow SDC, then the RTL sources in reading
# order. With -units the build keeps the unit borders and only counts cells.
set units   [expr {[lindex $argv 0] eq "-units"}]
set argv    [lrange $argv $units end]
set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]
set top     kcbf_chip
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
             RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count 4

# ---------------------------------------------------------------- libraries
# The standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library counts,
# which more than doubles the logic of a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# ---------------------------------------------------------------- cells
# Pads and clock gates are placed by the RTL alone. Delay cells are left to
# hold repair, scan flops to the scan swap after the floorplan, and the
# second-drive flop is barred by the platform.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------- design rules
# Registers keep their names, polarity and number, so that the rtl check
# of sign-off and eqcheck can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The netlist is flat. The counting build keeps the borders of the units,
# so that their cells carry the instance path, which costs some timing.
if {$units} {
    set_keep_hierarchy {kcbf_frontend kcbf_fir kcbf_drive kcbf_capture kcbf_xform
                        kcbf_lane kcbf_fit kcbf_regs kcbf_ring}
}

read_rtl -top $top {*}$sources
link_design $top

# ---------------------------------------------------------------- constraints
read_sdc $sdc

# The always-open bclk gate and the kit cells of the DAC clock and the ring
# clock mux carry clocks, so they stay as placed.
set_dont_touch [get_cells {u_core.u_clkgen.u_bclk_gate.u_cell
                           u_core.u_clkgen.u_dac_clock_inv.u_cell
                           u_core.u_clkgen.u_dac_clock_delay.*
                           u_core.u_clkgen.u_ring_clock_mux.u_cell}]
set_dont_touch [get_cells u_pad_*]

# The flow SDC gives the clocks their planned insertion delay until the
# tree is built, so the ADC and DAC port paths need nothing here.

# ---------------------------------------------------------------- netlist
if {!$units} {
    synthesize -stages $out_dir/stages
    write_netlist -flat $out_dir/$top.v

    report_results                 > $out_dir/results.txt
    report_cell_usage              > $out_dir/cell_usage.txt
    report_estimate -path_count 4  > $out_dir/estimate.txt
    report_memories                > $out_dir/memories.txt
    foreach clock {bclk hclk qclk dac_clk rclk rclk_out} {
        report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/checks_$clock.txt
    }
} else {
    synthesize
    write_netlist -flat -paths $out_dir/units.v

    # Cells per unit by instance path. Each lane counts on its own, and
    # cells made at the top of the flattened core count under it.
    set counts [dict create]
    set spare  0
    set netlist [open $out_dir/units.v]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+(sg13g2_\S+|RM_IHPSG13_\S+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
        if {[string match u_pad_* $name]} {
            set unit pads
        } elseif {[regexp {^(u_core\.u_xform\.g_lane\[\d+\]\.u_lane)\.} $name -> unit]} {
        } elseif {[regexp {^(u_core\.u_[a-z]+)\.} $name -> unit]} {
        } else {
            set unit u_core
        }
        dict incr counts $unit
        if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} { incr spare }
    }
    close $netlist

    set report [open $out_dir/unit_cells.txt w]
    set total 0
    foreach unit [lsort [dict keys $counts]] {
        puts $report [format "%-40s %8d" $unit [dict get $counts $unit]]
        incr total [dict get $counts $unit]
    }
    puts $report [format "%-40s %8d" total $total]
    puts $report [format "%-40s %8d" "of which buffers and tie cells" $spare]
    close $report
}
