#!/usr/bin/env python3
# ============================================================================
# spare_plan.py  Spare-group centres of a floorplan, by ECO 1's row plan
# ============================================================================
"""Reads the rows of a floorplan DEF and places spare-group centres as ECO
1's row plan does (flow/spare_groups.tcl): runs of rows with the same
segments, and in each run groups about PITCH apart along and across every
segment. Prints the centres in the layout settings' form (SPARE_GROUPS and
SPARE_CENTRES) and the farthest distance from any point of any row to the
nearest centre, and exits 1 where that exceeds the radius."""
import argparse
import math
import re
import sys

ROW_HEIGHT = 3.78


def read_rows(path):
    units, rows = 1000.0, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                found = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line.strip())
                if not found:
                    sys.exit("spare plan: unreadable row: " + line.strip())
                x, y, count, step = (int(found.group(k)) for k in range(1, 5))
                rows.append((y / units, x / units, (x + count * step) / units))
    if not rows:
        sys.exit("spare plan: no rows in " + path)
    return rows


def row_plan(rows, pitch):
    segments = {}
    for y, x0, x1 in rows:
        segments.setdefault(y, []).append((x0, x1))
    runs, previous = [], None
    for y in sorted(segments):
        shape = sorted(segments[y])
        if shape == previous:
            runs[-1][1] = y + ROW_HEIGHT
        else:
            runs.append([y, y + ROW_HEIGHT, shape])
            previous = shape
    plan = []
    for y0, y1, shape in runs:
        levels = max(1, round((y1 - y0) / pitch))
        for x0, x1 in shape:
            columns = max(1, round((x1 - x0) / pitch))
            for level in range(levels):
                for column in range(columns):
                    plan.append((round(x0 + (column + 0.5) * (x1 - x0) / columns),
                                 round(y0 + (level + 0.5) * (y1 - y0) / levels)))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan", help="DEF with the placement rows")
    parser.add_argument("--pitch", type=float, default=250.0)
    parser.add_argument("--radius", type=float, default=200.0)
    args = parser.parse_args()

    rows = read_rows(args.floorplan)
    plan = row_plan(rows, args.pitch)
    worst, where = 0.0, None
    for y, x0, x1 in rows:
        x = x0
        while x <= x1:
            for corner_y in (y, y + ROW_HEIGHT):
                distance = min(math.hypot(x - px, corner_y - py) for px, py in plan)
                if distance > worst:
                    worst, where = distance, (x, corner_y)
            x += 5.0
    print("export SPARE_GROUPS  = %d" % len(plan))
    print("export SPARE_CENTRES = " + " ".join("%d %d" % point for point in plan))
    print("# farthest row point %.1f um from a centre, at %.0f %.0f (radius %.0f)"
          % (worst, where[0], where[1], args.radius))
    return 1 if worst > args.radius else 0


if __name__ == "__main__":
    sys.exit(main())
