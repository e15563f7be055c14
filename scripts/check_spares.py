#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare-cell groups of a DEF against datasheet 11.4
# ============================================================================
"""Checks the spare-cell groups (spare_gNN_KIND) of a placed or routed DEF:
30 groups (or --groups) of the datasheet's cells, every spare input on a net driven by a
tie-low cell of its own group (at most eight inputs to a tie cell), so no
spare flop's clock on a clock net, and every register of the core within
the radius of a group's centroid. Exit 0 on pass, 1 on any failure."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2')
GROUPS = 30
KINDS = Counter({'sg13g2_nand2_1': 1, 'sg13g2_nor2_1': 1, 'sg13g2_and2_1': 1, 'sg13g2_or2_1': 1,
                 'sg13g2_xor2_1': 1, 'sg13g2_inv_1': 1, 'sg13g2_buf_1': 1, 'sg13g2_mux2_1': 1,
                 'sg13g2_dfrbpq_1': 2, 'sg13g2_tiehi': 1})
INPUTS = {'sg13g2_nand2_1': 'A B', 'sg13g2_nor2_1': 'A B', 'sg13g2_and2_1': 'A B',
          'sg13g2_or2_1': 'A B', 'sg13g2_xor2_1': 'A B', 'sg13g2_inv_1': 'A', 'sg13g2_buf_1': 'A',
          'sg13g2_mux2_1': 'A0 A1 S', 'sg13g2_dfrbpq_1': 'D CLK RESET_B'}
TIE_FANOUT = 8
SEQUENTIAL = re.compile(r'sg13g2_(s?dfrbp|sdfbbp|dl[lh]|s?lgcp)\w*$')


def statements(path, section):
    """Yields the ';'-ended statements of a DEF section, headers cut at the first '+'."""
    inside, parts = False, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == section
                continue
            if words[:2] == ['END', section]:
                return
            parts.append(line)
            if line.rstrip().endswith(';'):
                yield ' '.join(parts)
                parts = []


def sequential_masters(liberty):
    """Cells with an ff, latch or clock-gate group in a Liberty file."""
    masters, cell = set(), None
    with open(liberty) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\s*[(:]', line):
                masters.add(cell)
    return masters


def sizes(lef):
    found, macro = {}, None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file', help='placed or routed DEF of the chip')
    parser.add_argument('--radius', type=float, default=200.0, help='um from a register to a group (200)')
    parser.add_argument('--groups', type=int, default=GROUPS,
                        help='number of groups that the floorplan plans (%d in the releases)' % GROUPS)
    parser.add_argument('--liberty', help='Liberty file whose ff, latch and clock-gate cells are registers')
    parser.add_argument('--lef', default=os.path.join(KIT, 'lef/sg13g2_stdcell.lef'),
                        help='cell LEF for cell centres (cell origins without it)')
    args = parser.parse_args()
    sequential = sequential_masters(args.liberty) if args.liberty else None
    size = sizes(args.lef) if os.path.exists(args.lef) else {}
    units = 1000.0
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
                break

    masters, places, groups, registers = {}, {}, defaultdict(list), []
    for text in statements(args.def_file, 'COMPONENTS'):
        words = text.split()
        name, master = words[1], words[2]
        masters[name] = master
        found = re.search(r'\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)', text)
        if not found:
            continue
        width, height = size.get(master, (0.0, 0.0))
        places[name] = (float(found.group(1)) / units + width / 2, float(found.group(2)) / units + height / 2)
        group = re.match(r'spare_g(\d+)_', name)
        if group:
            groups[group.group(1)].append(name)
        elif sequential is not None and master in sequential or sequential is None and SEQUENTIAL.match(master):
            registers.append(name)

    nets, pin_net = {}, {}
    for text in statements(args.def_file, 'NETS'):
        head = re.split(r'\s\+\s', text)[0].rstrip(' ;\n')
        words = head.split()
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        if not any(cell.startswith('spare_g') for cell, _ in pins):
            continue
        nets[words[1]] = pins
        for pin in pins:
            pin_net[pin] = words[1]

    failures, clocks_tied = [], 0
    if len(groups) != args.groups:
        failures.append('%d spare groups, not %d' % (len(groups), args.groups))
    for number, cells in sorted(groups.items()):
        kinds = Counter(masters[cell] for cell in cells)
        ties = kinds.pop('sg13g2_tielo', 0)
        if kinds != KINDS or ties < 1:
            failures.append('spare_g%s: cells %s, %d tie-low' % (number, dict(sorted(kinds.items())), ties))
        for cell in cells:
            for pin in INPUTS.get(masters[cell], '').split():
                net = pin_net.get((cell, pin))
                drivers = [c for c, p in nets.get(net, []) if p == 'L_LO' and masters.get(c) == 'sg13g2_tielo']
                if not (len(drivers) == 1 and drivers[0].startswith('spare_g%s_' % number)):
                    failures.append('%s/%s is on net %s, not on a tie-low net of spare_g%s'
                                    % (cell, pin, net, number))
                    continue
                clocks_tied += pin == 'CLK'
                if len(nets[net]) - 1 > TIE_FANOUT:
                    failures.append('net %s: %d inputs on one tie cell' % (net, len(nets[net]) - 1))

    unplaced = [cell for cells in groups.values() for cell in cells if cell not in places]
    if unplaced:
        failures.append('%d spare cells not placed, %s first' % (len(unplaced), unplaced[0]))
    if not registers:
        failures.append('no registers of the core found')
    centroids = {number: (sum(places[c][0] for c in cells if c in places) / len(cells),
                          sum(places[c][1] for c in cells if c in places) / len(cells))
                 for number, cells in groups.items() if all(c in places for c in cells)}
    farthest, far_name, far_group = 0.0, '-', '-'
    for name in (register for register in registers if register in places):
        x, y = places[name]
        distance, number = min((math.hypot(x - gx, y - gy), n) for n, (gx, gy) in centroids.items()) \
            if centroids else (math.inf, '-')
        if distance > farthest:
            farthest, far_name, far_group = distance, name, number
    if farthest > args.radius:
        failures.append('register %s is %.1f um from the nearest group (spare_g%s), over %.0f um'
                        % (far_name, farthest, far_group, args.radius))

    failures = list(dict.fromkeys(failures))
    for failure in failures:
        print('FAIL ' + failure)
    print('check_spares: %s: %d groups, %d spare cells, %d spare flop clocks tied low, %d registers, '
          'farthest %.1f um from a group (%s, spare_g%s)'
          % ('FAIL, %d faults' % len(failures) if failures else 'pass', len(groups),
             sum(len(cells) for cells in groups.values()), clocks_tied, len(registers), farthest, far_name, far_group))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
