#!/usr/bin/env python3
# ============================================================================
# read_back_layout.py  GDS and LEF views of the chip read in KLayout
# ============================================================================

import argparse
import sys

import klayout.db as db

# ---------------------------------------------------------------- GDS layers
LAYERS = {
    "Activ":            (1, 0),
    "GatPoly":          (5, 0),
    "Cont":             (6, 0),
    "NWell":            (31, 0),
    "pSD":              (14, 0),
    "Metal1":           (8, 0),
    "Via1":             (19, 0),
    "Metal2":           (10, 0),
    "Via2":             (29, 0),
    "Metal3":           (30, 0),
    "Via3":             (49, 0),
    "Metal4":           (50, 0),
    "Via4":             (66, 0),
    "Metal5":           (67, 0),
    "TopVia1":          (125, 0),
    "TopMetal1":        (126, 0),
    "TopVia2":          (133, 0),
    "TopMetal2":        (134, 0),
    "Passiv":           (9, 0),
    "dfpad":            (41, 0),
    "EdgeSeal":         (39, 0),
    "Activ.filler":     (1, 22),
    "GatPoly.filler":   (5, 22),
    "Metal1.filler":    (8, 22),
    "Metal2.filler":    (10, 22),
    "Metal3.filler":    (30, 22),
    "Metal4.filler":    (50, 22),
    "Metal5.filler":    (67, 22),
    "TopMetal1.filler": (126, 22),
    "TopMetal2.filler": (134, 22),
}
TERMINAL_TEXT = (134, 25)
BOND_PAD_CELL = "bondpad_70x70"

# ---------------------------------------------------------------- LEF layers
LEF_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LEF_PIN_LAYER = "TopMetal2"


class ReadError(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError("cannot read %s: %s" % (path, error))
    return layout


def top_cell(layout, path, top_name, faults):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append("%s: top cells %s, not %s alone" % (path, tops, top_name))
    if not layout.has_cell(top_name):
        raise ReadError("%s: no cell %s" % (path, top_name))
    return layout.cell(top_name)


def check_outline(box, die, path, faults):
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 0.001 for a, b in zip(found, die)):
        faults.append("%s: outline %s, the die is %s" % (path, found, die))


def size_text(box):
    return "%.3f x %.3f um" % (box.width(), box.height())


# ---------------------------------------------------------------- GDS
def check_gds(path, args, faults):
    layout = read_layout(path)
    top = top_cell(layout, path, args.top, faults)
    outline = top.dbbox()
    check_outline(outline, args.die, path, faults)

    missing = []
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            missing.append(name)
    if missing:
        faults.append("%s: no shapes on %s" % (path, ", ".join(missing)))

    bond_pads = sum(1 for inst in top.each_inst() if inst.cell.name == BOND_PAD_CELL)
    if bond_pads != args.pads:
        faults.append("%s: %d bond pads, %d pads in the ring" % (path, bond_pads, args.pads))

    terminals = []
    index = layout.find_layer(*TERMINAL_TEXT)
    if index is not None:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            terminals.append((text.string, text.x, text.y))
    if len(terminals) != args.pads:
        faults.append("%s: %d terminal labels, %d pads" % (path, len(terminals), args.pads))

    names = len(set(name for name, _, _ in terminals))
    print("GDS %s: top %s, %s, %d bond pads, %d terminal labels (%d names), %d of %d layers"
          % (path, args.top, size_text(outline), bond_pads, len(terminals), names,
             len(LAYERS) - len(missing), len(LAYERS)))
    return terminals


# ---------------------------------------------------------------- LEF
def named_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def check_lef(path, args, faults):
    layout = read_layout(path)
    top = top_cell(layout, path, args.top, faults)

    index = named_layer(layout, "OUTLINE")
    outline = db.DBox() if index is None else db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
    check_outline(outline, args.die, path, faults)

    # Every terminal shape carries a label with its pin's name.
    pin_index = named_layer(layout, LEF_PIN_LAYER + ".PIN")
    label_index = named_layer(layout, LEF_PIN_LAYER + ".LABEL")
    shapes = [] if pin_index is None else [s.dbbox() for s in top.shapes(pin_index).each()]
    labels = [] if label_index is None else \
        [(s.dtext.string, s.dtext.x, s.dtext.y) for s in top.shapes(label_index).each(db.Shapes.STexts)]
    pins = {}
    for name, x, y in labels:
        boxes = [box for box in shapes if box.contains(db.DPoint(x, y))]
        if len(boxes) != 1:
            faults.append("%s: label %s lies on %d terminal shapes" % (path, name, len(boxes)))
        pins.setdefault(name, []).extend(boxes)
    if len(shapes) != args.pads:
        faults.append("%s: %d terminal shapes, %d pads" % (path, len(shapes), args.pads))

    obstructed = []
    for metal in LEF_METALS:
        index = named_layer(layout, metal + ".OBS")
        if index is not None and not top.shapes(index).is_empty():
            obstructed.append(metal)
    if len(obstructed) != len(LEF_METALS):
        faults.append("%s: obstructions on %s only" % (path, ", ".join(obstructed) or "no layer"))

    print("LEF %s: macro %s, %s, %d terminals (%d pins), obstructions on %d of %d metals"
          % (path, args.top, size_text(outline), len(shapes), len(pins), len(obstructed), len(LEF_METALS)))
    return pins


# ---------------------------------------------------------------- both
# Every bond-pad label of the GDS must lie on a LEF terminal of its name.
def check_terminals(terminals, pins, faults):
    stray = [name for name, x, y in terminals
             if not any(box.contains(db.DPoint(x, y)) for box in pins.get(name, []))]
    if stray:
        faults.append("GDS labels off their LEF terminals: %s" % ", ".join(sorted(set(stray))))
    extra = sorted(set(pins) - set(name for name, _, _ in terminals))
    if extra:
        faults.append("LEF pins without a GDS label: %s" % ", ".join(extra))
    print("GDS and LEF: %d of %d bond-pad labels on a LEF terminal of their name"
          % (len(terminals) - len(stray), len(terminals)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--pads", type=int, required=True)
    args = parser.parse_args()
    args.die = tuple(float(value) for value in args.die.split())
    if len(args.die) != 4 or not (args.gds or args.lef):
        parser.error("--die takes four numbers, and a GDS or a LEF is needed")

    faults = []
    try:
        terminals = check_gds(args.gds, args, faults) if args.gds else None
        pins = check_lef(args.lef, args, faults) if args.lef else None
        if terminals is not None and pins is not None:
            check_terminals(terminals, pins, faults)
    except ReadError as error:
        faults.append(str(error))

    for fault in faults:
        print("fault: " + fault)
    print("read back layout: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
