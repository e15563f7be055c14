#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Map of the global route's congestion report
# ============================================================================
"""Draws the gcell edges of the router's congestion report over the core
outline, the macros and the pad ring of a DEF, as a PNG. Each marked
edge is coloured by its overflow over the adjusted capacity (yellow 1 to
4 tracks, orange 5 to 9, red 10 and more); macros are grey, the core's
rows white. Prints the number of edges and the total overflow by region.
Exit 1 when an input can't be read."""
import argparse
import os
import re
import struct
import sys
import zlib

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")


def macro_sizes():
    sizes = {}
    for name in os.listdir(SRAM_LEF):
        if name.endswith(".lef"):
            text = open(os.path.join(SRAM_LEF, name)).read()
            for found in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
                sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def read_def(path, sizes):
    units, die, rows, macros = 1000.0, None, [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units, y / units + 3.78))
            elif words[0] == "-" and len(words) > 2 and words[2] in sizes:
                found = re.search(r"(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if found:
                    x, y = float(found.group(1)) / units, float(found.group(2)) / units
                    w, h = sizes[words[2]]
                    if found.group(3) in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    macros.append((x, y, x + w, y + h))
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
    if die is None:
        sys.exit("congestion map: no DIEAREA in %s" % path)
    return die, rows, macros


def read_report(path):
    edges = []
    if not os.path.exists(path):
        return edges
    text = open(path).read()
    for found in re.finditer(r"violation type: (\w+) congestion.*?congestion:(-?\d+).*?"
                             r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        edges.append((found.group(1), int(found.group(2)),
                      tuple(float(found.group(k)) for k in range(3, 7))))
    if text.strip() and not edges:
        sys.exit("congestion map: no entry of %s could be read" % path)
    return edges


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("report", help="the router's congestion report (absent or empty: none)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die, rows, macros = read_def(args.def_file, macro_sizes())
    edges = read_report(args.report)
    size = args.size
    scale = size / max(die[2] - die[0], die[3] - die[1])
    pixels = bytearray([24, 24, 32] * size * size)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(size, max(x0 + 1, int((box[2] - die[0]) * scale + 0.5)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(size, max(y0 + 1, int((die[3] - box[1]) * scale + 0.5)))
        for y in range(y0, y1):
            start = (y * size + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    for row in rows:
        fill(row, (70, 70, 90))
    for macro in macros:
        fill(macro, (150, 150, 150))
    for _, overflow, box in sorted(edges, key=lambda e: e[1]):
        grown = (box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2)
        fill(grown, (250, 220, 40) if overflow < 5 else (250, 140, 20) if overflow < 10 else (230, 30, 30))
    write_png(args.output, size, size, pixels)

    total = sum(e[1] for e in edges)
    print("congestion map: %d gcell edges over the adjusted capacity, %d tracks in all%s"
          % (len(edges), total, (" (" + args.title + ")") if args.title else ""))
    regions = {}
    for direction, overflow, box in edges:
        key = (int(box[0] // 200) * 200, int(box[1] // 200) * 200, direction[0])
        regions[key] = regions.get(key, 0) + overflow
    for (x, y, d), overflow in sorted(regions.items(), key=lambda kv: -kv[1])[:8]:
        print("  %s overflow %4d tracks in x %4d-%4d, y %4d-%4d um" % (d, overflow, x, x + 200, y, y + 200))
    return 0


if __name__ == "__main__":
    sys.exit(main())
