#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py  Wide TopMetal2 line spacing on the chip GDS
# ============================================================================

import argparse
import os
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# ---------------------------------------------------------------- rule TM2.bR
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_LINE = 5.0
MIN_SPACE = 5.0
PARALLEL_RUN = 50.0
SHOWN = 10

# ---------------------------------------------------------------- damaged copy
DAMAGE_SIZE = (100.0, 10.0)
DAMAGE_GAP = 3.0


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- layout
def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not layout.has_cell(top_name):
        raise CheckError("no cell %s in %s" % (top_name, path))
    return layout, layout.cell(top_name)


def flat_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), 0
    region = db.Region(top.begin_shapes_rec(index))
    return region, region.count()


def wide_parts(topmetal2, dbu):
    # Opening by half the width keeps only the parts strictly wider than it.
    half = int(round(WIDE_LINE / 2 / dbu))
    return topmetal2.sized(-half).sized(half)


# ---------------------------------------------------------------- markers
def projected_run(part, other):
    length = part.length()
    if length == 0:
        return 0.0
    ux, uy = part.dx() / length, part.dy() / length
    ends = [(p.x - part.p1.x) * ux + (p.y - part.p1.y) * uy for p in (other.p1, other.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


def find_markers(topmetal2, wide, dbu):
    space = int(round(MIN_SPACE / dbu))
    run = int(round(PARALLEL_RUN / dbu))

    # Space and notch between every pair of TopMetal2 edges, from any polygon.
    # A two-layer separation against the wide parts is not used because each
    # wide line shields itself there, so the ring pair would go unseen.
    pairs = topmetal2.space_check(space, False, db.Metrics.Projection, None, run + 1, None)

    # Keep a pair where a wide part faces the neighbour for over the run length
    wide_edges = wide.edges()
    markers = []
    for pair in pairs.each():
        longest = 0.0
        for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges([edge]) & wide_edges).each():
                longest = max(longest, projected_run(part, other))
        if longest > run:
            markers.append((pair, pair.distance() * dbu, longest * dbu))
    return pairs.count(), markers


def write_report(path, gds, top_name, dbu, markers):
    report = rdb.ReportDatabase("TM2.bR")
    report.original_file = gds
    report.top_cell_name = top_name
    category = report.create_category("TM2.bR")
    category.description = ("TopMetal2 wider than %g um: space under %g um with a parallel run "
                            "over %g um" % (WIDE_LINE, MIN_SPACE, PARALLEL_RUN))
    cell = report.create_cell(top_name)
    for pair, gap, run in markers:
        item = report.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(pair.to_dtype(dbu))
        item.add_value("space %.3f um, run %.3f um" % (gap, run))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    report.save(path)


# ---------------------------------------------------------------- damaged copy
def write_damaged(layout, top, topmetal2, wide, path):
    dbu = layout.dbu
    length, width = (int(round(v / dbu)) for v in DAMAGE_SIZE)
    gap = int(round(DAMAGE_GAP / dbu))
    clearance = int(round((MIN_SPACE + 1.0) / dbu))
    die = top.bbox()
    centre = die.center()

    # Long horizontal edges of wide parts, nearest the die centre first
    candidates = []
    for edge in wide.edges().each():
        if edge.dy() == 0 and edge.length() >= length + 2 * clearance:
            middle = (edge.p1.x + edge.p2.x) // 2
            candidates.append((abs(middle - centre.x) + abs(edge.p1.y - centre.y), middle, edge.p1.y))
    for _, middle, y in sorted(candidates):
        for side in (1, -1):
            near = y + side * gap
            far = y + side * (gap + width)
            box = db.Box(middle - length // 2, min(near, far), middle + length // 2, max(near, far))
            line = db.Region(box)
            if not box.enlarged(clearance, clearance).inside(die):
                continue
            if not topmetal2.interacting(line.sized(gap - 1)).is_empty():
                continue
            if topmetal2.interacting(line.sized(clearance)).count() != 1:
                continue
            top.shapes(layout.layer(*TOPMETAL2)).insert(box)
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            layout.write(path)
            print("added a %g x %g um TopMetal2 line at %s, %g um from a wide line"
                  % (DAMAGE_SIZE[0], DAMAGE_SIZE[1], box.to_dtype(dbu), DAMAGE_GAP))
            return
    raise CheckError("no free place found for the damaging line")


# ---------------------------------------------------------------- main
def run(args):
    start = time.time()
    layout, top = load(args.gds, args.top)
    dbu = layout.dbu

    topmetal2, shapes = flat_region(layout, top, TOPMETAL2)
    inductor, inductor_shapes = flat_region(layout, top, INDUCTOR)
    if shapes == 0:
        raise CheckError("no TopMetal2 shapes (%d/%d) under %s" % (TOPMETAL2 + (args.top,)))
    topmetal2.merge()

    # The kit does not apply the rule inside inductor regions.
    if inductor_shapes:
        topmetal2 -= inductor

    wide = wide_parts(topmetal2, dbu)
    wide_polygons = topmetal2.interacting(wide).count()
    if wide_polygons == 0:
        raise CheckError("no TopMetal2 polygon wider than %g um, not even the supply ring"
                         % WIDE_LINE)

    if args.write_damaged:
        write_damaged(layout, top, topmetal2, wide, args.write_damaged)
        return 0

    candidates, markers = find_markers(topmetal2, wide, dbu)
    write_report(args.report, args.gds, args.top, dbu, markers)

    print("TopMetal2 shapes read       %8d" % shapes)
    print("merged polygons             %8d" % topmetal2.count())
    print("polygons wider than %g um    %8d" % (WIDE_LINE, wide_polygons))
    print("inductor shapes             %8d" % inductor_shapes)
    print("close pairs, any width      %8d" % candidates)
    print("markers                     %8d" % len(markers))
    for pair, gap, run_length in markers[:SHOWN]:
        box = pair.bbox().to_dtype(dbu)
        print("  at (%.2f, %.2f) um  space %.3f um  run %.3f um"
              % (box.center().x, box.center().y, gap, run_length))
    if len(markers) > SHOWN:
        print("  and %d more" % (len(markers) - SHOWN))
    print("report %s, %.1f s" % (args.report, time.time() - start))

    if markers:
        print("FAIL  TM2.bR, %d markers" % len(markers))
        return 1
    print("PASS  TM2.bR")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/layout/final.gds", help="chip GDS")
    parser.add_argument("--top", default="kcbf_chip", help="top cell")
    parser.add_argument("--report", default="build/tm2_check/tm2_spacing.lyrdb",
                        help="marker database to write")
    parser.add_argument("--write-damaged", metavar="GDS",
                        help="write a copy with one line too close to a wide line, and stop")
    args = parser.parse_args()

    # Exit 1 is kept for markers, so that a crash never passes as a finding.
    try:
        return run(args)
    except Exception as error:
        print("ERROR  %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
