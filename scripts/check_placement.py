#!/usr/bin/env python3
# ============================================================================
# check_placement.py  Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- targets
# The releases' utilization targets; a level with a floorplan of its own
# gives its plan's figures as PLAN_FLOORPLAN_UTILIZATION (low and high) and
# PLAN_PLACED_UTILIZATION_MAX in its layout settings.
FLOORPLAN_UTILIZATION = (52.0, 60.0)
PLACED_UTILIZATION_MAX = 70.0
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SCAN_CHAINS = 4
CHAIN_SPREAD = 0.01
SCAN_ENABLE_FANOUT_MAX = 16
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROW_HEIGHT = 3.78

# Macro rows from south to north, with the edge that the signal pins face
MACRO_PLAN = [
    (["cap_ram_0", "cap_ram_1"], "north"),
    (["offset_ram", "hist_ram_0"], "north"),
    (["hist_ram_1", "hist_ram_2"], "south"),
    (["fit_ram_0", "fit_ram_1"], "south"),
]

PASS_THROUGH = {
    "sg13g2_buf": ("A", "X"),
    "sg13g2_inv": ("A", "Y"),
    "sg13g2_dlygate": ("A", "X"),
    "sg13g2_dllrq": ("D", "Q"),
}


def name_key(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name.replace("\\", "")).strip("_")


def key_matches(token, name):
    return re.search(r"(^|_)%s(_|$)" % re.escape(token), name_key(name)) is not None


# ---------------------------------------------------------------- make settings
def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        # A grade's settings include the release settings from their folder
        include = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if include:
            settings.update(read_config(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def expand_token(token):
    match = re.match(r"^(.+)\[(\d+):(\d+)\]$", token)
    if not match:
        return [token]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]


# ---------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "boxes": []}
            master.pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["boxes"].append(tuple(float(v) for v in words[1:5]))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            master = None


def library_masters():
    masters = {}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"):
        read_lef(os.path.join(platform, name), masters)
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    for name in sorted(os.listdir(sram)):
        read_lef(os.path.join(sram, name), masters)
    return masters


# ---------------------------------------------------------------- DEF
class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = defaultdict(set)


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = Layout()
    section = None
    section_lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                layout.die = [v / layout.dbu for v in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]) / layout.dbu, float(words[4]) / layout.dbu
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) / layout.dbu if len(words) > 11 else 0.0
                layout.rows.append((x, y, x + count_x * step_x, y + count_y * ROW_HEIGHT))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                section_lines = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(layout, section, section_lines)
            section = None
        else:
            section_lines.append(line)
    return layout


def parse_section(layout, section, lines):
    for text in statements(lines):
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                x, y = float(place.group(2)) / layout.dbu, float(place.group(3)) / layout.dbu
                layout.components[name] = (master, place.group(1), x, y, place.group(4))
            else:
                layout.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text)
            layout.pins[words[1].replace("\\", "")] = net.group(1).replace("\\", "") if net else None
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if words[1] == "PLACEMENT" and rect:
                box = [float(v) / layout.dbu for v in rect.groups()]
                layout.blockages.append(("SOFT" in words, box))
        elif section in ("NETS", "SPECIALNETS"):
            # Port nets that reach a bond pad are written as special nets.
            name = words[1].replace("\\", "")
            head = text.split(" + ")[0]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            layout.nets.setdefault(name, []).extend(
                (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms if inst != "*")
            if section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                    layout.net_layers[name].add(layer)


# ---------------------------------------------------------------- geometry
def placed_box(layout, masters, name):
    master_name, _, x, y, orient = layout.components[name]
    master = masters[master_name]
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    return (x, y, x + master.height, y + master.width)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def core_box(layout):
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))


def pin_facing(master, orient):
    middles = [(b[1] + b[3]) / 2 for p in master.pins.values() if p["use"] == "SIGNAL"
               for b in p["boxes"]]
    at_bottom = sum(middles) / len(middles) < master.height / 2
    flipped = orient in ("FS", "S")
    return "south" if at_bottom != flipped else "north"


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, title, detail=""):
        print("%s  %-28s %s" % ("PASS" if ok else "FAIL", title, detail))
        if not ok:
            self.failures += 1


def is_core_cell(masters, master_name):
    return masters[master_name].kind.startswith("CORE")


def utilization(layout, masters):
    core = core_box(layout)
    used = 0.0
    for name, (master_name, status, _, _, _) in layout.components.items():
        kind = masters[master_name].kind
        if kind.startswith("CORE") or kind.startswith("BLOCK"):
            used += area(placed_box(layout, masters, name))
    return 100.0 * used / area(core)


def check_utilization(report, layout, masters, floorplan, settings):
    planned = settings.get("PLAN_FLOORPLAN_UTILIZATION")
    low, high = [float(v) for v in planned.split()] if planned else FLOORPLAN_UTILIZATION
    placed_max = float(settings.get("PLAN_PLACED_UTILIZATION_MAX", PLACED_UTILIZATION_MAX))
    if floorplan is not None:
        value = utilization(floorplan, masters)
        report.result(low <= value <= high, "floorplan utilization",
                      "%.1f %% (target %.0f to %.0f %%)" % (value, low, high))
    value = utilization(layout, masters)
    report.result(value <= placed_max, "placed utilization",
                  "%.1f %% (at most %.0f %%)" % (value, placed_max))


def macro_plan(settings):
    """The release's rows, the level's MACRO_SPOTS, each a row of its own,
    or its MACRO_ROWS with its side stack (MACRO_SIDE_STACK) as a row of its
    own above the band that holds it."""
    spots = settings.get("MACRO_SPOTS", "").split()
    if spots:
        return [([name_key(spots[k])], spots[k + 3]) for k in range(0, len(spots), 4)]
    if "MACRO_ROWS" not in settings:
        return MACRO_PLAN
    plan = []
    for spec in settings["MACRO_ROWS"].split("|"):
        words = spec.split()
        plan.append(([name_key(w) for w in words[:-1]], words[-1]))
    stack = settings.get("MACRO_SIDE_STACK", "").split()
    if stack:
        plan.insert(int(stack[2]) + 1, ([name_key(stack[0]), name_key(stack[1])], "south"))
    return plan


def find_macros(layout, masters, plan):
    found = {}
    for row, _ in plan:
        for token in row:
            names = [n for n, c in layout.components.items()
                     if masters[c[0]].kind.startswith("BLOCK") and key_matches(token, n)]
            found[token] = names
    return found


def check_macros(report, layout, masters, halo_x, halo_y, settings):
    # A level whose floorplan turns a macro over names it in
    # PLAN_MACRO_FACING, as token and edge pairs.
    words = settings.get("PLAN_MACRO_FACING", "").split()
    facing_of = dict(zip(words[0::2], words[1::2]))
    plan = macro_plan(settings)
    found = find_macros(layout, masters, plan)
    missing = [t for t, names in found.items() if len(names) != 1]
    report.result(not missing, "macros found", "missing or ambiguous: %s" % missing if missing
                  else "%d macros" % len(found))
    if missing:
        return

    wrong = []
    row_bottoms = []
    for row, facing in plan:
        bottoms = []
        for token in row:
            name = found[token][0]
            master_name, status, _, y, orient = layout.components[name]
            if pin_facing(masters[master_name], orient) != facing_of.get(token, facing):
                wrong.append("%s %s" % (token, orient))
            bottoms.append(y)
        row_bottoms.append(min(bottoms))
    report.result(not wrong, "macro orientations",
                  "pins face the wrong way: %s" % ", ".join(wrong) if wrong else "pins as planned")
    report.result(row_bottoms == sorted(row_bottoms), "macro row order",
                  "rows at %s um" % ", ".join("%.0f" % y for y in row_bottoms))

    intruders = 0
    rows_inside = 0
    for token, names in found.items():
        box = placed_box(layout, masters, names[0])
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for name, component in layout.components.items():
            if is_core_cell(masters, component[0]) and overlap(placed_box(layout, masters, name), keep_out):
                intruders += 1
        rows_inside += sum(1 for row in layout.rows if overlap(row, keep_out))
    report.result(intruders == 0 and rows_inside == 0, "macro halos",
                  "%d cells and %d rows inside the %.0f by %.0f um halos"
                  % (intruders, rows_inside, halo_x, halo_y))
    soft = sum(1 for is_soft, _ in layout.blockages if is_soft)
    report.result(soft > 0, "channel blockages", "%d soft placement blockages" % soft)


def pad_of_port(layout, masters, port):
    net = layout.pins.get(port)
    for inst, pin in layout.nets.get(net, []):
        if inst != "PIN" and masters[layout.components[inst][0]].kind.startswith("PAD"):
            return inst
    return None


def check_pads(report, layout, masters, settings):
    die = layout.die
    misplaced = []
    out_of_order = []
    for side in ("WEST", "EAST", "NORTH", "SOUTH"):
        ports = []
        for token in settings.get("PAD_ORDER_" + side, "").split():
            if token not in ("VDD", "VSS", "IOVDD", "IOVSS"):
                ports.extend(expand_token(token))
        along = []
        for port in ports:
            pad = pad_of_port(layout, masters, port)
            if pad is None:
                misplaced.append("%s (no pad)" % port)
                continue
            box = placed_box(layout, masters, pad)
            gaps = {"WEST": box[0] - die[0], "EAST": die[2] - box[2],
                    "SOUTH": box[1] - die[1], "NORTH": die[3] - box[3]}
            if min(gaps, key=gaps.get) != side:
                misplaced.append("%s on %s" % (port, min(gaps, key=gaps.get).lower()))
            along.append(box[1] if side in ("WEST", "EAST") else box[0])
        if along != sorted(along):
            out_of_order.append(side.lower())
    report.result(not misplaced, "pad sides",
                  ", ".join(misplaced) if misplaced else "every signal pad on its listed side")
    report.result(not out_of_order, "pad order",
                  "out of order on " + ", ".join(out_of_order) if out_of_order else "as listed")

    # Supply pads have no port: each side holds as many of each kind as
    # its list names.
    listed, found = {}, {}
    for side in ("WEST", "EAST", "NORTH", "SOUTH"):
        for token in settings.get("PAD_ORDER_" + side, "").split():
            if token in ("VDD", "VSS", "IOVDD", "IOVSS"):
                listed[(side, token)] = listed.get((side, token), 0) + 1
    for name, component in layout.components.items():
        kind = SUPPLY_MASTERS.get(component[0])
        if kind is None:
            continue
        box = placed_box(layout, masters, name)
        gaps = {"WEST": box[0] - die[0], "EAST": die[2] - box[2],
                "SOUTH": box[1] - die[1], "NORTH": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        found[(side, kind)] = found.get((side, kind), 0) + 1
    differ = ["%s %s: %d, listed %d" % (side.lower(), kind, found.get((side, kind), 0), count)
              for (side, kind), count in sorted(listed.items()) if found.get((side, kind), 0) != count]
    differ += ["%s %s: %d, listed 0" % (side.lower(), kind, count)
               for (side, kind), count in sorted(found.items()) if (side, kind) not in listed]
    report.result(not differ, "supply pad sides",
                  "; ".join(differ) if differ else "%d supply pads, each side as listed" % sum(found.values()))


def check_scan(report, layout, masters):
    drivers = {}
    loads = defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = masters[layout.components[inst][0]]
            direction = master.pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net

    def master_of(inst):
        return layout.components[inst][0]

    def upstream(inst, pin):
        """The scan flop or scan input pad ahead of a pin, past buffers, inverters and lockups."""
        while True:
            net = net_of.get((inst, pin))
            if net is None or net not in drivers:
                return None
            inst, pin = drivers[net]
            through = [io for prefix, io in PASS_THROUGH.items() if master_of(inst).startswith(prefix)]
            if through:
                pin = through[0][0]
                continue
            return inst

    flops = [n for n, c in layout.components.items() if c[0].startswith("sg13g2_sdf")]
    scan_in = {pad_of_port(layout, masters, "scan_in[%d]" % c): c for c in range(SCAN_CHAINS)}
    seen = set()
    lengths = []
    problems = []
    for c in range(SCAN_CHAINS):
        pad = pad_of_port(layout, masters, "scan_out[%d]" % c)
        current = upstream(pad, "c2p") if pad else None
        if current is None or not master_of(current).startswith("sg13g2_sdf"):
            problems.append("scan_out[%d] is not driven by a scan flop" % c)
            continue
        if re.search(r"(^|_)stage1(_|$)", name_key(current)):
            problems.append("chain %d ends on synchronizer stage %s" % (c, current))
        length = 0
        while current is not None and master_of(current).startswith("sg13g2_sdf"):
            if current in seen:
                problems.append("chain %d loops at %s" % (c, current))
                break
            seen.add(current)
            length += 1
            current = upstream(current, "SCD")
        if scan_in.get(current) != c:
            problems.append("chain %d does not start at scan_in[%d]" % (c, c))
        lengths.append(length)
    unchained = len(flops) - len(seen)
    if unchained:
        problems.append("%d scan flops on no chain" % unchained)

    # Shift time follows the longest chain
    if len(lengths) == SCAN_CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD:
            problems.append("chains differ by %.1f %% (%d against %d flops), over %.0f %%"
                            % (100 * spread, max(lengths), min(lengths), 100 * CHAIN_SPREAD))
    report.result(not problems, "scan chains",
                  "; ".join(problems) if problems
                  else "%d chains of %s flops" % (len(lengths), ", ".join(map(str, lengths))))

    # Scan enable tree: follow buffers and inverters from the pad out to the flops
    pad = pad_of_port(layout, masters, "scan_en")
    frontier = [net_of.get((pad, "p2c"))] if pad else []
    reached = 0
    widest = 0
    while frontier:
        net = frontier.pop()
        if net is None:
            continue
        widest = max(widest, len(loads[net]))
        for inst, pin in loads[net]:
            through = [io for prefix, io in PASS_THROUGH.items()
                       if master_of(inst).startswith(prefix) and pin == io[0]]
            if through:
                frontier.append(net_of.get((inst, through[0][1])))
            elif pin == "SCE" and master_of(inst).startswith("sg13g2_sdf"):
                reached += 1
    report.result(reached == len(flops) and widest <= SCAN_ENABLE_FANOUT_MAX, "scan enable tree",
                  "reaches %d of %d flops, widest fanout %d (at most %d)"
                  % (reached, len(flops), widest, SCAN_ENABLE_FANOUT_MAX))


def check_layers(report, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.result(top == TOP_SIGNAL_LAYER, "routing layers",
                  "signals on %s to %s" % (bottom, top))
    above = [n for n, layers in layout.net_layers.items() if layers - set(SIGNAL_LAYERS)]
    report.result(not above, "signal wiring", "%d nets above %s" % (len(above), TOP_SIGNAL_LAYER)
                  if above else "no signal wire above %s" % TOP_SIGNAL_LAYER)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (make syntax)")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for its utilization")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = library_masters()
    layout = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else None
    halo = settings.get("MACRO_PLACE_HALO", "40 40").split()
    halo_x, halo_y = float(halo[0]), float(halo[-1])

    report = Report()
    check_utilization(report, layout, masters, floorplan, settings)
    check_macros(report, layout, masters, halo_x, halo_y, settings)
    check_pads(report, layout, masters, settings)
    check_scan(report, layout, masters)
    check_layers(report, layout, settings)

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
