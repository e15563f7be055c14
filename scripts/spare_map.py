#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Map of the spare-cell groups as SVG
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description='Draws the rows, macros and spare-cell groups of a DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--output', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEF views of the macros')
    parser.add_argument('--size', type=int, default=800, help='picture width in pixels')
    parser.add_argument('--used', help='table of an ECO\'s spare cells, the cell in its second column')
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        for line in open(arguments.used).readlines()[1:]:
            used.add(line.split('\t')[1])

    units = None
    die = None
    rows = []
    macros = []
    groups = defaultdict(list)
    used_places = []
    revision = []
    registers = []
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('ROW '):
                words = line.split()
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith('    - ') and ('PLACED' in line or 'FIXED' in line):
                words = line.split()
                name, master = words[1], words[2]
                place = re.search(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                x, y = float(place.group(1)), float(place.group(2))
                if master.startswith('RM_IHPSG13'):
                    macros.append((name, master, x, y))
                elif name.startswith('spare_g'):
                    groups[name.split('_')[1]].append((x, y))
                    if name in used:
                        used_places.append((name.split('_')[1], x, y))
                elif 'u_revision' in name:
                    revision.append((x, y))
                elif re.match(r'sg13g2_s?df', master):
                    registers.append((x, y))
    if units is None or die is None or not groups:
        sys.exit('%s: no units, die area or spare cells' % arguments.def_file)

    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for match in re.finditer(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = {master for name, master, x, y in macros if master not in sizes}
    if missing:
        sys.exit('no LEF size for ' + ' '.join(sorted(missing)))

    width = die[2] - die[0]
    scale = arguments.size / (width / units)

    def px(value):
        return value / units * scale

    def py(value):
        return (die[3] - value) / units * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" >'
           % (arguments.size, arguments.size),
           '<rect width="100%" height="100%" fill="white" stroke="black"/>']
    for x, y, count, step in rows:
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.2f" fill="#e8e8e8"/>'
                   % (px(x), py(y + 3.78 * units), px(count * step), 3.78 * scale))
    for name, master, x, y in macros:
        w, h = sizes[master]
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#b5d99c" stroke="#507a35"/>'
                   % (px(x), py(y + h * units), w * scale, h * scale))
    for x, y in registers:
        out.append('<circle cx="%.1f" cy="%.1f" r="0.6" fill="#7a7a7a"/>' % (px(x), py(y)))
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        out.append('<rect x="%.1f" y="%.1f" width="8" height="8" fill="#d04040"/>' % (px(x) - 4, py(y) - 4))
    for group in sorted({group for group, x, y in used_places}):
        places = groups[group]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        out.append('<circle cx="%.1f" cy="%.1f" r="11" fill="none" stroke="#f08000" stroke-width="3"/>' % (px(x), py(y)))
        out.append('<text x="%.1f" y="%.1f" font-size="14" fill="#f08000">%s</text>' % (px(x) + 13, py(y) - 8, group))
    if revision:
        x = sum(place[0] for place in revision) / len(revision)
        y = sum(place[1] for place in revision) / len(revision)
        out.append('<rect x="%.1f" y="%.1f" width="8" height="8" fill="#3050d0"/>' % (px(x) - 4, py(y) - 4))
    out.append('</svg>')
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    if len(used_places) != len(used & {name for name in used if name.startswith('spare_g')}):
        sys.exit('spare cells of the table missing from the DEF')
    print('spare map: %d groups, %d registers, %d spare cells used, written to %s' % (
        len(groups), len(registers), len(used_places), arguments.output))


if __name__ == '__main__':
    main()
