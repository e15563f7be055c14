#!/usr/bin/env python3
# ============================================================================
# check_signal_layers.py  Signal wiring of the chip on Metal1 to Metal5
# ============================================================================
#
# The routed DEF is read for every signal wire and via. The only signal
# shapes allowed above Metal5 are the port pins that lie exactly on the
# kit's bond pads, whose metal is TopMetal2.

import argparse
import re
import sys

ROUTE_LAYERS = {f"Metal{level}" for level in range(1, 6)}
ROUTE_VIA    = re.compile(r"^Via[1-4]_")
BOND_PAD     = "bondpad_70x70"


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("NETS", "SPECIALNETS", "PINS", "COMPONENTS"):
                name, lines = words[0], []
            elif name is not None and words[:2] == ["END", name]:
                found[name] = " ".join(lines)
                name = None
            elif name is not None:
                lines.append(line.strip())
    return found


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    found = sections(args.def_file)
    for name in ("NETS", "SPECIALNETS", "PINS", "COMPONENTS"):
        if name not in found:
            raise ValueError(f"{args.def_file}: no {name} section")

    failures = []

    # routed signal nets
    nets = statements(found["NETS"])
    wires = 0
    for net in nets:
        words = net.split()
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                wires += 1
                if layer not in ROUTE_LAYERS:
                    failures.append(f"net {words[1]}: wire on {layer}")
            elif word == ")" and re.match(r"^[A-Za-z]", words[index + 1]) \
                    and words[index + 1] not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                via = words[index + 1]
                if not ROUTE_VIA.match(via) and via not in ROUTE_LAYERS:
                    failures.append(f"net {words[1]}: via {via}")

    # port nets of the pad ring
    signal_specials = 0
    for net in statements(found["SPECIALNETS"]):
        if "+ USE SIGNAL" not in net:
            continue
        signal_specials += 1
        for layer in re.findall(r"\+ (?:ROUTED|FIXED|COVER|SHIELD) (\S+)", net) + \
                re.findall(r"\bNEW (\S+)", net):
            if layer not in ROUTE_LAYERS:
                failures.append(f"special net {net.split()[1]}: wire on {layer}")

    # bond pads and the pins on them
    pads = set()
    for component in statements(found["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", component)
        if match and match.group(2) == BOND_PAD:
            pads.add((int(match.group(3)), int(match.group(4))))
    pins_on_pads = 0
    for pin in statements(found["PINS"]):
        name = pin.split()[1]
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
            if layer in ROUTE_LAYERS:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin)
            if not place:
                failures.append(f"pin {name}: unplaced shape on {layer}")
                continue
            x, y = int(place.group(1)), int(place.group(2))
            corner = (x + int(x0), y + int(y0))
            if layer == "TopMetal2" and corner in pads:
                pins_on_pads += 1
            else:
                failures.append(f"pin {name}: shape on {layer} at {x / 1000:.3f} {y / 1000:.3f} um, "
                                f"not on a bond pad")

    print(f"signal nets {len(nets)}, wire segments {wires}, port nets {signal_specials}, "
          f"bond pads {len(pads)}, pins on bond pads {pins_on_pads}")
    if not nets or not wires or not pads:
        failures.append("no routed nets or no bond pads read")
    for failure in failures[:20]:
        print("FAIL", failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("SIGNAL LAYERS", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL", error)
        print("SIGNAL LAYERS FAIL")
        sys.exit(1)
