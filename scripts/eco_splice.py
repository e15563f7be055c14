#!/usr/bin/env python3
# ============================================================================
# eco_splice.py  Routed nets into the patched DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(text):
    """Entries of the NETS section by net name, with the section's bounds."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[text.index('\n', start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r'^    - (\S+)[^;]*?;\n', body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, entries, order


def connections(entry):
    head = entry.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser(description='Splices the routed nets and trims the fill of a DEF.')
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--shapes', required=True, help='shapes of the routed nets: layer x0 y0 x1 y1')
    parser.add_argument('--space', type=float, required=True, help='fill to wire spacing, um')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)

    # the routed design's entries replace the patched ones, pins unchanged
    for name in names:
        key = name.replace('[', '\\[').replace(']', '\\]') if name not in entries else name
        if key not in entries or key not in routed_entries:
            sys.exit('net %s is missing from a DEF' % name)
        if connections(entries[key]) != connections(routed_entries[key]):
            sys.exit('net %s has other pins in the routed DEF' % name)
        if '+ ROUTED' not in routed_entries[key]:
            sys.exit('net %s has no routing in the routed DEF' % name)
        entries[key] = routed_entries[key]
    body = ''.join(entries[name] for name in order)
    head_end = patched.index('\n', start + 1) + 1
    text = patched[:head_end] + body + patched[end + 1:]

    # fill squares too near a new wire are dropped
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    space = round(arguments.space * units)
    cell = 20 * units
    grid = {}
    for line in open(arguments.shapes):
        layer, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = int(x0) - space, int(y0) - space, int(x1) + space, int(y1) + space
        for gx in range(x0 // cell, x1 // cell + 1):
            for gy in range(y0 // cell, y1 // cell + 1):
                grid.setdefault((layer, gx, gy), []).append((x0, y0, x1, y1))
    fill_start = text.index('\nFILLS ')
    fill_end = text.index('\nEND FILLS', fill_start)
    fill_head = text.index('\n', fill_start + 1) + 1
    kept = []
    dropped = 0
    for line in text[fill_head:fill_end + 1].splitlines(keepends=True):
        match = re.match(r'\s*- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if not match:
            sys.exit('unread fill line: ' + line.strip())
        layer = match.group(1)
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
        near = False
        for gx in range(x0 // cell, x1 // cell + 1):
            for gy in range(y0 // cell, y1 // cell + 1):
                for bx0, by0, bx1, by1 in grid.get((layer, gx, gy), []):
                    if x1 > bx0 and x0 < bx1 and y1 > by0 and y0 < by1:
                        near = True
        if near:
            dropped += 1
        else:
            kept.append(line)
    header = re.sub(r'FILLS \d+ ;', 'FILLS %d ;' % len(kept), text[fill_start + 1:fill_head])
    text = text[:fill_start + 1] + header + ''.join(kept) + text[fill_end + 1:]
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print('splice: %d nets routed again, %d fill squares dropped, %d kept' % (len(names), dropped, len(kept)))


if __name__ == '__main__':
    main()
