#!/usr/bin/env python3
# ============================================================================
# check_fill_timing.py  Slack with and without the metal fill
# ============================================================================

import argparse
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
FILLS = ("without", "grounded")
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


def read_reports(paths):
    slacks = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError("cannot read %s (%s)" % (path, error.strerror))
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in CORNERS or fields[1] not in MODES \
                    or fields[2] not in FILLS or fields[3] not in CHECKS:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
            try:
                slacks[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                raise CheckError("%s:%d: slack '%s' is not a number" % (path, number, fields[4]))
    return slacks


def run(args):
    slacks = read_reports(args.reports)
    failures = 0
    print("%-6s %-6s %-6s %10s %10s %10s" % ("corner", "mode", "check", "no_fill", "grounded", "change"))
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                keys = [(corner, mode, fill, check) for fill in FILLS]
                missing = [key for key in keys if key not in slacks]
                if missing:
                    raise CheckError("no %s slack at %s in %s mode %s fill"
                                     % (check, corner, mode, missing[0][2]))
                without, grounded = (slacks[key] for key in keys)
                print("%-6s %-6s %-6s %10.3f %10.3f %+10.3f"
                      % (corner, mode, check, without, grounded, grounded - without))
                failures += min(without, grounded) < 0
    print("%s  slack with and without the fill, every corner and mode"
          % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="slack reports, one for each corner and mode")
    args = parser.parse_args()

    # Exit 1 is kept for a missed target, so that a crash never passes as one.
    try:
        return run(args)
    except CheckError as error:
        print("ERROR  %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
