# ============================================================================
# kcbf.toml  Sign-off configuration of the flat chip
# ============================================================================

include  = "signoff/kcbf.limits.toml"
name     = "kcbf-$stage"
design   = "design.json"
patience = 3

# The stage that a run judges: "layout" for the chip, "synth" for an early
# run on the synthesized netlist, whose scan chains are not yet stitched.
[vars]
stage = "layout"

[files]
synth = "build/synth/kcbf_chip.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kcbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kcbf_shift.sdc"]

# ---------------------------------------------------------------- corners
# The pad cells' timing views, one for each locked corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- ports
# Scan shift budgets, set by the project: 10 ns each way at 25 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000

# Every output drives a 10 pF board load
[[timing.port]]
name    = "*"
load_ff = 10000

[[timing.macro_pin]]
name   = ["u_pad_dac_data_*/pad", "u_pad_dac_clk/pad", "u_pad_rclk_out/pad",
          "u_pad_ring_dout_*/pad", "u_pad_ring_fout/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF lies beyond the output pads' Liberty capacitance limit, within their tables"
