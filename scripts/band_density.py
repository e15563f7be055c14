#!/usr/bin/env python3
# ============================================================================
# band_density.py  Row area and cell area of each band of a layout
# ============================================================================
"""Splits the core of a placed or routed DEF into the bands between the
macro rows (the macros' bottom and top edges, halos included, cut the
core) and prints for each band its row area, the area of the standard
cells whose centres lie in it (fill and tap cells apart) and their ratio.
Exit 1 when the DEF can't be read."""
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)")


def sizes(path):
    found = {}
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--halo", type=float, default=25.0, help="macro halo along a row, um")
    args = parser.parse_args()

    cells = sizes(os.path.join(KIT, "sg13g2_stdcell.lef"))
    macros = {}
    for name in os.listdir(SRAM_LEF):
        if name.endswith(".lef"):
            macros.update(sizes(os.path.join(SRAM_LEF, name)))

    units, rows, placed, blocks = 1000.0, [], [], []
    section = None
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components" and words[0] == "-":
                found = re.search(r"(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not found:
                    continue
                x, y = float(found.group(1)) / units, float(found.group(2)) / units
                if words[2] in macros:
                    blocks.append((y, y + macros[words[2]][1]))
                elif words[2] in cells and not PHYSICAL.match(words[2]):
                    w, h = cells[words[2]]
                    placed.append((x + w / 2, y + h / 2, w * h))
    if not rows or not blocks:
        sys.exit("band density: no rows or no macros in " + args.def_file)

    edges = sorted({edge for block in blocks for edge in block})
    core_y0 = min(r[1] for r in rows)
    core_y1 = max(r[1] for r in rows) + 3.78
    cuts = [core_y0] + [e for e in edges if core_y0 < e < core_y1] + [core_y1]
    print("%-22s %12s %12s %8s" % ("band (y, um)", "rows um2", "cells um2", "ratio"))
    total_rows = total_cells = 0.0
    for low, high in zip(cuts, cuts[1:]):
        row_area = sum((r[2] - r[0]) * 3.78 for r in rows if low <= r[1] < high)
        cell_area = sum(a for x, y, a in placed if low <= y < high)
        total_rows += row_area
        total_cells += cell_area
        if row_area == 0 and cell_area == 0:
            continue
        print("%8.1f to %8.1f %12.0f %12.0f %7.1f%%" % (low, high, row_area, cell_area,
                                                        100 * cell_area / row_area if row_area else 0))
    print("%-22s %12.0f %12.0f %7.1f%%" % ("core", total_rows, total_cells, 100 * total_cells / total_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
