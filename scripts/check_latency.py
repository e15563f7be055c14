#!/usr/bin/env python3
# ============================================================================
# check_latency.py  ADC pin to DAC pin latency of the layout
# ============================================================================
#
# The bench counts the latency from the bclk edge that launches an ADC word
# to the dac_clk edge that samples the DAC word carrying it, with ideal
# clocks. At the pins the DAC samples later by the delay from the falling
# bclk edge at the bclk pin to the rising edge at the dac_clk pin, taken
# late at the slow corner from the clock report of the layout.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off report with the bench figures")
    parser.add_argument("--clock-figures", required=True, help="figures of check_clock_tree.py")
    parser.add_argument("--period", type=float, default=10.0, help="bclk period in ns")
    parser.add_argument("--limit", type=float, default=10.0, help="latency limit in bclk cycles")
    args = parser.parse_args()

    with open(args.report) as report:
        figures = json.load(report)["figures"]
    if "bench_latency_cycles" not in figures:
        raise ValueError(f"{args.report}: no bench_latency_cycles figure")
    bench = float(figures["bench_latency_cycles"])

    delay = None
    with open(args.clock_figures) as clock_figures:
        for line in clock_figures:
            fields = line.split("\t")
            if fields[0] == "dac_clk_delay_ns":
                delay = float(fields[1])
    if delay is None:
        raise ValueError(f"{args.clock_figures}: no dac_clk_delay_ns figure")

    latency = bench + delay / args.period
    print(f"bench latency       {bench:.2f} bclk cycles")
    print(f"dac_clk pin delay   {delay:.3f} ns at the slow corner")
    print(f"latency at the pins {latency:.2f} bclk cycles, limit {args.limit:.0f}")
    ok = 0.0 < latency <= args.limit
    print("LATENCY", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL", error)
        print("LATENCY FAIL")
        sys.exit(1)
