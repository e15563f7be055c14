#!/usr/bin/env python3
# ============================================================================
# eco_spares.py  Metal-only patch from spare cells
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_patch import Netlist, Prover, Simulator, compile_function, is_logic, read_liberty, smt_function

SPARE_MASTERS = {
    'nand2': 'sg13g2_nand2_1', 'nor2': 'sg13g2_nor2_1', 'and2': 'sg13g2_and2_1', 'or2': 'sg13g2_or2_1',
    'xor2': 'sg13g2_xor2_1', 'inv': 'sg13g2_inv_1', 'buf': 'sg13g2_buf_1', 'mux2': 'sg13g2_mux2_1',
}


# ---------------------------------------------------------------- plan
def read_plan(path):
    """Gates, registers, sinks and tie moves of the change, in spare kinds."""
    plan = {'gates': [], 'registers': [], 'sinks': [], 'ties': [], 'unknowns': {}}
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] == 'gate':
            kind, output = words[1], words[2]
            if kind not in SPARE_MASTERS:
                sys.exit('line %d: no spare cell of kind %s' % (number, kind))
            operands = dict(word.split('=', 1) for word in words[3:])
            plan['gates'].append({'kind': kind, 'output': output, 'operands': operands})
        elif words[0] == 'register':
            plan['registers'].append({'name': words[1], 'input': words[2]})
        elif words[0] == 'sink':
            plan['sinks'].append({'pin': words[1], 'input': words[2]})
        elif words[0] == 'tie':
            plan['ties'].append({'bit': words[1], 'level': words[2]})
        elif words[0] == 'unknown':
            plan['unknowns'][words[1]] = ' '.join(words[2:])
        else:
            sys.exit('line %d: unread: %s' % (number, line.strip()))
    return plan


# ---------------------------------------------------------------- placement
def read_places(path):
    """Cell places (um) from the COMPONENTS section of a DEF."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    places = {}
    masters = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        name = match.group(1).replace('\\', '')
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        masters[name] = match.group(2)
    return places, masters


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description='Maps a change onto spare cells of a routed netlist.')
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--exhaustive', action='append', default=[])
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--clock-cells', required=True, help='pattern of the register cells whose clock tree the new register joins')
    parser.add_argument('--width', type=int, default=1 << 18)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--proof', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--record', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    plan = read_plan(arguments.plan)
    places, masters = read_places(arguments.def_file)
    print('base netlist: %d instances, new netlist: %d instances' % (len(base.instances), len(new.instances)))

    # The revision bits move between their tie cells before anything is
    # compared, so that the simulation sees the new constants.
    tie_moves = []
    for tie in plan['ties']:
        high, low = tie['bit'] + '.u_high', tie['bit'] + '.u_low'
        source, target = (high, low) if tie['level'] == '0' else (low, high)
        source_pin = 'L_HI' if source == high else 'L_LO'
        target_pin = 'L_LO' if target == low else 'L_HI'
        nets = [bits[0] for pin, bits in base.instances[source][1].items() if pin == source_pin]
        if not nets or nets[0] not in base.loads:
            sys.exit('revision bit %s has no net on %s' % (tie['bit'], source))
        net = nets[0]
        base.driver[net] = ('cell', target, target_pin)
        tie_moves.append((net, source, source_pin, target, target_pin))
        print('tie: %s moves from %s to %s' % (net, source, target))

    keys = set()
    for netlist in (base, new):
        for net, (kind, name, pin) in netlist.driver.items():
            keys.add('port:' + name if kind == 'port' else '%s/%s' % (name, pin))
    exhaustive = []
    for pattern in arguments.exhaustive:
        compiled = re.compile(pattern)
        order = sorted(key for key in keys if compiled.search(key))
        if not order or 1 << len(order) > arguments.width:
            sys.exit('exhaustive leaves %s: %d' % (pattern, len(order)))
        exhaustive.append((compiled, order))
    base_sim = Simulator(base, library, arguments.width, [], exhaustive, arguments.seed)
    new_sim = Simulator(new, library, arguments.width, [], exhaustive, arguments.seed)
    mask = base_sim.mask

    def sinks(netlist):
        result = {}
        for name, (master, connections) in netlist.instances.items():
            if is_logic(library, master):
                continue
            for pin, bits in connections.items():
                if library[master]['pins'].get(pin) == 'input' and len(bits) == 1 and not bits[0].startswith("1'b"):
                    result['%s/%s' % (name, pin)] = bits[0]
        return result

    base_sinks = sinks(base)
    new_sinks = sinks(new)

    # registers of the plan: the new netlist's cell, its output net and key
    registers = {}
    for register in plan['registers']:
        cells = [name for name, (master, connections) in new.instances.items()
                 if name.split('$')[0] == register['name'] and library[master]['sequential']]
        if len(cells) != 1:
            sys.exit('register %s: %d cells in the new netlist' % (register['name'], len(cells)))
        cell = cells[0]
        q_net = new.instances[cell][1]['Q'][0]
        registers[register['name']] = {'cell': cell, 'q': q_net, 'input': register['input'],
                                       'master': new.instances[cell][0]}
    new_register_cells = {registers[name]['cell'] for name in registers}

    # sinks whose function changed, once the ties have moved
    changed = []
    for pin, net in sorted(new_sinks.items()):
        if pin.split('/')[0] in new_register_cells:
            continue
        if pin not in base_sinks:
            sys.exit('the new netlist has a sink that the database lacks: ' + pin)
        if new_sim.value(net) != base_sim.value(base_sinks[pin]):
            changed.append(pin)
    print('changed sinks: %d' % len(changed))
    for pin in changed:
        print('  ' + pin)
    planned = {sink['pin'] for sink in plan['sinks']}
    unplanned = [pin for pin in changed if pin.split('$')[0] + '/' + pin.split('/')[-1] not in planned
                 and pin not in planned]
    if unplanned:
        sys.exit('changed sinks that the plan does not patch: ' + ', '.join(unplanned))

    def sink_key(pin):
        """A plan's sink as the netlists name it (registers carry a suffix)."""
        cell, pin_name = pin.rsplit('/', 1)
        for name in base_sinks:
            if name.rsplit('/', 1)[1] == pin_name and name.rsplit('/', 1)[0].split('$')[0] == cell:
                return name
        sys.exit('no sink ' + pin)

    # ------------------------------------------------ template values
    gates = {gate['output']: gate for gate in plan['gates']}
    solved = {}
    functions = {kind: library[master]['functions'] for kind, master in SPARE_MASTERS.items()}
    outputs = {kind: [pin for pin, direction in library[master]['pins'].items() if direction == 'output'][0]
               for kind, master in SPARE_MASTERS.items()}
    compiled = {kind: compile_function(functions[kind][outputs[kind]]) for kind in SPARE_MASTERS}

    def operand_value(operand, trial):
        if operand.startswith('?'):
            name = operand[1:]
            if name in trial:
                return trial[name]
            if name in solved:
                return base_sim.value(solved[name])
            return None
        if operand.startswith('@'):
            return base_sim.value(base_sinks[sink_key(operand[1:])])
        if operand.startswith('%'):
            return new_sim.value(registers[operand[1:]]['q'])
        return gate_value(operand, trial)

    def gate_value(output, trial):
        gate = gates[output]
        values = {}
        for pin, operand in gate['operands'].items():
            value = operand_value(operand, trial)
            if value is None:
                return None
            values[pin] = value
        return compiled[gate['kind']](values) & mask

    def unknowns_of(output, found=None):
        found = set() if found is None else found
        for operand in gates[output]['operands'].values():
            if operand.startswith('?') and operand[1:] not in solved:
                found.add(operand[1:])
            elif not operand[0] in '?@%':
                unknowns_of(operand, found)
        return found

    targets = []
    for sink in plan['sinks']:
        key = sink_key(sink['pin'])
        targets.append((key, sink['input'], new_sim.value(new_sinks[key]), new_sinks[key]))
    for name, register in registers.items():
        d_net = new.instances[register['cell']][1]['D'][0]
        targets.append((register['cell'] + '/D', register['input'], new_sim.value(d_net), d_net))

    # base nets by signature, for the unknowns
    by_value = defaultdict(list)
    for net in sorted(base.driver):
        kind, name, pin = base.driver[net]
        if kind == 'cell' and base.instances[name][0].startswith('sg13g2_tie'):
            continue
        value = base_sim.value(net)
        if value not in (0, mask):
            by_value[value].append(net)
    values = list(by_value)

    # An unknown tied to a net of the new netlist takes every database net
    # with the same values; buffered copies of a register's output fit too.
    candidates = {}
    for name, text in plan['unknowns'].items():
        words = text.split()
        if words and words[0] == 'net':
            if words[1] not in new.driver:
                sys.exit('unknown %s: no net %s in the new netlist' % (name, words[1]))
            found = by_value.get(new_sim.value(words[1]), [])
            if not found:
                sys.exit('unknown %s: no database net carries %s' % (name, words[1]))
            candidates[name] = found
            solved[name] = found[0]
            print('unknown %s: %d nets carry %s' % (name, len(found), words[1]))

    # An unknown given as a value is an expression over register outputs,
    # {name} standing for the register's output.
    def register_net(name):
        cells = [cell for cell, (master, connections) in base.instances.items()
                 if cell.split('$')[0] == name and library[master]['sequential'] and 'Q' in connections]
        if len(cells) != 1:
            sys.exit('register %s: %d cells in the database' % (name, len(cells)))
        return base.instances[cells[0]][1]['Q'][0]

    class Term:
        def __init__(self, text):
            self.text = text

        def __and__(self, other):
            return Term('(and %s %s)' % (self.text, other.text))

        def __or__(self, other):
            return Term('(or %s %s)' % (self.text, other.text))

        def __xor__(self, other):
            return Term('(xor %s %s)' % (self.text, other.text))

        def __invert__(self):
            return Term('(not %s)' % self.text)

    def expression(text, leaf):
        names = {}

        def name_of(match):
            names['r%d' % len(names)] = match.group(1)
            return 'r%d' % (len(names) - 1)

        source = re.sub(r'\{([^}]+)\}', name_of, text)
        return eval(source, {}, {key: leaf(name) for key, name in names.items()})

    for name, text in plan['unknowns'].items():
        words = text.split(None, 1)
        if words and words[0] == 'value':
            target = expression(words[1], lambda register: base_sim.value(register_net(register))) & mask
            found = by_value.get(target, [])
            if not found:
                sys.exit('unknown %s: no database net carries %s' % (name, words[1]))
            candidates[name] = found
            solved[name] = found[0]
            print('unknown %s: %d nets carry the value' % (name, len(found)))

    # Each unknown is solved where it is the last one of a sink's template:
    # the template is T(0) where the unknown is 0 and T(1) where it is 1, so
    # on the patterns where the two differ it must equal target ^ T(0).
    solve_order = [name for name in candidates]
    solved_from = {}
    for name in candidates:
        text = plan['unknowns'][name].split(None, 1)
        solved_from[name] = (None, None, text)
    progress = True
    while progress:
        progress = False
        for key, output, target, new_net in targets:
            open_unknowns = unknowns_of(output)
            if len(open_unknowns) != 1:
                continue
            name = open_unknowns.pop()
            low = gate_value(output, {name: 0})
            high = gate_value(output, {name: mask})
            care = low ^ high
            if (target ^ low) & ~care & mask:
                sys.exit('%s: the plan cannot give the new function of %s, whatever %s is' % (output, key, name))
            wanted = (target ^ low) & care
            found = [net for value in values if value & care == wanted for net in by_value[value]]
            if not found:
                sys.exit('unknown %s of %s: no net of the database fits' % (name, key))
            candidates[name] = found
            solved[name] = found[0]
            solve_order.append(name)
            solved_from[name] = (key, output, new_net)
            progress = True
            print('unknown %s: %d nets fit (%s)' % (name, len(found), plan['unknowns'].get(name, '')))
    missing = [name for name in plan['unknowns'] if name not in solved]
    if missing:
        sys.exit('unknowns left unsolved: ' + ', '.join(missing))

    def template_term(prover, output, cache, prefix):
        """SMT term of a plan net, gates defined under the prefix."""
        if output is None:
            return None
        if output in cache:
            return cache[output]
        gate = gates[output]
        operands = {}
        for pin, operand in gate['operands'].items():
            if operand.startswith('?'):
                operands[pin] = prover.term(base_sim, 'b', solved[operand[1:]])
            elif operand.startswith('@'):
                operands[pin] = prover.term(base_sim, 'b', base_sinks[sink_key(operand[1:])])
            elif operand.startswith('%'):
                operands[pin] = prover.term(new_sim, 'n', registers[operand[1:]]['q'])
            else:
                operands[pin] = template_term(prover, operand, cache, prefix)
        symbol = '%s%s' % (prefix, re.sub(r'\W', '_', output))
        prover.lines.append('(define-fun %s () Bool %s)' % (
            symbol, smt_function(functions[gate['kind']][outputs[gate['kind']]], operands)))
        cache[output] = symbol
        return symbol

    # ------------------------------------------------ spare assignment
    free = defaultdict(list)
    for name, master in masters.items():
        match = re.fullmatch(r'spare_g\d+_(%s|flop)\d*' % '|'.join(SPARE_MASTERS), name)
        if match:
            free[match.group(1)].append(name)
    for kind in free:
        free[kind].sort()

    def net_points(net):
        points = []
        kind, name, pin = base.driver.get(net, ('port', None, None))
        if kind == 'cell' and name in places:
            points.append(places[name])
        for load in base.loads.get(net, []):
            if load[0] != 'port' and load[0] in places:
                points.append(places[load[0]])
        return points

    def loads_after(net):
        return len(base.loads.get(net, []))

    # Among the nets that fit an unknown, the one nearest the sinks that it
    # serves with room for one more load is taken.
    sink_points = [places[key.rsplit('/', 1)[0]] for key, _, _, _ in targets if key.rsplit('/', 1)[0] in places]
    site = centre(sink_points) if sink_points else (0.0, 0.0)
    # Random values leave rare terms untested, so the fitting nets are
    # proved in that order, each in the sink that it was solved from, and
    # the first that the solver proves is taken.
    for name in solve_order:
        found = candidates[name]
        room = [net for net in found if loads_after(net) < arguments.max_fanout]
        if not room:
            sys.exit('unknown %s: every fitting net is at the fanout limit' % name)
        room.sort(key=lambda net: (min(distance(point, site) for point in net_points(net)) if net_points(net) else 1e9, net))
        room = room[:40]
        key, output, new_net = solved_from[name]
        trial_prover = Prover(library, arguments.solver)
        for net in room:
            solved[name] = net
            if output is None and new_net[0] == 'net':
                trial_prover.add(trial_prover.term(base_sim, 'b', net), trial_prover.term(new_sim, 'n', new_net[1]))
            elif output is None:
                right = expression(new_net[1], lambda register: Term(trial_prover.term(base_sim, 'b', register_net(register))))
                trial_prover.add(trial_prover.term(base_sim, 'b', net), right.text)
            else:
                left = template_term(trial_prover, output, {}, 't%d_' % len(trial_prover.checks))
                trial_prover.add(left, trial_prover.term(new_sim, 'n', new_net))
        answers = trial_prover.run(arguments.proof + '.' + name)
        proved = [net for net, answer in zip(room, answers) if answer]
        if not proved:
            sys.exit('unknown %s: none of the %d nearest fitting nets is proved' % (name, len(room)))
        solved[name] = proved[0]
        print('unknown %s: net %s, %d loads, %d of %d nearest fitting nets proved' % (
            name, proved[0], loads_after(proved[0]), len(proved), len(room)))

    # register cells: a spare flop each, nearest the sinks
    assignment = {}
    used = set()
    for name, register in registers.items():
        flops = [flop for flop in free['flop'] if flop not in used]
        flops.sort(key=lambda flop: (distance(places[flop], site), flop))
        assignment['%' + name] = flops[0]
        used.add(flops[0])

    # gates: each takes the nearest free spare of its kind to the pins that
    # it joins, outputs first, so that a chain stays together
    order = []

    def visit(output):
        if output in order:
            return
        for operand in gates[output]['operands'].values():
            if operand[0] not in '?@%':
                visit(operand)
        order.append(output)

    for _, output, _, _ in targets:
        visit(output)

    def gate_points(output):
        gate = gates[output]
        points = []
        for operand in gate['operands'].values():
            if operand.startswith('?'):
                points += net_points(solved[operand[1:]])[:1]
            elif operand.startswith('@'):
                key = sink_key(operand[1:])
                points += net_points(base_sinks[key])[:1]
            elif operand.startswith('%'):
                points.append(places[assignment[operand]])
            elif operand in assignment:
                points.append(places[assignment[operand]])
        for key, target_output, _, _ in targets:
            if target_output == output:
                cell = key.rsplit('/', 1)[0]
                points.append(places[assignment['%' + cell.split('$')[0]]] if cell in new_register_cells
                              else places[cell])
        for other in gates.values():
            if output in other['operands'].values() and other['output'] in assignment:
                points.append(places[assignment[other['output']]])
        return points

    for output in reversed(order):
        points = gate_points(output)
        point = centre(points)
        kind = gates[output]['kind']
        spares = [cell for cell in free[kind] if cell not in used]
        if not spares:
            sys.exit('no free spare %s for %s' % (kind, output))
        spares.sort(key=lambda cell: (distance(places[cell], point), cell))
        assignment[output] = spares[0]
        used.add(spares[0])

    # a second pass with every neighbour placed
    for output in reversed(order):
        used.discard(assignment[output])
        point = centre(gate_points(output))
        kind = gates[output]['kind']
        spares = [cell for cell in free[kind] if cell not in used]
        spares.sort(key=lambda cell: (distance(places[cell], point), cell))
        assignment[output] = spares[0]
        used.add(spares[0])

    # ------------------------------------------------ proof
    # Every patched sink is proved equal to the new netlist's, with the new
    # register's output as a shared leaf.
    prover = Prover(library, arguments.solver)
    new_register_terms = {name: prover.term(new_sim, 'n', register['q']) for name, register in registers.items()}
    terms = {}

    def operand_term(operand):
        if operand.startswith('?'):
            return prover.term(base_sim, 'b', solved[operand[1:]])
        if operand.startswith('@'):
            return prover.term(base_sim, 'b', base_sinks[sink_key(operand[1:])])
        if operand.startswith('%'):
            return new_register_terms[operand[1:]]
        return gate_term(operand)

    def gate_term(output):
        if output not in terms:
            gate = gates[output]
            operands = {pin: operand_term(operand) for pin, operand in gate['operands'].items()}
            symbol = 'g_%s' % re.sub(r'\W', '_', output)
            prover.lines.append('(define-fun %s () Bool %s)' % (
                symbol, smt_function(functions[gate['kind']][outputs[gate['kind']]], operands)))
            terms[output] = symbol
        return terms[output]

    for key, output, target, new_net in targets:
        if gate_value(output, {}) != target:
            sys.exit('%s: the patched sink differs from the new netlist in simulation' % key)
        prover.add(gate_term(output), prover.term(new_sim, 'n', new_net))
    tie_checks = []
    for pin in changed:
        if any(pin == key for key, _, _, _ in targets):
            continue
        prover.add(prover.term(base_sim, 'b', base_sinks[pin]), prover.term(new_sim, 'n', new_sinks[pin]))
        tie_checks.append(pin)
    answers = prover.run(arguments.proof)
    names = [key for key, _, _, _ in targets] + tie_checks
    for name, answer in zip(names, answers):
        print('proof %s: %s' % (name, 'equal' if answer else 'REFUTED'))
    if not all(answers):
        sys.exit('a patched sink was refuted')

    # ------------------------------------------------ clock and reset
    # The new register joins the leaf net of the named cells' tree nearest
    # its spare flop with room under the fanout limit, and the reset net of
    # those cells likewise.
    clock_pattern = re.compile(arguments.clock_cells)
    joins = {}
    for name, register in registers.items():
        flop = assignment['%' + name]
        for pin in ('CLK', 'RESET_B'):
            nets = set()
            for cell, (master, connections) in base.instances.items():
                if clock_pattern.search(cell) and library[master]['sequential'] and pin in connections:
                    nets.add(connections[pin][0])
            nets = [net for net in nets if loads_after(net) < arguments.max_fanout]
            if not nets:
                sys.exit('no %s net with room for %s' % (pin, name))
            nets.sort(key=lambda net: (distance(centre(net_points(net)), places[flop]), net))
            joins[(name, pin)] = nets[0]
            print('register %s: %s joins %s (%d loads, %.1f um from its centre)' % (
                name, pin, nets[0], loads_after(nets[0]), distance(centre(net_points(nets[0])), places[flop])))

    # ------------------------------------------------ patch
    lines = ['# generated by scripts/eco_spares.py from the plan ' + arguments.plan.rsplit('/', 1)[-1]]
    net_names = {output: arguments.prefix + output for output in gates}
    for name in registers:
        net_names['%' + name] = arguments.prefix + name.rsplit('.', 1)[-1]

    def operand_net(operand):
        if operand.startswith('?'):
            return solved[operand[1:]]
        if operand.startswith('@'):
            return base_sinks[sink_key(operand[1:])]
        return net_names[operand]

    for output in net_names.values():
        lines.append('net %s' % output)
    for name, register in registers.items():
        flop = assignment['%' + name]
        lines.append('reconnect %s Q %s' % (flop, net_names['%' + name]))
        lines.append('reconnect %s D %s' % (flop, net_names[register['input']]))
        lines.append('reconnect %s CLK %s' % (flop, joins[(name, 'CLK')]))
        lines.append('reconnect %s RESET_B %s' % (flop, joins[(name, 'RESET_B')]))
    for output in order:
        gate = gates[output]
        cell = assignment[output]
        lines.append('reconnect %s %s %s' % (cell, outputs[gate['kind']], net_names[output]))
        for pin, operand in sorted(gate['operands'].items()):
            lines.append('reconnect %s %s %s' % (cell, pin, operand_net(operand)))
    for sink in plan['sinks']:
        key = sink_key(sink['pin'])
        cell, pin = key.rsplit('/', 1)
        lines.append('reconnect %s %s %s' % (cell, pin, net_names[sink['input']]))
    for net, source, source_pin, target, target_pin in tie_moves:
        lines.append('disconnect %s %s' % (source, source_pin))
        lines.append('reconnect %s %s %s' % (target, target_pin, net))
    with open(arguments.patch, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # ------------------------------------------------ record
    with open(arguments.record, 'w') as handle:
        handle.write('function\tspare\tgroup\tx_um\ty_um\tdistance_um\n')
        for name in registers:
            flop = assignment['%' + name]
            points = [places[key.rsplit('/', 1)[0]] for key, output, _, _ in targets
                      if key.rsplit('/', 1)[0] in places and
                      any(operand == '%' + name for operand in gates[output]['operands'].values())]
            points += net_points(joins[(name, 'CLK')])[:1]
            far = max(distance(places[flop], point) for point in points)
            handle.write('%s register\t%s\t%s\t%.1f\t%.1f\t%.1f\n' % (
                name.rsplit('.', 1)[-1], flop, flop.split('_')[1], places[flop][0], places[flop][1], far))
        for output in order:
            cell = assignment[output]
            point = centre(gate_points(output))
            handle.write('%s (%s)\t%s\t%s\t%.1f\t%.1f\t%.1f\n' % (
                output, gates[output]['kind'], cell, cell.split('_')[1], places[cell][0], places[cell][1],
                distance(places[cell], point)))
        for net, source, source_pin, target, target_pin in tie_moves:
            handle.write('%s to %s\t%s\t-\t%.1f\t%.1f\t0.0\n' % (
                net, 'low' if target.endswith('u_low') else 'high', target, places[target][0], places[target][1]))
    print('spares used: %d, ties moved: %d' % (len(assignment), len(tie_moves)))


if __name__ == '__main__':
    main()
