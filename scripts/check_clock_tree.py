#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py  Insertion delay and skew of the clock trees
# ============================================================================

import argparse
import itertools
import math
import sys

ENGINE_CLOCKS = ("bclk", "hclk", "qclk")
DOMAINS       = ("bclk", "hclk", "qclk", "rclk")
CORNERS       = ("slow", "typ", "fast")


def read_report(path):
    sinks = {}
    ports = {}
    corner = None
    count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "sink" and len(fields) == 7:
                _, pin, clocks, cell, late, early, edge = fields
                if edge == "mixed":
                    raise ValueError(f"{path}:{number}: {pin} has late and early arrivals "
                                     f"from different clock edges")
                times = [float(late), float(early), float(edge)]
                if not all(math.isfinite(time) for time in times):
                    raise ValueError(f"{path}:{number}: {pin} has a time that is not a number")
                sinks[pin] = (clocks.split(","), cell, *times)
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "sinks" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if corner is None or count is None:
        raise ValueError(f"{path}: no corner or sink count, the report is cut short")
    if count != len(sinks) or count == 0:
        raise ValueError(f"{path}: {len(sinks)} sink lines for a count of {count}")
    return corner, sinks, ports


# A sink's latency counts from the clock edge that the report gives for it,
# so a late tree is never taken for sinks on the falling edge.
def by_domain(sinks):
    domains = {name: {} for name in DOMAINS}
    for pin, (clocks, cell, late, early, edge) in sinks.items():
        for name in DOMAINS:
            if name in clocks:
                domains[name][pin] = late - edge
                break
    return domains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=3, help="clock reports, slow, typical and fast")
    parser.add_argument("--insertion", type=float, default=3.5)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--crossing-skew", type=float, default=0.8)
    parser.add_argument("--figures", help="file for the measured figures")
    parser.add_argument("--period", type=float, default=10.0, help="bclk period in ns, for the dac_clk delay")
    args = parser.parse_args()
    falling_edge = args.period / 2

    failures = []
    figures = []
    for path, expected in zip(args.reports, CORNERS):
        corner, sinks, ports = read_report(path)
        if corner != expected:
            failures.append(f"{path}: corner {corner}, expected {expected}")
            continue
        domains = by_domain(sinks)
        falling = sum(1 for sink in sinks.values() if sink[4] > 0.0)
        figures.append(f"{corner}_falling_edge_sinks\t{falling}")
        ahead = [pin for name in DOMAINS for pin, value in domains[name].items() if value < 0.0]
        if ahead:
            failures.append(f"{corner}: {len(ahead)} sinks before their clock edge, first {ahead[0]}")

        # insertion delay, slow corner
        if corner == "slow":
            worst_pin, worst = None, 0.0
            for name in ENGINE_CLOCKS:
                for pin, value in domains[name].items():
                    if value > worst:
                        worst_pin, worst = pin, value
            figures.append(f"insertion_max_ns\t{worst:.3f}\t{worst_pin}")
            if worst > args.insertion:
                failures.append(f"insertion delay {worst:.3f} ns at {worst_pin}, limit {args.insertion} ns")
            if "dac_clk" not in ports:
                failures.append(f"{path}: no dac_clk arrival")
            else:
                figures.append(f"dac_clk_delay_ns\t{ports['dac_clk'][0] - falling_edge:.3f}\tdac_clk")

        # skew within each domain
        for name in DOMAINS:
            values = domains[name]
            if not values:
                failures.append(f"{corner}: no sink of {name}")
                continue
            low = min(values, key=values.get)
            high = max(values, key=values.get)
            skew = values[high] - values[low]
            mean = sum(values.values()) / len(values)
            figures.append(f"{corner}_{name}\t{len(values)} sinks\tmin {values[low]:.3f}\t"
                           f"mean {mean:.3f}\tmax {values[high]:.3f}\tskew {skew:.3f}")
            if skew > args.skew:
                failures.append(f"{corner}: {name} skew {skew:.3f} ns from {low} to {high}, "
                                f"limit {args.skew} ns")

        # crossings among the engine clocks, bounded over every register pair
        for first, second in itertools.combinations(ENGINE_CLOCKS, 2):
            a, b = domains[first], domains[second]
            if not a or not b:
                continue
            bound = max(max(a.values()) - min(b.values()), max(b.values()) - min(a.values()))
            figures.append(f"{corner}_{first}_{second}_bound\t{bound:.3f}")
            if bound > args.crossing_skew:
                failures.append(f"{corner}: {first} to {second} skew bound {bound:.3f} ns, "
                                f"limit {args.crossing_skew} ns")

    text = "\n".join(figures)
    print(text)
    if args.figures:
        with open(args.figures, "w") as out:
            out.write(text + "\n")
    for failure in failures:
        print("FAIL", failure)
    print("CLOCK TREE", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL", error)
        print("CLOCK TREE FAIL")
        sys.exit(1)
