#!/usr/bin/env python3
# ============================================================================
# eco_net_map.py  Map of an ECO's rerouted nets as SVG
# ============================================================================

import argparse
import re
import sys

COLOURS = {'Metal1': '#3050d0', 'Metal2': '#d04040', 'Metal3': '#30a030', 'Metal4': '#d08000',
           'Metal5': '#a040c0', 'TopMetal1': '#808080', 'TopMetal2': '#404040'}


def main():
    parser = argparse.ArgumentParser(description='Draws the wiring of the listed nets of a DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF views of the macros')
    parser.add_argument('--cells', default='spare_g', help='prefix of the cells to mark')
    parser.add_argument('--margin', type=float, default=40.0, help='um round the nets')
    parser.add_argument('--size', type=int, default=900, help='picture height in pixels')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    text = open(arguments.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    entries = {match.group(1): match.group(0)
               for match in re.finditer(r'^    - (\S+)[^;]*?;\n', section + '\n', re.M | re.S)}

    segments = []
    for name in names:
        if name not in entries:
            sys.exit('no net %s in %s' % (name, arguments.def_file))
        wiring = re.sub(r'RECT\s*\([^)]*\)', ' ', entries[name])
        for route in re.finditer(r'(?:ROUTED|NEW)\s+(\w+)\s+(.*?)(?=\bNEW\b|;|\+|$)', wiring, re.S):
            layer = route.group(1)
            points = []
            x = y = None
            for px, py in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)', route.group(2)):
                x = x if px == '*' else int(px)
                y = y if py == '*' else int(py)
                points.append((x / units, y / units))
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
    if not segments:
        sys.exit('the listed nets have no wiring')

    cells = []
    macros = []
    component = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', component):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if name.startswith(arguments.cells):
            cells.append((name, x, y))
        elif master.startswith('RM_IHPSG13'):
            macros.append((master, x, y))
    sizes = {}
    for path in arguments.lef:
        for match in re.finditer(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    xs = [point[0] for segment in segments for point in segment[1:]]
    ys = [point[1] for segment in segments for point in segment[1:]]
    x0, x1 = min(xs) - arguments.margin, max(xs) + arguments.margin
    y0, y1 = min(ys) - arguments.margin, max(ys) + arguments.margin
    scale = arguments.size / (y1 - y0)
    width = int((x1 - x0) * scale)

    def px(value):
        return (value - x0) * scale

    def py(value):
        return (y1 - value) * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, arguments.size),
           '<rect width="100%" height="100%" fill="white" stroke="black"/>']
    for master, x, y in macros:
        w, h = sizes.get(master, (0, 0))
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#d8ecc8" stroke="#507a35"/>'
                   % (px(x), py(y + h), w * scale, h * scale))
    for layer, (ax, ay), (bx, by) in segments:
        out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="%s" stroke-width="1.5"/>'
                   % (px(ax), py(ay), px(bx), py(by), COLOURS.get(layer, 'black')))
    for name, x, y in cells:
        if x0 <= x <= x1 and y0 <= y <= y1:
            out.append('<rect x="%.1f" y="%.1f" width="3" height="3" fill="#f08000"/>' % (px(x) - 1.5, py(y) - 1.5))
    for index, (layer, colour) in enumerate(COLOURS.items()):
        out.append('<text x="8" y="%d" font-size="12" fill="%s">%s</text>' % (16 + 14 * index, colour, layer))
    out.append('</svg>')
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('net map: %d nets, %d segments, window %.0f x %.0f um, written to %s'
          % (len(names), len(segments), x1 - x0, y1 - y0, arguments.output))


if __name__ == '__main__':
    main()
