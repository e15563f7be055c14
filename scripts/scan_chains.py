#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a gate netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_NETLIST = "build/layout/results/ihp-sg13g2/kcbf/base/6_final.v"
SCAN_CHAINS = 4

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
SCAN_OUT_PAD = re.compile(r"^u_pad_scan_out_\d+$")

# Cells that a scan path may pass through: (input, output, inverting, latch)
PASS_THROUGH = [
    (re.compile(r"^sg13g2_buf_"), "A", "X", False, False),
    (re.compile(r"^sg13g2_dlygate"), "A", "X", False, False),
    (re.compile(r"^sg13g2_inv_"), "A", "Y", True, False),
    (re.compile(r"^sg13g2_dllrq_"), "D", "Q", False, True),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self):
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError("netlist ends inside a statement: %s" % " ".join(statement[:8]))


def is_name(token):
    return token.startswith("\\") or re.match(r"^[A-Za-z_]", token) is not None


class Expression:
    def __init__(self, netlist, tokens, where):
        self.netlist = netlist
        self.tokens = tokens
        self.position = 0
        self.where = where

    def fail(self):
        raise NetlistError("%s: can't read '%s'" % (self.where, " ".join(self.tokens)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail()
        self.position += 1
        return token

    def bits(self):
        result = self.term()
        if self.peek() is not None:
            self.fail()
        return result

    def term(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = self.term()
            while self.peek() == ",":
                self.take(",")
                result += self.term()
            self.take("}")
            return result
        if token is not None and "'" in token:
            self.take()
            match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.*)$", token)
            width = int(match.group(1)) if match.group(1) else 32
            return ["1'b?"] * width
        if token is not None and is_name(token):
            name = self.take()
            if self.peek() == "[":
                self.take("[")
                first = int(self.take())
                last = first
                if self.peek() == ":":
                    self.take(":")
                    last = int(self.take())
                self.take("]")
                return expand(name, first, last)
            if name in self.netlist.ranges:
                first, last = self.netlist.ranges[name]
                return expand(name, first, last)
            return [name]
        self.fail()


def expand(name, first, last):
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def read_netlist(path, top):
    netlist = Netlist()
    in_top = False
    found = False
    for statement in split_statements(tokens_of(open(path).read())):
        keyword = statement[0]
        if keyword == "module":
            in_top = len(statement) > 1 and statement[1] == top
            found = found or in_top
            continue
        if keyword == "endmodule":
            in_top = False
            continue
        if not in_top:
            continue
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            read_declaration(netlist, statement)
        elif keyword == "assign":
            read_assign(netlist, statement)
        elif is_name(keyword) and len(statement) > 2 and is_name(statement[1]) and statement[2] == "(":
            read_instance(netlist, statement)
        else:
            raise NetlistError("can't read statement '%s'" % " ".join(statement[:8]))
    if not found:
        raise NetlistError("no module %s in %s" % (top, path))
    return netlist


def read_declaration(netlist, statement):
    words = statement[1:-1]
    span = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise NetlistError("can't read declaration '%s'" % " ".join(statement))
        span = (int(words[1]), int(words[3]))
        words = words[5:]
    for word in words:
        if word == ",":
            continue
        if not is_name(word):
            raise NetlistError("can't read declaration '%s'" % " ".join(statement))
        if span is not None:
            netlist.ranges[word] = span


# An assign joins two nets as a buffer would, from right to left.
def read_assign(netlist, statement):
    if "=" not in statement:
        raise NetlistError("can't read '%s'" % " ".join(statement))
    equal = statement.index("=")
    where = "assign"
    left = Expression(netlist, statement[1:equal], where).bits()
    right = Expression(netlist, statement[equal + 1:-1], where).bits()
    if len(left) != len(right):
        raise NetlistError("assign of unequal widths: '%s'" % " ".join(statement))
    for target, source in zip(left, right):
        name = "assign %s" % target
        netlist.cells[name] = "assign"
        netlist.pins[name] = {"A": source, "X": target}
        netlist.loads[source].append((name, "A"))


def read_instance(netlist, statement):
    cell, name = statement[0], statement[1]
    if name in netlist.cells:
        raise NetlistError("instance %s appears twice" % name)
    body = statement[3:-2]
    if statement[-2] != ")":
        raise NetlistError("can't read instance %s" % name)
    netlist.cells[name] = cell
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise NetlistError("instance %s: only named connections are read" % name)
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise NetlistError("instance %s: unbalanced pin %s" % (name, pin))
        inner = body[position + 3:end]
        bits = Expression(netlist, inner, "%s.%s" % (name, pin)).bits() if inner else []
        pins[pin] = bits[0] if len(bits) == 1 else bits
        for bit in bits:
            netlist.loads[bit].append((name, pin))
        position = end + 1
    netlist.pins[name] = pins


# ---------------------------------------------------------------- tracing
def pass_through(cell):
    if cell == "assign":
        return ("A", "X", False, False)
    for pattern, source, target, inverting, latch in PASS_THROUGH:
        if pattern.match(cell):
            return (source, target, inverting, latch)
    return None


def display(name):
    return re.sub(r"\\(\S+)", r"\1", name)


# Scan inputs and scan output pads reached from a net through pass-through cells
def scan_sinks(netlist, net, chain):
    sinks = []
    seen = set()
    pending = [(net, False, [])]
    while pending:
        current, inverted, latches = pending.pop()
        for inst, pin in netlist.loads.get(current, []):
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                sinks.append(("flop", inst, inverted, latches))
                continue
            if SCAN_OUT_PAD.match(inst) and pin == "c2p":
                sinks.append(("pad", inst, inverted, latches))
                continue
            through = pass_through(cell)
            if through is None or pin != through[0]:
                continue
            if inst in seen:
                raise NetlistError("chain %d: loop through %s" % (chain, display(inst)))
            seen.add(inst)
            output = netlist.pins[inst].get(through[1])
            if not isinstance(output, str):
                continue
            pending.append((output, inverted ^ through[2],
                            latches + [inst] if through[3] else latches))
    return sinks


def pad_net(netlist, pad, pin):
    if pad not in netlist.cells:
        raise NetlistError("no pad cell %s" % pad)
    net = netlist.pins[pad].get(pin)
    if not isinstance(net, str) or net.startswith("1'b"):
        raise NetlistError("pad %s has no net on %s" % (pad, pin))
    return net


def trace_chain(netlist, chain, owner):
    flops = []
    lockups = []
    inversions = 0
    net = pad_net(netlist, "u_pad_scan_in_%d" % chain, "p2c")
    source = "u_pad_scan_in_%d" % chain
    while True:
        sinks = scan_sinks(netlist, net, chain)
        if not sinks:
            raise NetlistError("chain %d: break after %s (net %s reaches no scan input)"
                               % (chain, display(source), display(net)))
        if len(sinks) > 1:
            names = ", ".join(display(sink[1]) for sink in sinks[:4])
            raise NetlistError("chain %d: branch after %s to %s" % (chain, display(source), names))
        kind, inst, inverted, latches = sinks[0]
        for latch in latches:
            if not LOCKUP_NAME.match(latch):
                raise NetlistError("chain %d: latch %s is not a lockup latch" % (chain, display(latch)))
        lockups += latches
        inversions += int(inverted)
        if kind == "pad":
            if inst != "u_pad_scan_out_%d" % chain:
                raise NetlistError("chain %d: ends on %s" % (chain, inst))
            return flops, lockups, inversions
        if inst in owner:
            first = owner[inst]
            what = "loop" if first == chain else "flop reached twice"
            raise NetlistError("chain %d: %s at %s (first on chain %d)"
                               % (chain, what, display(inst), first))
        owner[inst] = chain
        flops.append(inst)
        net = netlist.pins[inst].get("Q")
        if not isinstance(net, str) or net.startswith("1'b"):
            raise NetlistError("chain %d: break at %s, Q is open" % (chain, display(inst)))
        source = inst


# ---------------------------------------------------------------- damaged copy
# A copy in which every flop stays on a chain but the chains are far apart
# in length: the scan inputs of the second flop of the first chain and the
# last flop of the last chain trade nets, and so do the two chains' scan
# output pads. The first chain then ends after two flops on the last
# chain's end, and the last chain takes the rest of the first.
def swap_pin(text, inst, pin, other, other_pin):
    spans = []
    for name, port in ((inst, pin), (other, other_pin)):
        start = re.search(r"(?m)^\s*\S+\s+%s\s*\(" % re.escape(name), text)
        if start is None:
            raise NetlistError("damage: no instance %s in the netlist text" % display(name))
        end = text.find(");", start.end())
        connection = re.compile(r"\.%s\(([^()]*)\)" % re.escape(port)).search(text, start.end(), end)
        if connection is None:
            raise NetlistError("damage: no pin %s on %s" % (port, display(name)))
        spans.append(connection.span(1))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    return (text[:a_start] + text[b_start:b_end] + text[a_end:b_start]
            + text[a_start:a_end] + text[b_end:])


def write_spread_damage(netlist_path, out_path, chains):
    first, last = chains[0][0], chains[-1][0]
    if len(first) < 3 or len(last) < 3:
        raise NetlistError("damage: chains too short to unbalance")
    text = open(netlist_path).read()
    text = swap_pin(text, first[1], "SCD", last[-1], "SCD")
    text = swap_pin(text, "u_pad_scan_out_0", "c2p", "u_pad_scan_out_%d" % (len(chains) - 1), "c2p")
    with open(out_path, "w") as out:
        out.write(text)
    print("damaged copy: chain 0 of %d flops, chain %d of %d flops expected"
          % (2, len(chains) - 1, len(first) + len(last) - 2))


# ---------------------------------------------------------------- outputs
def write_outputs(args, chains):
    with open(args.plusargs, "w") as out:
        for chain, (flops, lockups, inversions) in enumerate(chains):
            out.write("+scan_length_%d=%d\n" % (chain, len(flops)))
            out.write("+scan_invert_%d=%d\n" % (chain, inversions % 2))
    if args.list:
        with open(args.list, "w") as out:
            for chain, (flops, lockups, inversions) in enumerate(chains):
                for position, flop in enumerate(flops):
                    out.write("%d %d %s\n" % (chain, position, display(flop)))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--top", default="kcbf_chip")
    parser.add_argument("--chains", type=int, default=SCAN_CHAINS)
    parser.add_argument("--plusargs", required=True, help="lengths for the testbench")
    parser.add_argument("--list", help="flops of every chain in shift order")
    parser.add_argument("--write-spread-damage", metavar="NETLIST",
                        help="after a passing trace, write a copy whose chains are far apart in length")
    args = parser.parse_args()

    # A failed trace leaves no lengths behind for the testbench
    for path in (args.plusargs, args.list):
        if path and os.path.exists(path):
            os.remove(path)

    errors = []
    chains = []
    owner = {}
    try:
        netlist = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError, ValueError) as error:
        print("scan chains: %s" % error)
        print("scan chains FAIL")
        return 1

    for chain in range(args.chains):
        try:
            flops, lockups, inversions = trace_chain(netlist, chain, owner)
        except NetlistError as error:
            errors.append(str(error))
            continue
        chains.append((flops, lockups, inversions))
        print("scan chain %d: %d flops, %d lockup latches, %d inversions, %s to %s"
              % (chain, len(flops), len(lockups), inversions,
                 display(flops[0]) if flops else "-", display(flops[-1]) if flops else "-"))

    scan_flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    if not errors:
        left = [inst for inst in scan_flops if inst not in owner]
        if left:
            errors.append("%d scan flops on no chain, first %s" % (len(left), display(left[0])))
        if not scan_flops:
            errors.append("no scan flops in the netlist")
        lengths = [len(chain[0]) for chain in chains]
        if lengths and max(lengths) - min(lengths) > 1:
            errors.append("chains of %d to %d flops, more than one flop apart" % (min(lengths), max(lengths)))

    for error in errors:
        print("scan chains: %s" % error)
    if errors:
        print("scan chains FAIL")
        return 1
    write_outputs(args, chains)
    print("scan chains: %d flops on %d chains, %d lockup latches"
          % (len(owner), len(chains), sum(len(chain[1]) for chain in chains)))
    print("scan chains PASS")
    if args.write_spread_damage:
        try:
            write_spread_damage(args.netlist, args.write_spread_damage, chains)
        except (NetlistError, OSError) as error:
            print("scan chains: %s" % error)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
