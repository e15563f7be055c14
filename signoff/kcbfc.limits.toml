# Kangasala-CBF, compact derivative: limits of the specification for the flat
# chip (level kcbfc). The function and clocks are those of release 1.2; the
# die is smaller, for a shuttle priced by area.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000            # ceiling: twice the 32,000-cell estimate

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3.0        # static drop on each rail

[routing]
top_layer        = "Metal5"      # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"   # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true           # the chip is filled

# Clocks in functional mode: uncertainty is 50 ps hold and 3% of the period setup
[[timing.clock]]
name           = "bclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = "qclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name           = "dac_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "rclk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.00]

[[timing.clock]]
name           = "rclk_out"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.00]

# Scan shift at 25 MHz, every register clocked from the bclk pad
[[timing.clock]]
name           = "bclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ADC: data changes 2.0 to 5.0 ns after the forwarded clock rises
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [2.0, 5.0]
against  = "pin"

# DAC: 4.0 ns setup and 1.0 ns hold at its pins, 10 pF loads
[[timing.port]]
name      = "dac_data*"
modes     = ["func"]
output_ns = [-1.0, 4.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name    = "dac_clk"
modes   = ["func"]
load_ff = 10000

# Ring: input valid 45 ns after rclk rises, output due 50 ns before the next chip samples
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 45.0]
output_ns = [0.0, 50.0]
against   = "pin"

# Throughput: a transform takes 1,408 x ceil(32/L) hclk cycles for L lanes
# (11,264 for four). Two lanes came nearest the planned size, so 22,528.
[[goal]]
figure = "bench_transform_cycles"
max    = 22528

# Lane count: 2 to 5
[[goal]]
figure = "bench_lanes"
min    = 2
max    = 5

# Latency: ADC pins to DAC pins in at most 10 bclk cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 10

# Outline: 2,240 um square die, from 70 % starting utilization with the
# release's 355 um pad ring (core about 1,530 um square)
[[goal]]
figure = "die_area_um2"
max    = 5017600
