#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch from a resynthesized netlist
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

# ---------------------------------------------------------------- liberty
def read_liberty(paths):
    """Pin directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = {'pins': {}, 'functions': {}, 'sequential': False, 'bus': {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        bus = match.group(1)
                        pin = bus
                    match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    if match and bus is None:
                        pin = match.group(1)
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin is not None:
                        cell['pins'][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin is not None and bus is None:
                        cell['functions'][pin] = match.group(1)
                    match = re.match(r'bus_type\s*:\s*"?(\w+)"?', text)
                    if match and bus is not None:
                        cell['bus'][bus] = match.group(1)
                    if re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', text):
                        cell['sequential'] = True
                depth += line.count('{') - line.count('}')
                if bus is not None and depth <= cell_depth + 1:
                    bus = None
                if cell is not None and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    bus = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin values."""
    text = text.replace("'", '')
    tokens = re.findall(r'[A-Za-z_]\w*|[!*&+|^()]|\d', text)
    out = []
    for token in tokens:
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('^', '(', ')'):
            out.append(token)
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('-1')
        else:
            out.append('v[%r]' % token)
    return eval('lambda v: ' + ' '.join(out))


def smt_function(text, operands):
    """A Liberty function as an SMT-LIB term over the given operand terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(not %s)' % primary()
        if token == '(':
            term = disjunction()
            take()
        elif token == '0':
            term = 'false'
        elif token == '1':
            term = 'true'
        else:
            term = operands[token]
        while peek() == "'":
            take()
            term = '(not %s)' % term
        return term

    def exclusive():
        term = primary()
        while peek() == '^':
            take()
            term = '(xor %s %s)' % (term, primary())
        return term

    def conjunction():
        term = exclusive()
        while peek() in ('*', '&'):
            take()
            term = '(and %s %s)' % (term, exclusive())
        return term

    def disjunction():
        term = conjunction()
        while peek() in ('+', '|'):
            take()
            term = '(or %s %s)' % (term, conjunction())
        return term

    return disjunction()


class Prover:
    """Proves pairs of nets equal with an SMT solver, leaves shared by key."""

    def __init__(self, library, solver):
        self.library = library
        self.solver = solver
        self.lines = ['(set-logic QF_UF)']
        self.symbols = {}
        self.leaves = {}
        self.checks = []

    def term(self, simulator, prefix, net):
        if net == "1'b0":
            return 'false'
        if net == "1'b1":
            return 'true'
        key = (prefix, net)
        if key in self.symbols:
            return self.symbols[key]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in self.symbols or current.startswith("1'b"):
                continue
            kind, name, pin = simulator.netlist.driver[current]
            master = simulator.netlist.instances[name][0] if kind == 'cell' else None
            leaf = kind == 'port' or not is_logic(self.library, master) or \
                any(pattern.search(name) for pattern in simulator.free)
            if leaf:
                leaf_key = simulator.leaf_key(current)
                if leaf_key not in self.leaves:
                    self.leaves[leaf_key] = 'l%d' % len(self.leaves)
                    self.lines.append('(declare-const %s Bool)' % self.leaves[leaf_key])
                self.symbols[(prefix, current)] = self.leaves[leaf_key]
                continue
            connections = simulator.netlist.instances[name][1]
            inputs = {pin_name: bits[0] for pin_name, bits in connections.items()
                      if self.library[master]['pins'].get(pin_name) == 'input'}
            if not expanded:
                stack.append((current, True))
                stack.extend((bit, False) for bit in inputs.values()
                             if (prefix, bit) not in self.symbols and not bit.startswith("1'b"))
                continue
            operands = {pin_name: ('false' if bit == "1'b0" else 'true' if bit == "1'b1" else self.symbols[(prefix, bit)])
                        for pin_name, bit in inputs.items()}
            symbol = '%s%d' % (prefix, len(self.symbols))
            self.lines.append('(define-fun %s () Bool %s)' % (
                symbol, smt_function(self.library[master]['functions'][pin], operands)))
            self.symbols[(prefix, current)] = symbol
        return self.symbols[key]

    def add(self, left, right):
        self.checks.append((left, right))
        self.lines += ['(push 1)', '(assert (not (= %s %s)))' % (left, right), '(check-sat)', '(pop 1)']

    def run(self, path):
        with open(path, 'w') as handle:
            handle.write('\n'.join(self.lines) + '\n')
        result = subprocess.run([self.solver, path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.checks) or any(answer not in ('sat', 'unsat') for answer in answers):
            sys.exit('the solver gave %d answers for %d checks: %s %s' % (
                len(answers), len(self.checks), result.stdout[-200:], result.stderr[-200:]))
        return [answer == 'unsat' for answer in answers]


# ---------------------------------------------------------------- netlist
def read_identifier(text, position):
    if text[position] == '\\':
        end = position + 1
        while end < len(text) and not text[end].isspace():
            end += 1
        name = text[position + 1:end]
        while end < len(text) and text[end].isspace():
            end += 1
        if end < len(text) and text[end] == '[' and not name.endswith(']'):
            close = text.index(']', end)
            name += text[end:close + 1].replace(' ', '')
            end = close + 1
        return name, end
    match = re.compile(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+").match(text, position)
    if not match:
        raise ValueError('unreadable name at: ' + text[position:position + 60])
    return match.group(0).replace(' ', ''), match.end()


def read_expression(text, position):
    """A connection: a name, a constant or a concatenation, as a list of bits, most significant first."""
    while text[position].isspace():
        position += 1
    if text[position] == '{':
        bits = []
        position += 1
        while True:
            while text[position].isspace() or text[position] == ',':
                position += 1
            if text[position] == '}':
                return bits, position + 1
            part, position = read_expression(text, position)
            bits.extend(part)
    if text[position] == ')':
        return [], position
    name, position = read_identifier(text, position)
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", name)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == 'b' else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))], position
    return [name], position


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.instances = {}
        self.inputs = []
        self.outputs = []
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        position = 0
        while True:
            while position < len(body) and body[position].isspace():
                position += 1
            if position >= len(body):
                break
            end = position
            word, end = read_identifier(body, position)
            if word in ('wire', 'input', 'output', 'inout'):
                statement_end = body.index(';', end)
                declaration = body[end:statement_end]
                match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', declaration, re.S)
                names = [name.strip().lstrip('\\') for name in (match.group(3) if match else declaration).split(',')]
                if word in ('input', 'output'):
                    for name in names:
                        if match:
                            high, low = int(match.group(1)), int(match.group(2))
                            step = 1 if high >= low else -1
                            bits = ['%s[%d]' % (name, bit) for bit in range(low, high + step, step)]
                        else:
                            bits = [name]
                        (self.inputs if word == 'input' else self.outputs).extend(bits)
                position = statement_end + 1
                continue
            if word == 'assign':
                raise ValueError('assign statements are not read: ' + body[position:position + 80])
            master = word
            while body[end].isspace():
                end += 1
            name, end = read_identifier(body, end)
            while body[end].isspace():
                end += 1
            if body[end] != '(':
                raise ValueError('unreadable instance ' + name)
            end += 1
            connections = {}
            while True:
                while body[end].isspace() or body[end] == ',':
                    end += 1
                if body[end] == ')':
                    end += 1
                    break
                if body[end] != '.':
                    raise ValueError('unreadable connection in ' + name)
                pin_match = re.compile(r'\.(\w+)\s*\(').match(body, end)
                bits, end = read_expression(body, pin_match.end())
                while body[end].isspace():
                    end += 1
                if body[end] != ')':
                    raise ValueError('unclosed connection in ' + name)
                end += 1
                connections[pin_match.group(1)] = bits
            while body[end].isspace():
                end += 1
            if body[end] != ';':
                raise ValueError('instance without semicolon: ' + name)
            position = end + 1
            self.instances[name] = (master, connections)

        # bond pads have no timing view and only join a port to its pad cell
        self.instances = {name: value for name, value in self.instances.items()
                          if value[0] in library or not (not value[1] or value[0].startswith('bondpad_'))}

        # drivers and loads, bit by bit
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('port', port, None)
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError('no library cell for %s (%s)' % (master, name))
            for pin, bits in connections.items():
                direction = cell['pins'].get(pin)
                if direction is None:
                    raise ValueError('no pin %s on %s' % (pin, master))
                for index, net in enumerate(bits):
                    bit = len(bits) - 1 - index
                    key = pin if len(bits) == 1 and pin not in cell['bus'] else '%s[%d]' % (pin, bit)
                    if net.startswith("1'b"):
                        continue
                    if direction == 'output':
                        self.driver[net] = ('cell', name, key)
                    else:
                        self.loads[net].append((name, key))
        for port in self.outputs:
            self.loads[port].append(('port', port))


def is_logic(library, master):
    cell = library[master]
    return bool(cell['functions']) and not cell['sequential']


# ---------------------------------------------------------------- simulation
BIASES = [('and', 1), ('and', 2), ('or', 2), ('and', 4), ('or', 4), ('and', 6), ('or', 6), ('or', 1)]


class Simulator:
    """Bit-parallel simulation of the combinational logic between leaves."""

    def __init__(self, netlist, library, width, free, exhaustive, seed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.width = width
        self.free = free
        self.exhaustive = exhaustive
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.tainted = set()
        self.depth = {}

    def leaf_key(self, net):
        kind, name, pin = self.netlist.driver[net]
        if kind == 'port':
            return 'port:' + name
        return '%s/%s' % (name, pin)

    def random_word(self, key, width):
        digest = hashlib.sha256(('%d:%s' % (self.seed, key)).encode()).digest()
        value = int.from_bytes(digest, 'little')
        while value.bit_length() < width:
            digest = hashlib.sha256(digest).digest()
            value = (value << 256) | int.from_bytes(digest, 'little')
        return value & ((1 << width) - 1)

    def leaf_value(self, key):
        for pattern, order in self.exhaustive:
            if pattern.search(key):
                bit = order.index(key)
                return sum(1 << index for index in range(self.width) if (index >> bit) & 1)

        # Eight blocks of patterns, each with its own share of ones (1/2,
        # 1/4, 3/4, 1/16, 15/16, 1/64, 63/64, 1/2), so that wide AND and OR
        # terms, such as a saturated counter, take both values.
        block = self.width // 8
        value = 0
        for index, (kind, words) in enumerate(BIASES):
            word = self.random_word('%s:%d:0' % (key, index), block)
            for extra in range(1, words):
                other = self.random_word('%s:%d:%d' % (key, index, extra), block)
                word = word & other if kind == 'and' else word | other
            value |= word << (index * block)
        return value & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current == "1'b1" else 0
                self.depth[current] = 0
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise ValueError('undriven net ' + current)
            kind, name, pin = driver
            if kind == 'port':
                self.values[current] = self.leaf_value(self.leaf_key(current))
                self.depth[current] = 0
                continue
            master, connections = self.netlist.instances[name]
            if any(pattern.search(name) for pattern in self.free):
                self.values[current] = self.leaf_value(self.leaf_key(current))
                self.depth[current] = 0
                self.tainted.add(current)
                continue
            if not is_logic(self.library, master):
                self.values[current] = self.leaf_value(self.leaf_key(current))
                self.depth[current] = 0
                continue
            inputs = {pin_name: bits[0] for pin_name, bits in connections.items()
                      if self.library[master]['pins'].get(pin_name) == 'input'}
            if not expanded:
                if current in path:
                    raise ValueError('combinational loop at ' + current)
                path.add(current)
                stack.append((current, True))
                stack.extend((bit, False) for bit in inputs.values() if bit not in self.values)
                continue
            path.discard(current)
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.library[master]['functions'][pin])
            result = self.compiled[key]({pin_name: self.values[bit] for pin_name, bit in inputs.items()})
            self.values[current] = result & self.mask
            self.depth[current] = 1 + max((self.depth[bit] for bit in inputs.values()), default=0)
            if any(bit in self.tainted for bit in inputs.values()):
                self.tainted.add(current)
        return self.values[net]


# ---------------------------------------------------------------- patch
# A register, macro pin or port whose input function differs between the
# two netlists is changed. Its cone in the new netlist is copied into the
# database, cut wherever a database net was proved to carry the same
# function, and the database cells that then drive nothing are removed.
def main():
    parser = argparse.ArgumentParser(description='Writes the patch that turns a routed netlist into a new one.')
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--keep', action='append', default=[],
                        help='instances of the new netlist copied as they are, and treated as free inputs')
    parser.add_argument('--exhaustive', action='append', default=[],
                        help='leaves whose values run through every combination')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--tie-low', default='sg13g2_tielo/L_LO')
    parser.add_argument('--tie-high', default='sg13g2_tiehi/L_HI')
    parser.add_argument('--buffer', default='sg13g2_buf_1/A/X', help='buffer cell, input and output pin')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--width', type=int, default=1 << 18)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--proof', required=True, help='SMT-LIB file of the cut proofs')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--removed', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    keep = [re.compile(pattern) for pattern in arguments.keep]
    print('base netlist: %d instances, new netlist: %d instances' % (len(base.instances), len(new.instances)))

    # leaves of both netlists with the same key share one order for exhaustive runs
    keys = set()
    for netlist in (base, new):
        for net, (kind, name, pin) in netlist.driver.items():
            key = 'port:' + name if kind == 'port' else '%s/%s' % (name, pin)
            keys.add(key)
    exhaustive = []
    for pattern in arguments.exhaustive:
        compiled = re.compile(pattern)
        order = sorted(key for key in keys if compiled.search(key))
        if not order:
            sys.exit('no leaf matches ' + pattern)
        if 1 << len(order) > arguments.width:
            sys.exit('%d leaves match %s, more than the width allows' % (len(order), pattern))
        print('exhaustive leaves %s: %d' % (pattern, len(order)))
        exhaustive.append((compiled, order))

    base_sim = Simulator(base, library, arguments.width, [], exhaustive, arguments.seed)
    new_sim = Simulator(new, library, arguments.width, keep, exhaustive, arguments.seed)

    # sinks: inputs of registers, macros and pads, and output ports
    def sinks(netlist):
        result = {}
        for name, (master, connections) in netlist.instances.items():
            if is_logic(library, master):
                continue
            for pin, bits in connections.items():
                if library[master]['pins'].get(pin) != 'input':
                    continue
                for index, net in enumerate(bits):
                    bit = len(bits) - 1 - index
                    key = pin if len(bits) == 1 and pin not in library[master]['bus'] else '%s[%d]' % (pin, bit)
                    result[(name, key)] = net
        return result

    base_sinks = sinks(base)
    new_sinks = sinks(new)
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if any(pattern.search(sink[0]) for pattern in keep):
            continue
        if sink not in base_sinks:
            sys.exit('the new netlist has a sink that the database lacks: %s/%s' % sink)
        # a sink that the kept cells reach is changed, whatever its values
        if new_sim.value(net) != base_sim.value(base_sinks[sink]) or net in new_sim.tainted:
            changed.append(sink)
    print('changed sinks: %d' % len(changed))
    for sink in changed:
        print('  %s/%s' % sink)

    # signatures of every net of the database that a cell drives; of nets
    # with one signature the one nearest the registers stands for all
    signatures = {}
    for net in sorted(base.driver):
        kind, name, pin = base.driver[net]
        if kind == 'cell' and base.instances[name][0].startswith('sg13g2_tie'):
            continue
        value = base_sim.value(net)
        if value in (0, base_sim.mask):
            continue
        signatures.setdefault(value, []).append(net)
    for value in signatures:
        signatures[value] = sorted(signatures[value], key=lambda net: (base_sim.depth[net], net))[:4]

    # Random values can't tell a net from one that differs on a rare input
    # (a counter's carry, say), so each cut and constant is proved first.
    cone_nets = []
    seen = set()
    for sink in changed:
        stack = [new_sinks[sink]]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            cone_nets.append(net)
            kind, name, pin = new.driver[net]
            if kind != 'cell' or any(pattern.search(name) for pattern in keep):
                continue
            master, connections = new.instances[name]
            if not is_logic(library, master):
                continue
            stack.extend(bits[0] for pin_name, bits in connections.items()
                         if library[master]['pins'].get(pin_name) == 'input')
    prover = Prover(library, arguments.solver)
    questions = []
    for net in cone_nets:
        if net in new_sim.tainted:
            continue
        value = new_sim.value(net)
        if value == 0 or value == new_sim.mask:
            candidates = ["1'b1" if value else "1'b0"]
        else:
            candidates = signatures.get(value, [])
        for candidate in candidates:
            left = prover.term(new_sim, 'n', net)
            right = prover.term(base_sim, 'b', candidate)
            prover.add(left, right)
            questions.append((net, candidate))
    answers = prover.run(arguments.proof)
    # A cut needs room for a buffer on its net within the fanout limit,
    # else the cone is copied further back.
    proved = {}
    for (net, candidate), answer in zip(questions, answers):
        if not answer or net in proved:
            continue
        if candidate.startswith("1'b") or len(base.loads.get(candidate, [])) < arguments.max_fanout - 1:
            proved[net] = candidate
    print('cut candidates: %d, proved: %d, refuted: %d' % (
        len(questions), sum(answers), len(answers) - sum(answers)))

    # the new cones, cut where a net of the database has the same function
    new_cells = {}
    new_nets = {}
    mapped = {}
    cuts = 0

    def map_net(net):
        nonlocal cuts
        if net in mapped:
            return mapped[net]
        if net.startswith("1'b"):
            return net
        kind, name, pin = new.driver[net]
        master = new.instances[name][0] if kind == 'cell' else None
        if kind == 'cell' and any(pattern.search(name) for pattern in keep):
            mapped[net] = '%skeep%d' % (arguments.prefix, len(new_nets))
            new_nets[mapped[net]] = name
            return mapped[net]
        if net in proved:
            mapped[net] = proved[net]
            if not proved[net].startswith("1'b"):
                cuts += 1
            return mapped[net]
        if kind != 'cell' or not is_logic(library, master):
            sys.exit('leaf %s of the new netlist has no net of the same function in the database' % net)
        mapped[net] = None
        return None

    order = []
    for sink in changed:
        stack = [new_sinks[sink]]
        while stack:
            net = stack[-1]
            result = map_net(net) if net not in mapped else mapped[net]
            if result is not None:
                stack.pop()
                continue
            name = new.driver[net][1]
            master, connections = new.instances[name]
            inputs = [bits[0] for pin, bits in connections.items() if library[master]['pins'].get(pin) == 'input']
            pending = [bit for bit in inputs if bit not in mapped]
            for bit in pending:
                map_net(bit)
            pending = [bit for bit in inputs if mapped.get(bit) is None and bit not in stack]
            if pending:
                stack.extend(pending)
                continue
            cell_name = '%sg%d' % (arguments.prefix, len(order))
            new_cells[name] = master
            order.append(name)
            mapped[net] = '%sn%d' % (arguments.prefix, len(order) - 1)
            new_nets[mapped[net]] = cell_name
            stack.pop()

    # every kept instance of the new netlist goes in, used or not
    for name, (master, connections) in sorted(new.instances.items()):
        if any(pattern.search(name) for pattern in keep):
            new_cells[name] = master

    # constants come from tie cells of their own
    ties = {}
    low_master, low_pin = arguments.tie_low.split('/')
    high_master, high_pin = arguments.tie_high.split('/')

    def resolve(net, user):
        if not net.startswith("1'b"):
            return net
        key = (net, user)
        tie = '%stie%d' % (arguments.prefix, len(ties))
        ties[key] = tie
        return tie + '_out'

    lines = []
    for name, master in sorted(new_cells.items()):
        if not any(pattern.search(name) for pattern in keep):
            continue
        lines.append('cell %s %s' % (name, master))
        for pin, bits in sorted(new.instances[name][1].items()):
            if library[master]['pins'][pin] == 'output' and mapped.get(bits[0]):
                lines.append('net %s' % mapped[bits[0]])
                lines.append('connect %s %s %s' % (name, pin, mapped[bits[0]]))
    for index, name in enumerate(order):
        master, connections = new.instances[name]
        cell_name = '%sg%d' % (arguments.prefix, index)
        lines.append('cell %s %s' % (cell_name, master))
        for pin, bits in sorted(connections.items()):
            net = bits[0]
            if library[master]['pins'][pin] == 'output':
                if net in mapped and mapped[net] and mapped[net].startswith(arguments.prefix + 'n'):
                    lines.append('net %s' % mapped[net])
                    lines.append('connect %s %s %s' % (cell_name, pin, mapped[net]))
                continue
            lines.append('connect %s %s %s' % (cell_name, pin, resolve(mapped[net], cell_name)))
    for sink in changed:
        lines.append('reconnect %s %s %s' % (sink[0], sink[1], resolve(mapped[new_sinks[sink]], sink[0])))
    tie_lines = []
    for (constant, user), tie in sorted(ties.items(), key=lambda item: item[1]):
        master, pin = (high_master, high_pin) if constant == "1'b1" else (low_master, low_pin)
        tie_lines += ['cell %s %s' % (tie, master), 'net %s_out' % tie, 'connect %s %s %s_out' % (tie, pin, tie)]
    lines = tie_lines + lines

    # cells of the database that the change leaves without a load
    dropped = {(sink[0], sink[1]) for sink in changed}
    users = defaultdict(set)
    for net, loads in base.loads.items():
        for load in loads:
            if len(load) == 2 and load[0] != 'port' and (load[0], load[1]) not in dropped:
                users[net].add(load[0])
            elif load[0] == 'port':
                users[net].add('port:' + load[1])
    for line in lines:
        words = line.split()
        if words[0] in ('connect', 'reconnect') and words[3] in base.driver:
            users[words[3]].add(words[1])
    removed = set()
    work = [base_sinks[sink] for sink in changed]
    while work:
        net = work.pop()
        kind, name, pin = base.driver.get(net, ('port', None, None))
        if kind != 'cell' or name in removed:
            continue
        master, connections = base.instances[name]
        if not is_logic(library, master):
            continue
        outputs = [bits[0] for pin_name, bits in connections.items() if library[master]['pins'][pin_name] == 'output']
        if any(users[output] - removed for output in outputs):
            continue
        removed.add(name)
        for pin_name, bits in connections.items():
            if library[master]['pins'][pin_name] == 'input' and not bits[0].startswith("1'b"):
                users[bits[0]].discard(name)
                work.append(bits[0])

    # A database net that gains loads keeps to the fanout limit: where its
    # remaining and new loads together exceed it, the new loads hang on
    # buffers of their own.
    remaining = {}
    for net, loads in base.loads.items():
        remaining[net] = sum(1 for load in loads if load[0] not in removed and (load[0], load[-1]) not in dropped)
    gained = defaultdict(list)
    for index, line in enumerate(lines):
        words = line.split()
        if words[0] in ('connect', 'reconnect') and words[3] in base.driver:
            gained[words[3]].append(index)
    buffers = 0
    extra = []
    for net in sorted(gained):
        indices = gained[net]
        if remaining.get(net, 0) + len(indices) <= arguments.max_fanout:
            continue
        groups = [indices[start:start + arguments.max_fanout] for start in range(0, len(indices), arguments.max_fanout)]
        if remaining.get(net, 0) + len(groups) > arguments.max_fanout:
            sys.exit('net %s keeps %d loads and can take no buffers within the fanout limit' % (net, remaining[net]))
        for group in groups:
            name = '%sfanout%d' % (arguments.prefix, buffers)
            buffers += 1
            extra += ['cell %s %s' % (name, arguments.buffer.split('/')[0]),
                      'net %s_out' % name,
                      'connect %s %s %s' % (name, arguments.buffer.split('/')[1], net),
                      'connect %s %s %s_out' % (name, arguments.buffer.split('/')[2], name)]
            for index in group:
                words = lines[index].split()
                lines[index] = '%s %s %s %s_out' % (words[0], words[1], words[2], name)
    lines = extra + lines
    print('fanout buffers: %d' % buffers)

    with open(arguments.patch, 'w') as handle:
        handle.write('# generated by scripts/eco_patch.py\n')
        for line in lines:
            handle.write(line + '\n')
        for name in sorted(removed):
            handle.write('remove %s\n' % name)
    with open(arguments.removed, 'w') as handle:
        for name in sorted(removed):
            handle.write(name + '\n')
    added = sum(1 for line in lines if line.startswith('cell '))
    print('cut points: %d' % cuts)
    print('cells added: %d, cells removed: %d, sinks reconnected: %d' % (added, len(removed), len(changed)))


if __name__ == '__main__':
    main()
