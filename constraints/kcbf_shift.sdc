# ============================================================================
# kcbf_shift.sdc  Scan shift mode constraints of kcbf_chip
# ============================================================================

# ---------------------------------------------------------------- grade
# Periods, uncertainties and crossing bounds of the grade in KCBF_GRADE
source constraints/kcbf_grade.tcl

# ---------------------------------------------------------------- mode
# Scan shift: test_mode opens every clock gate and makes the ring clock mux
# pass bclk, and scan_en selects the scan input of every register. All
# registers then shift on bclk from the pad.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- bclk
create_clock -name bclk -period $shift_period [get_ports bclk]

# The forwarded clocks still leave the chip during shift
create_generated_clock -name dac_clk -source [get_ports bclk] -divide_by 1 -invert \
    [get_ports dac_clk]
create_generated_clock -name rclk_out -source [get_ports bclk] -divide_by 1 \
    [get_ports rclk_out]

set_clock_uncertainty -setup $shift_uncertainty [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------- tester
# The tester drives every signal input and strobes every output on bclk
set_input_delay  -clock bclk -min  0.0 [get_ports {scan_in[*] ring_din[*] ring_fin}]
set_input_delay  -clock bclk -min $adc_shift_min [get_ports {adc_data[*] adc_rev}]
set_input_delay  -clock bclk -max 10.0 [get_ports {scan_in[*] adc_data[*] adc_rev ring_din[*] ring_fin}]
set_output_delay -clock bclk -min  0.0 [get_ports {scan_out[*] dac_data[*] ring_dout[*] ring_fout}]
set_output_delay -clock bclk -max 10.0 [get_ports {scan_out[*] dac_data[*] ring_dout[*] ring_fout}]

# ---------------------------------------------------------------- asynchronous inputs
set_input_delay -clock bclk 0.0 [get_ports {trig_capture trig_excite rst_n}]

# The triggers enter two-register synchronizers and can change at any
# time, so their wires are bounded by one functional bclk period and hold
# is not checked.
set_max_delay $bclk_bound -ignore_clock_latency -from [get_ports {trig_capture trig_excite}]
set_false_path -hold -from [get_ports {trig_capture trig_excite}]

# In test mode rst_n clears every register directly through the bypass
# multiplexers. The tester holds it for whole shift cycles, so its reset
# tree is bounded by one 40 ns shift period, and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
