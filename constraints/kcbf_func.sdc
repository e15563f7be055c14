# ============================================================================
# kcbf_func.sdc  Functional mode constraints of kcbf_chip
# ============================================================================

# ---------------------------------------------------------------- grade
# Periods, uncertainties and crossing bounds of the grade in KCBF_GRADE
source constraints/kcbf_grade.tcl

# ---------------------------------------------------------------- mode
# The board ties test_mode and scan_en low in operation, so the clock gates
# follow their enables, the ring clock mux passes rclk and every register
# loads its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The triggers and the release of rst_n enter two-register synchronizers.
# Their wires to the first stage are bounded by one bclk period, and hold
# is not checked since the edge may come at any time.
set_max_delay $bclk_bound -ignore_clock_latency -from [get_ports {trig_capture trig_excite rst_n}]
set_false_path -hold -from [get_ports {trig_capture trig_excite rst_n}]

# ---------------------------------------------------------------- scan ports
# scan_en = 0 deselects the scan input of every register, so the level on
# scan_in does not matter in operation and is held here. Nothing samples
# scan_out in operation. The shift mode times both.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay -clock bclk 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
