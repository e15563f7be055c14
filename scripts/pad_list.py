#!/usr/bin/env python3
# ============================================================================
# pad_list.py  Pad list and pin timing document from the layout
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

PAD_COUNT = 72
SIDES = ("west", "east", "north", "south")
CORNERS = ("slow", "typ", "fast")
CORNER_TITLES = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}

# Every timing table must hold each of these figures exactly once.
FIGURES = {
    "func": [
        ("ADC", "setup"), ("ADC", "hold"),
        ("DAC", "setup"), ("DAC", "hold"),
        ("ring in", "setup"), ("ring in", "hold"),
        ("ring out", "setup"), ("ring out", "hold"),
        ("trigger", "setup"), ("reset", "setup"),
        ("DAC", "dac_clk delay max"), ("DAC", "dac_clk delay min"),
        ("ring out", "rclk_out delay max"), ("ring out", "rclk_out delay min"),
    ],
    "shift": [
        ("scan in", "setup"), ("scan in", "hold"),
        ("scan out", "setup"), ("scan out", "hold"),
        ("trigger", "setup"), ("reset", "setup"),
    ],
}
TIMING_HEADER = ["interface", "mode", "corner", "check", "slack_ns", "endpoint", "startpoint"]

# Pads closer to two I/O supply pairs than this are counted with both
PAIR_TIE_UM = 1.0


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError("no LEF %s" % path)
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": "", "size": None}
        elif name is None:
            continue
        elif words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


# ---------------------------------------------------------------- Liberty
def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError("no Liberty %s" % path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    library = None
    cells = {}
    templates = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);|(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;')
    for match in token.finditer(text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            entry = {"group": group, "name": argument, "attributes": {}, "tables": set()}
            if group == "library":
                library = argument
            elif group == "lu_table_template":
                templates[argument] = entry
            elif group == "cell":
                cells[argument] = {"pins": {}}
            elif group in ("pin", "pg_pin") and stack and stack[-1]["group"] == "cell":
                cells[stack[-1]["name"]]["pins"][argument] = entry
            elif group in ("cell_rise", "cell_fall"):
                owners = [item for item in stack if item["group"] == "pin"]
                if owners:
                    owners[-1]["tables"].add(argument)
            stack.append(entry)
        elif match.group(0) == "}":
            if not stack:
                raise CheckError("%s: unbalanced braces" % path)
            stack.pop()
        elif stack and match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif stack:
            stack[-1]["attributes"][match.group(5)] = match.group(6)
    if library is None or not cells:
        raise CheckError("%s: no library or no cells" % path)
    return library, cells, templates


def table_reach(pin, templates):
    reach = []
    for name in pin["tables"]:
        attributes = templates.get(name, {}).get("attributes", {})
        for variable, index in (("variable_1", "index_1"), ("variable_2", "index_2")):
            if attributes.get(variable) == "total_output_net_capacitance" and index in attributes:
                reach.append(max(float(value) for value in attributes[index].split(",")))
    return min(reach) if reach else None


def pad_pin(cells, master):
    if master not in cells:
        raise CheckError("pad cell %s is not in the I/O Liberty" % master)
    pins = [pin for pin in cells[master]["pins"].values()
            if pin["attributes"].get("is_pad") == "true"]
    if len(pins) != 1:
        raise CheckError("pad cell %s has %d bond pins in the Liberty" % (master, len(pins)))
    return pins[0]


# ---------------------------------------------------------------- DEF
ORIENTED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, wanted):
    if not os.path.isfile(path):
        raise CheckError("no DEF %s" % path)
    layout = {"design": None, "dbu": None, "die": None, "components": {}, "nets": {}}
    section = None
    statement = []
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    statement = words if len(words) > 2 and words[2] in wanted else None
                elif statement is not None:
                    statement = statement + words
                if statement and statement[-1] == ";":
                    place = ORIENTED.search(" ".join(statement))
                    if not place:
                        raise CheckError("%s: %s is not placed" % (path, statement[1]))
                    layout["components"][statement[1]] = (
                        statement[2], int(place.group(1)), int(place.group(2)), place.group(3))
                    statement = None
            else:
                # The connections stand ahead of the wiring, which starts at the first '+'.
                if words[0] == "-":
                    net = words[1]
                    layout["nets"].setdefault(net, [])
                    text = line.strip()[1:].split(None, 1)[1] if len(words) > 2 else ""
                elif net is None:
                    continue
                else:
                    text = line
                head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                layout["nets"][net].extend(CONNECTION.findall(head[0]))
                if len(head) > 1:
                    net = None
    if layout["die"] is None or layout["dbu"] is None:
        raise CheckError("%s: no DIEAREA or UNITS, the file is cut short" % path)
    return layout


def placed_box(component, masters, dbu):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    left, bottom = x / dbu, y / dbu
    return (left, bottom, left + width, bottom + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# ---------------------------------------------------------------- settings
def pad_orders(path):
    if not os.path.isfile(path):
        raise CheckError("no layout settings %s" % path)
    text = open(path).read().replace("\\\n", " ")
    # A grade's settings include the release settings from their folder
    for include in re.findall(r"^\s*include\s+.*?([\w.]+\.mk)\s*$", text, re.M):
        text = open(os.path.join(os.path.dirname(path), include)).read().replace("\\\n", " ") + "\n" + text
    orders = {}
    for side in SIDES:
        match = re.search(r"^\s*(?:export\s+)?PAD_ORDER_%s\s*[:?]?=\s*(.*)$" % side.upper(), text, re.M)
        if not match:
            raise CheckError("%s sets no PAD_ORDER_%s" % (path, side.upper()))
        names = []
        for token in match.group(1).split():
            bits = re.match(r"^(.+)\[(\d+):(\d+)\]$", token)
            if bits:
                first, last = int(bits.group(2)), int(bits.group(3))
                step = 1 if last >= first else -1
                names += ["%s[%d]" % (bits.group(1), bit) for bit in range(first, last + step, step)]
            else:
                names.append(token)
        orders[side] = names
    return orders


def board_load(path):
    if not os.path.isfile(path):
        raise CheckError("no constraints %s" % path)
    for line in open(path):
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]", line)
        if match:
            return float(match.group(1))
    raise CheckError("%s sets no load on all outputs" % path)


# ---------------------------------------------------------------- pads
def side_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


def outside(side, box, point):
    if side == "west":
        return point[0] < box[0] and box[1] <= point[1] <= box[3]
    if side == "east":
        return point[0] > box[2] and box[1] <= point[1] <= box[3]
    if side == "south":
        return point[1] < box[1] and box[0] <= point[0] <= box[2]
    return point[1] > box[3] and box[0] <= point[0] <= box[2]


def collect_pads(layout, masters, cells):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    pads = []
    bonds = {}
    for name, component in layout["components"].items():
        kind = masters[component[0]]["class"]
        if kind.startswith("PAD") and "SPACER" not in kind:
            box = placed_box(component, masters, dbu)
            pads.append({"name": name, "master": component[0], "box": box, "side": side_of(box, die)})
        elif kind == "COVER":
            bonds[name] = centre(placed_box(component, masters, dbu))
    if len(pads) != PAD_COUNT:
        raise CheckError("found %d pads in the layout, not %d" % (len(pads), PAD_COUNT))

    # Bond pads sit just outside the pad cell, within its width along the side.
    used = set()
    for pad in pads:
        found = [name for name, point in bonds.items() if outside(pad["side"], pad["box"], point)]
        if not found:
            raise CheckError("pad %s lacks a bond pad" % pad["name"])
        if len(found) > 1:
            raise CheckError("pad %s has %d bond pads: %s" % (pad["name"], len(found), " ".join(found)))
        pad["bond"] = found[0]
        pad["centre"] = bonds[found[0]]
        used.add(found[0])
    spare = sorted(set(bonds) - used)
    if spare:
        raise CheckError("bond pads at no pad: %s" % " ".join(spare))

    # The signal or supply is the net on the bond pad, and a signal pad cell
    # must sit on that same net.
    on_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            on_net.setdefault((instance, pin), []).append(net)
    for pad in pads:
        nets = on_net.get((pad["bond"], "pad"), [])
        if len(nets) != 1:
            raise CheckError("bond pad %s is on %d nets" % (pad["bond"], len(nets)))
        pad["net"] = nets[0]
        pin = pad_pin(cells, pad["master"])
        attributes = pin["attributes"]
        if pin["group"] == "pg_pin":
            pad["direction"] = "power" if attributes.get("pg_type", "").endswith("power") else "ground"
        else:
            pad["direction"] = {"input": "in", "output": "out"}.get(attributes.get("direction"), "")
            if not pad["direction"]:
                raise CheckError("pad cell %s has a %s bond pin" % (pad["master"], attributes.get("direction")))
            if nets[0] not in on_net.get((pad["name"], pin["name"]), []):
                raise CheckError("pad %s is not on the net %s of its bond pad" % (pad["name"], nets[0]))
            ports = [name for instance, name in layout["nets"][nets[0]] if instance == "PIN"]
            if ports != [nets[0]]:
                raise CheckError("net %s of pad %s reaches ports %s" % (nets[0], pad["name"], ports))
        pad["attributes"] = attributes
        pad["pin"] = pin

    for side in SIDES:
        ranked = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: along(side, pad["centre"]))
        for number, pad in enumerate(ranked, 1):
            pad["order"] = number
    return pads, die


def check_order(pads, orders):
    for side in SIDES:
        placed = [pad["net"] for pad in sorted(pads, key=lambda pad: pad["order"]) if pad["side"] == side]
        if placed != orders[side]:
            raise CheckError("the %s side holds %s, the pad order says %s"
                             % (side, " ".join(placed), " ".join(orders[side])))


def supply_pairs(pads):
    pairs = []
    for side in SIDES:
        supplies = {}
        for kind in ("IOVDD", "IOVSS"):
            supplies[kind] = sorted((pad for pad in pads if pad["side"] == side and pad["net"] == kind),
                                    key=lambda pad: along(side, pad["centre"]))
        if not supplies["IOVDD"] or len(supplies["IOVDD"]) != len(supplies["IOVSS"]):
            raise CheckError("the %s side has %d IOVDD and %d IOVSS pads, so no pairs"
                             % (side, len(supplies["IOVDD"]), len(supplies["IOVSS"])))
        count = len(supplies["IOVDD"])
        for index, (power, ground) in enumerate(zip(supplies["IOVDD"], supplies["IOVSS"]), 1):
            name = side if count == 1 else "%s %d" % (side, index)
            middle = (along(side, power["centre"]) + along(side, ground["centre"])) / 2.0
            pairs.append({"name": name, "side": side, "power": power["name"], "ground": ground["name"],
                          "middle": middle, "pads": [], "outputs": 0})

    ties = []
    for pad in pads:
        own = [pair for pair in pairs if pair["side"] == pad["side"]]
        distance = {pair["name"]: abs(along(pad["side"], pad["centre"]) - pair["middle"]) for pair in own}
        nearest = min(distance.values())
        pad["pairs"] = [pair for pair in own if distance[pair["name"]] - nearest < PAIR_TIE_UM]
        for pair in pad["pairs"]:
            pair["pads"].append(pad)
            pair["outputs"] += pad["direction"] == "out"
        if len(pad["pairs"]) > 1:
            ties.append(pad)
    return pairs, ties


# ---------------------------------------------------------------- timing
def read_timing(paths):
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no timing table %s" % path)
        lines = open(path).read().splitlines()
        if not lines or lines[0].split("\t") != TIMING_HEADER:
            raise CheckError("%s: no header line, so not a timing table" % path)
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(TIMING_HEADER):
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line))
            interface, mode, corner, check, slack, endpoint, startpoint = fields
            try:
                value = float(slack)
            except ValueError:
                raise CheckError("%s:%d: slack '%s' is not a number" % (path, number, slack))
            key = (mode, corner, interface, check)
            if key in figures:
                raise CheckError("%s:%d: %s given twice" % (path, number, " ".join(key)))
            figures[key] = (value, endpoint, startpoint)

    for mode, expected in FIGURES.items():
        for corner in CORNERS:
            for interface, check in expected:
                if (mode, corner, interface, check) not in figures:
                    raise CheckError("no %s %s figure for the %s mode at the %s corner"
                                     % (interface, check, mode, corner))
    return figures


def pin_of(endpoint, startpoint):
    return endpoint if "/" not in endpoint else startpoint


# ---------------------------------------------------------------- document
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark, over=False):
    line = mark * len(text)
    return "\n".join([line, text, line] if over else [text, line])


def paragraph(text, width=76):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = "%s %s" % (current, word) if current else word
    lines.append(current)
    return "\n".join(lines)


def drive_or_load(pad, load):
    attributes = pad["attributes"]
    if pad["direction"] == "out":
        if "drive_current" not in attributes:
            raise CheckError("pad cell %s has no drive current in the Liberty" % pad["master"])
        return "%g mA into %g pF" % (float(attributes["drive_current"]), load)
    if pad["direction"] == "in":
        if "capacitance" not in attributes:
            raise CheckError("pad cell %s has no pin capacitance in the Liberty" % pad["master"])
        return "%.3f pF" % float(attributes["capacitance"])
    return ""


def ns(value):
    return "%.3f" % value


def timing_rows(figures, mode, checks):
    rows = []
    for interface, check in checks:
        values = [figures[(mode, corner, interface, check)] for corner in CORNERS]
        worst = min(values, key=lambda figure: figure[0])
        rows.append([interface, check] + [ns(value[0]) for value in values] + [pin_of(worst[1], worst[2])])
    return rows


def document(args, layout, pads, die, pairs, ties, library, templates, load, figures, digest):
    by_side = {side: sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["order"])
               for side in SIDES}
    signals = [pad for pad in pads if pad["direction"] in ("in", "out")]
    outputs = [pad for pad in signals if pad["direction"] == "out"]
    text = []
    text.append(".. " + "=" * 75)
    text.append(".. %s  Kangasala-CBF pad list and pin timing" % os.path.basename(args.output))
    text.append(".. " + "=" * 75)
    text.append("")
    text.append(".. Generated by scripts/pad_list.py from the routed layout %s of %s"
                % (os.path.basename(args.layout), layout["design"]))
    text.append(".. (SHA-256 %s) and the I/O Liberty %s." % (digest, library))
    text.append(".. Edit the script, not this file.")
    text.append("")
    text.append(heading("Kangasala-CBF pad list and pin timing%s" % args.title, "=", over=True))
    text.append("")

    # ------------------------------------------------------------ pads
    text.append(heading("1. Pads", "="))
    text.append("")
    counts = ["%d on the %s" % (len(by_side[side]), side) for side in SIDES]
    text.append(paragraph(
        "Kangasala-CBF has %d pads in the kit's pad ring, %d for signals and %d for supplies. "
        "There are %s and %s side. Each pad cell has a %g um bond pad on TopMetal2 on its "
        "outer side, and the port's terminal is placed on that bond pad. The die is %.1f um "
        "by %.1f um, and coordinates are given in um from its lower left corner."
        % (len(pads), len(signals), len(pads) - len(signals), ", ".join(counts[:-1]), counts[-1],
           args.bond_size, die[2] - die[0], die[3] - die[1])))
    text.append("")

    text.append(heading("1.1 Pad list", "-"))
    text.append("")
    text.append(paragraph(
        "The table below lists every pad, numbered along its side from south to north on "
        "the west and east sides and from west to east on the north and south sides. The "
        "position is the centre of the bond pad. An output is given with the drive current "
        "of its pad cell and the board load that the sign-off assumes. An input is given "
        "with the pin capacitance of its pad cell at the typical corner."))
    text.append("")
    rows = []
    for side in SIDES:
        for pad in by_side[side]:
            rows.append([pad["net"], pad["name"], side, pad["order"], pad["master"], pad["direction"],
                         ", ".join(pair["name"] for pair in pad["pairs"]),
                         "%.1f" % pad["centre"][0], "%.1f" % pad["centre"][1], drive_or_load(pad, load)])
    text.append(table(["Signal", "Pad", "Side", "No.", "Pad cell", "Dir", "I/O pair", "x (um)", "y (um)",
                       "Drive or load"], rows))
    text.append("")

    limits = sorted({(pad["master"], float(pad["attributes"]["max_capacitance"])) for pad in outputs
                     if "max_capacitance" in pad["attributes"]})
    if limits and max(limit for _, limit in limits) < load:
        reach = [table_reach(pad["pin"], templates) for pad in outputs]
        if None in reach:
            raise CheckError("an output pad cell has no delay table over its load")
        if min(reach) >= load:
            tables = ("Their delay tables reach %g pF, so the delays at the board load are read "
                      "from the tables." % min(reach))
        else:
            tables = ("Their delay tables end at %g pF, so the delays at the board load are "
                      "extrapolated." % min(reach))
        text.append(paragraph(
            "Note that the Liberty limits the load of the output pad cells to %s at the typical "
            "corner, below the %g pF board load, so the sign-off's capacitance check flags "
            "every output pad. %s"
            % (" and ".join("%.2f pF (%s)" % (limit, master) for master, limit in limits), load,
               tables)))
        text.append("")

    text.append(heading("1.2 I/O supply pairs", "-"))
    text.append("")
    splits = []
    for side in SIDES:
        own = [pair for pair in pairs if pair["side"] == side]
        for first, second in zip(own, own[1:]):
            axis = "y" if side in ("west", "east") else "x"
            splits.append("the %s side is split at %s = %.1f um, midway between %s and %s"
                          % (side, axis, (first["middle"] + second["middle"]) / 2.0, first["name"], second["name"]))
    rule = ("The I/O supply rails run unbroken around the ring through the corner and filler "
            "cells, so every I/O supply pad feeds every pad cell. For current planning each pad "
            "is counted with the nearest IOVDD and IOVSS pair on its own side, measured along "
            "the side from the point midway between the two supply pads. A side with one pair "
            "is one segment")
    rule += (", and %s." % "; ".join(splits)) if splits else "."
    if ties:
        rule += " %s %s midway and %s counted with both pairs." % (
            " and ".join("``%s``" % pad["net"] for pad in ties), "sits" if len(ties) == 1 else "sit",
            "is" if len(ties) == 1 else "are")
    text.append(paragraph(rule))
    text.append("")
    text.append(paragraph("The pairs and the pads that each one serves are listed below."))
    text.append("")
    rows = [[pair["name"], pair["power"], pair["ground"], len(pair["pads"]), pair["outputs"]] for pair in pairs]
    text.append(table(["Pair", "IOVDD pad", "IOVSS pad", "Pads", "Outputs"], rows))
    text.append("")

    # ------------------------------------------------------------ timing
    text.append(heading("2. Board-side timing", "="))
    text.append("")
    text.append(paragraph(
        "The figures below are the worst slacks at the pins of the routed layout, from %s. "
        "Each corner was timed on the sign-off's extracted parasitics of that corner, with "
        "propagated clocks and %g pF on every output. The budgets are those of the "
        "Kangasala-CBF interface document, section 1.3. A negative slack is a violation. "
        "The pin column names the pin of the worst path at the worst corner."
        % (args.run, load)))
    text.append("")

    text.append(heading("2.1 Functional mode", "-"))
    text.append("")
    text.append(paragraph(
        "The functional constraints hold ``test_mode`` and ``scan_en`` low, with ``bclk`` at "
        "%.1f ns. The ADC data "
        "is stable from 5.0 to %.1f ns after ``bclk`` rises and is taken on the rising "
        "edge. The triggers and ``rst_n`` are bounded by one bclk period into their "
        "synchronizers, and their hold is not checked. The slacks of every interface are "
        "listed below." % (args.period, 2.0 + args.period)))
    text.append("")
    checks = [item for item in FIGURES["func"] if "delay" not in item[1]]
    header = ["Interface", "Check"] + ["%s (ns)" % CORNER_TITLES[corner] for corner in CORNERS] + ["Pin"]
    text.append(table(header, timing_rows(figures, "func", checks)))
    text.append("")

    text.append(heading("2.2 Forwarded clocks", "-"))
    text.append("")
    text.append(paragraph(
        "``dac_clk`` rises after the falling edge of ``bclk`` and ``rclk_out`` after the rising "
        "edge of ``rclk``. The delays from that edge at the input pin to the rising edge at "
        "the output pin are listed below, late and early, with the derates of the "
        "constraints."))
    text.append("")
    rows = []
    for interface, check in [item for item in FIGURES["func"] if "delay" in item[1]]:
        port, _, side = check.split()
        values = [figures[("func", corner, interface, check)] for corner in CORNERS]
        reference = values[0][2]
        rows.append([port, "%s %s" % tuple(reference.split()), {"max": "late", "min": "early"}[side]]
                    + [ns(value[0]) for value in values])
    text.append(table(["Pin", "After", "Delay"] + ["%s (ns)" % CORNER_TITLES[corner] for corner in CORNERS],
                      rows))
    text.append("")

    text.append(heading("2.3 Scan shift mode", "-"))
    text.append("")
    text.append(paragraph(
        "The scan shift constraints hold ``test_mode`` and ``scan_en`` high and clock every "
        "register from ``bclk`` at 25 MHz, with the tester's budgets on ``scan_in`` and "
        "``scan_out``. ``rst_n`` clears the registers directly and is bounded by one shift "
        "period. %sThe slacks are listed below."
        % ("The tester drives the ADC pins %.1f ns after ``bclk`` at the earliest. " % args.adc_shift_min
           if args.adc_shift_min else "")))
    text.append("")
    text.append(table(header, timing_rows(figures, "shift", FIGURES["shift"])))
    text.append("")
    return "\n".join(text)


# ---------------------------------------------------------------- main
def run(args):
    if not args.run.strip():
        raise CheckError("name the run that the timing comes from with --run")
    masters = {}
    read_lef(args.io_lef, masters)
    read_lef(args.bond_lef, masters)
    bond_masters = [name for name, master in masters.items() if master["class"] == "COVER"]
    if len(bond_masters) != 1:
        raise CheckError("the bond pad LEF holds %d cover cells" % len(bond_masters))
    args.bond_size = masters[bond_masters[0]]["size"][0]

    library, cells, templates = read_liberty(args.liberty)
    load = board_load(args.sdc)
    orders = pad_orders(args.config)
    figures = read_timing(args.timing)

    wanted = {name for name, master in masters.items() if master["class"].startswith(("PAD", "COVER"))}
    layout = read_def(args.layout, wanted)
    pads, die = collect_pads(layout, masters, cells)
    check_order(pads, orders)
    pairs, ties = supply_pairs(pads)

    digest = hashlib.sha256()
    with open(args.layout, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    text = document(args, layout, pads, die, pairs, ties, library, templates, load, figures,
                    digest.hexdigest()[:12])

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print("pad list: %d pads, %d bond pads, %d I/O supply pairs, %d timing figures, written to %s"
          % (len(pads), len(pads), len(pairs), len(figures), args.output))
    return 0


def main():
    flow = os.environ.get("FLOW_HOME", "")
    kit = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow, "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--config", required=True, help="layout settings with the pad orders")
    parser.add_argument("--sdc", required=True, help="functional constraints with the board load")
    parser.add_argument("--timing", nargs="+", required=True, help="timing tables of port_timing.tcl")
    parser.add_argument("--run", required=True, help="run that the layout and timing come from")
    parser.add_argument("--output", required=True, help="document to write")
    parser.add_argument("--period", type=float, default=10.0, help="bclk period in ns")
    parser.add_argument("--title", default="", help="words after the document's title")
    parser.add_argument("--adc-shift-min", type=float, default=0.0,
                        help="the tester's earliest change of the ADC pins after bclk in shift, ns")
    parser.add_argument("--io-lef", default=os.path.join(platform, "lef", "sg13g2_io.lef"))
    parser.add_argument("--bond-lef", default=os.path.join(platform, "lef", "bondpad_70x70.lef"))
    parser.add_argument("--liberty", default=os.path.join(
        kit, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    args = parser.parse_args()

    # Exit 1 is kept for a failed check, so that a crash never passes as one.
    try:
        if not flow or not kit:
            raise CheckError("FLOW_HOME and PDK_ROOT must be set for the kit's LEF and Liberty")
        return run(args)
    except CheckError as error:
        print("FAIL  %s" % error)
        return 1
    except Exception as error:
        print("ERROR  %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
