# ============================================================================
# kcbf_flow.sdc  Synthesis and layout constraints of kcbf_chip
# ============================================================================

# ---------------------------------------------------------------- grade
# Periods, uncertainties and crossing bounds of the grade in KCBF_GRADE
source constraints/kcbf_grade.tcl

# ---------------------------------------------------------------- mode
# test_mode and scan_en stay free, so that synthesis and layout see the scan
# and test paths as well. The sign-off modes hold them.
#
# The ring clock mux is held on rclk, since with test_mode free bclk would
# also reach the ring registers and time them against the core at bclk.
# In shift the ring segment of each chain runs on bclk at 40 ns.
set_case_analysis 0 [get_pins u_core.u_clkgen.u_ring_clock_mux.u_cell/S]

# The reset bypass muxes are held on the synchronized resets for the same
# reason: in test mode rst_n reaches every register directly, a path that
# only the shift constraints time.
set_case_analysis 0 [get_pins u_core.u_clkgen.u_bclk_reset_mux.u_cell/S]
set_case_analysis 0 [get_pins u_core.u_clkgen.u_rclk_reset_mux.u_cell/S]

# ---------------------------------------------------------------- bclk
create_clock -name bclk -period $bclk_period [get_ports bclk]

# The clock gates pass one bclk pulse in two and one in four. hclk and qclk
# keep the edges of bclk, so every path among the three is timed at the
# spacing of the edges.
create_generated_clock -name hclk -source [get_ports bclk] -edges {1 2 5} \
    [get_pins u_core.u_clkgen.u_hclk_gate.u_cell/GCLK]
create_generated_clock -name qclk -source [get_ports bclk] -edges {1 2 9} \
    [get_pins u_core.u_clkgen.u_qclk_gate.u_cell/GCLK]

# bclk inverted and delayed in the core, forwarded to the DAC
create_generated_clock -name dac_clk -source [get_ports bclk] -divide_by 1 -invert \
    [get_ports dac_clk]

set_clock_uncertainty -setup $bclk_uncertainty [get_clocks {bclk dac_clk}]
set_clock_uncertainty -setup $hclk_uncertainty [get_clocks hclk]
set_clock_uncertainty -setup $qclk_uncertainty [get_clocks qclk]
set_clock_uncertainty -hold  0.05 [get_clocks {bclk hclk qclk dac_clk}]

# ---------------------------------------------------------------- rclk
create_clock -name rclk -period $rclk_period [get_ports rclk]

# rclk after the ring clock mux, forwarded to the next chip
create_generated_clock -name rclk_out -source [get_ports rclk] -divide_by 1 \
    [get_ports rclk_out]

set_clock_uncertainty -setup $rclk_uncertainty [get_clocks {rclk rclk_out}]
set_clock_uncertainty -hold  0.05 [get_clocks {rclk rclk_out}]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------- ADC
set_input_delay -clock bclk -min 2.0 [get_ports {adc_data[*] adc_rev}]
set_input_delay -clock bclk -max 5.0 [get_ports {adc_data[*] adc_rev}]

# ---------------------------------------------------------------- DAC
set_output_delay -clock dac_clk -min -1.0 [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -max  4.0 [get_ports {dac_data[*]}]
if {!$dac_hold_in_flow} {
  set_false_path -hold -to [get_ports {dac_data[*]}]
}

# ---------------------------------------------------------------- planned insertion
# Until the tree is built the clocks are ideal. The planned insertion delay
# from the bclk pad (3.5 ns to every sink, 9.7 ns to the dac_clk pin) stands
# in for it, so that placement sees the port paths as the tree will leave
# them. The ADC delays are measured at the pins, so they include no latency
# of the ideal clock. The tree stage propagates the clocks, which replaces
# these values.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 3.5 [get_clocks {bclk hclk qclk}]
  set_clock_latency 9.7 [get_clocks dac_clk]
  set_input_delay -clock bclk -min 2.0 -network_latency_included [get_ports {adc_data[*] adc_rev}]
  set_input_delay -clock bclk -max 5.0 -network_latency_included [get_ports {adc_data[*] adc_rev}]
}

# ---------------------------------------------------------------- ring
set_input_delay  -clock rclk     -min  0.0 [get_ports {ring_din[*] ring_fin}]
set_input_delay  -clock rclk     -max 45.0 [get_ports {ring_din[*] ring_fin}]
set_output_delay -clock rclk_out -min  0.0 [get_ports {ring_dout[*] ring_fout}]
set_output_delay -clock rclk_out -max 50.0 [get_ports {ring_dout[*] ring_fout}]

# ---------------------------------------------------------------- ring handshake
# rclk is asynchronous to bclk. Its only paths into the core are CORE_RESET
# into the bclk reset synchronizer and the request fields, which the toggle
# handshake holds stable until two qclk registers have seen the toggle. The
# answer is held the same way for two rclk registers. Each crossing is
# bounded by one period of the faster clock, and hold is not checked.
set_max_delay $bclk_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks bclk]
set_max_delay $qclk_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks qclk]
set_max_delay $qclk_bound -ignore_clock_latency -from [get_clocks qclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {bclk qclk}]
set_false_path -hold -from [get_clocks qclk] -to [get_clocks rclk]

# ---------------------------------------------------------------- asynchronous inputs
set_input_delay -clock bclk 0.0 [get_ports {trig_capture trig_excite rst_n}]

# The triggers and the release of rst_n enter two-register synchronizers,
# and rst_n clears every register directly in test mode. Their wires are
# bounded by one bclk period, and hold is not checked since the edge may
# come at any time.
set_max_delay $bclk_bound -ignore_clock_latency -from [get_ports {trig_capture trig_excite rst_n}]
set_false_path -hold -from [get_ports {trig_capture trig_excite rst_n}]

# ---------------------------------------------------------------- test ports
# Shift runs at 40 ns. The budgets here fit bclk in every grade, and the zero
# minimum delays give the scan paths the same hold repair as in shift.
set_input_delay  -clock bclk -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  -clock bclk -max 2.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay -clock bclk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock bclk -max 0.0 [get_ports {scan_out[*]}]

# Nothing samples scan_out outside shift, where bclk runs at 40 ns and the
# shift constraints time it. Its 16 mA pad alone takes about 5 ns into
# 10 pF.
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_en and the chains' inputs also reach the ring registers, which shift
# on bclk through the ring clock mux. Held on rclk here, that mux would time
# them against rclk, paths that exist only in shift, where both ends run on
# bclk.
set_false_path -from [get_ports {scan_en scan_in[*]}] -to [get_clocks rclk]

