#!/usr/bin/env python3
# ============================================================================
# check_converter_pins.py  ADC window and DAC split at the converter pins
# ============================================================================
"""Holds the ADC pins to a margin on each side of their window at every
corner, from the pad list's timing tables, and the DAC window's split to
agree between two placements within a tolerance."""

import argparse
import math
import sys


def read_slacks(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["interface", "mode", "corner", "check", "slack_ns"]:
            raise ValueError(f"{path}: not a port timing table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise ValueError(f"{path}: short line {line.strip()!r}")
            slack = float(fields[4])
            if not math.isfinite(slack):
                raise ValueError(f"{path}: slack {fields[4]!r} is not a number")
            rows.append((fields[0], fields[1], fields[2], fields[3], slack))
    return rows


def read_path_report(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 4 and words[0] in ("ADC", "DAC") and words[2] == "worst":
                slacks[(words[0], words[1])] = float(words[3])
    return slacks


# Both sides must be present at each corner, and where a table repeats a
# side its worst figure counts.
def adc_window(tables, margin):
    worst = {}
    for path in tables:
        for interface, mode, corner, check, slack in read_slacks(path):
            if interface == "ADC" and mode == "func":
                key = (corner, check)
                worst[key] = min(slack, worst.get(key, slack))

    failures = []
    for corner in ("slow", "typ", "fast"):
        for check in ("setup", "hold"):
            if (corner, check) not in worst:
                failures.append(f"no ADC {check} figure at the {corner} corner")
                continue
            slack = worst[(corner, check)]
            print(f"ADC {check:5s} {corner:4s} {slack:+.3f} ns")
            if slack < margin:
                failures.append(f"ADC {check} at {corner} {slack:+.3f} ns, under {margin} ns")
    return failures


def dac_split(first, second, tolerance):
    failures = []
    for corner, (path_a, path_b) in zip(("slow", "typ", "fast"), zip(first, second)):
        a, b = read_path_report(path_a), read_path_report(path_b)
        for check in ("setup", "hold"):
            key = ("DAC", check)
            if key not in a or key not in b:
                failures.append(f"no DAC {check} figure at {corner} in {path_a if key not in a else path_b}")
                continue
            difference = abs(a[key] - b[key])
            print(f"DAC {check:5s} {corner:4s} {a[key]:+.3f} and {b[key]:+.3f} ns, apart {difference:.3f} ns")
            if difference > tolerance:
                failures.append(f"DAC {check} at {corner} differs by {difference:.3f} ns, over {tolerance} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--adc", nargs="+", default=[], help="port timing tables of the functional mode")
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--dac-first", nargs=3, help="path reports of one placement, slow, typ and fast")
    parser.add_argument("--dac-second", nargs=3, help="the same of a placement with another seed")
    parser.add_argument("--tolerance", type=float, default=0.1)
    args = parser.parse_args()
    if not args.adc and not args.dac_first:
        parser.error("nothing to check")

    failures = []
    if args.adc:
        failures += adc_window(args.adc, args.margin)
    if args.dac_first or args.dac_second:
        if not (args.dac_first and args.dac_second):
            parser.error("--dac-first and --dac-second go together")
        failures += dac_split(args.dac_first, args.dac_second, args.tolerance)

    for failure in failures:
        print(failure)
    print("CONVERTER PINS", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_converter_pins: {error}")
        print("CONVERTER PINS FAIL")
        sys.exit(1)
