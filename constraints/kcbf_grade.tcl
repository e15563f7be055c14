# ============================================================================
# kcbf_grade.tcl  Clock periods and bounds of each speed grade
# ============================================================================

# ---------------------------------------------------------------- grade
# KCBF_GRADE names the grade by its bunch clock in MHz. The sign-off's mode
# variables and the grade's make targets set it in the environment. Without
# it the constraints are those of the 100 MHz releases.
set kcbf_grade 100
if {[info exists ::env(KCBF_GRADE)]} {
  set kcbf_grade $::env(KCBF_GRADE)
}

# ---------------------------------------------------------------- periods
# hclk and qclk follow bclk through the clock gates, dac_clk is bclk
# forwarded. rclk and the scan shift clock are the same in every grade.
# Setup uncertainty is 3 % of each clock's period, written out so that the
# release values stay exactly as they were.
switch -- $kcbf_grade {
  100 {
    set bclk_period          10.0
    set bclk_uncertainty     0.30
    set hclk_uncertainty     0.60
    set qclk_uncertainty     1.20
    set adc_shift_min        0.0
    set dac_hold_in_flow     1
  }
  125 {
    set bclk_period          8.0
    set bclk_uncertainty     0.24
    set hclk_uncertainty     0.48
    set qclk_uncertainty     0.96
    set adc_shift_min        2.0
    set dac_hold_in_flow     0
  }
  default {
    error "KCBF_GRADE $kcbf_grade is not a grade of the chip (100 or 125)"
  }
}

# ---------------------------------------------------------------- converter pins
# At 8 ns the ADC pins' delay line can't give both the functional window
# and hold against a tester that drives them at the bclk edge, so the
# grade's test program drives them 2.0 ns after bclk, as the ADC does.
#
# The DAC window's split comes from the dac_clk line. Hold repair in the
# flow would put unequal delay into the DAC data: before the tree against
# the planned 9.7 ns, after it with both corners loaded, where dac_clk gets
# the slow corner's latency at the fast one. The grade's flow constraints
# leave DAC hold to the sign-off's modes, which time one corner at a time.

set rclk_period       100.0
set rclk_uncertainty  3.00
set shift_period      40.0
set shift_uncertainty 1.20

# ---------------------------------------------------------------- bounds
# A crossing or an asynchronous input is bounded by one period of the
# faster clock at its ends: bclk for CORE_RESET and the synchronizers'
# first stages, qclk for the ring handshake's fields.
set qclk_period [expr {4 * $bclk_period}]
set bclk_bound  $bclk_period
set qclk_bound  $qclk_period
