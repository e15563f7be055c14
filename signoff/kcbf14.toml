# ============================================================================
# kcbf14.toml  Sign-off configuration of release 1.4
# ============================================================================

include  = "signoff/kcbf.limits.toml"
name     = "kcbf14"
design   = "build/kcbf14/source/design.json"
patience = 3

# Its own synthesis and layout, on release 1.2's pads and outline
[files]
synth = "build/kcbf14/synth/kcbf_chip.v"
def   = "build/kcbf14/layout/final.def"
gds   = "build/kcbf14/layout/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The kit's LEFs, with the pad cells and the bond pad that the pad ring uses
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ---------------------------------------------------------------- decks
# The extra rules of the kit's deck are left out, as at a release of a
# design over 10,000 cells: on this die they take 78 minutes, most of it in
# one part that runs on a single core. The main rules and the density rules
# run here, and make signoff-extra-drc runs the extra ones alone.
[decks]
extra_rules = false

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

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/eco2/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out afresh on release 1.2's pad ring: a board built for release 1.2 takes it, so its pads, their order, the bond pads and pins and the outline are release 1.2's"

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent on the low phase of bclk, they hold the last bit of a segment for half a shift cycle"

# ---------------------------------------------------------------- crossings
# Outside pins that the specification calls asynchronous
[[crossing]]
scheme = "synchroniser"
from   = ["trig_capture", "trig_excite"]
reason = "trigger pins, asynchronous to bclk; each enters a two-register synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the chip reset pin; its release enters a two-register synchronizer in each of the bclk and rclk domains"

# Ring command interface (rclk) and register file (bclk)
[[crossing]]
scheme = "reset"
from   = ["u_core.u_ring.core_reset"]
modes  = ["func"]
reason = "CORE_RESET from the ring, asserted for at least 13 rclk cycles, joins rst_n ahead of the bclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.req_toggle", "u_core.u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-register synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.req_addr", "u_core.u_ring.req_wdata", "u_core.u_ring.req_write"]
reason = "request fields, held from the request toggle until the acknowledge returns; the register file loads them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.ack_rdata", "u_core.u_regs.ack_status"]
reason = "answer fields, held from the acknowledge toggle until the next request; the ring loads its reply only on the synchronized toggle"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after placement; the RTL ties scan_out low and leaves scan_in unread"
