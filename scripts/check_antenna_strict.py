#!/usr/bin/env python3
# ============================================================================
# check_antenna_strict.py  Antenna ratios with a diode counted only where
#                          the metal up to the layer judged reaches it
# ============================================================================
#
# The kit's antenna deck gives a gate the limit "with protection diode" when
# a diode sits anywhere on its finished net, even where only a higher metal
# joins the two. While the lower metal is etched, that diode does not yet
# protect the gate. This check runs a stricter copy of the kit's deck,
# written into the build folder at run time, in which a layer's ratio counts
# only a diode joined by the metal up to that layer. The sign-off's antenna
# check does not judge this.
#
# --write-damaged writes a small layout that the kit's deck passes and the
# stricter copy must fail: an inverter whose input runs 300 um on Metal2,
# with a diode cell joined to it only through Metal3.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "antenna.drc")
KIT_CELLS = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

# Each edit of the kit's deck, and how often it must match
EDITS = [
    # the net-wide diode flag no longer lifts a gate to the diode limit
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's evaluation also reads the diode layer ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and a ratio is zero only where a diode is joined at that layer
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]

SHOWN = 10


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- deck
def write_strict_deck(pdk_root, path):
    kit_deck = os.path.join(pdk_root, KIT_DECK)
    try:
        with open(kit_deck) as channel:
            text = channel.read()
    except OSError as error:
        raise CheckError("cannot read the kit's antenna deck: %s" % error)
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            raise CheckError("the kit's antenna deck has %d places for '%s', expected %d"
                             % (made, pattern, count))
    # the copy runs from the build folder, so it reads its rule files from the kit
    text, made = re.subn(r"(?m)^\s*script_dir\s*=.*$",
                         "script_dir = '%s'" % os.path.dirname(kit_deck), text)
    if made != 1:
        raise CheckError("the kit's antenna deck has %d script_dir lines, expected 1" % made)
    with open(path, "w") as channel:
        channel.write("# Written by scripts/check_antenna_strict.py from the kit's antenna deck.\n")
        channel.write(text)


def run_deck(deck, gds, top, report, log):
    # the deck resolves relative paths from its own folder
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % gds, "-rd", "topcell=%s" % top,
               "-rd", "report=%s" % report]
    with open(log, "w") as channel:
        status = subprocess.call(command, stdout=channel, stderr=subprocess.STDOUT)
    if status != 0:
        raise CheckError("the deck stopped with exit %d (%s)" % (status, log))
    return read_report(report)


# ---------------------------------------------------------------- report
def read_report(report):
    if not os.path.exists(report):
        raise CheckError("the deck wrote no report %s" % report)
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("cannot read %s: %s" % (report, error))
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules or not any(rule and rule.startswith("Ant.b_") for rule in rules):
        raise CheckError("%s names no Ant.b rule: the deck judged nothing" % report)
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return len(rules), counts


# ---------------------------------------------------------------- damaged input
def write_damaged(pdk_root, path):
    cells = db.Layout()
    cells.read(os.path.join(pdk_root, KIT_CELLS))
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("antenna_damaged")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", 310.08)):
        source = cells.cell(name)
        if source is None:
            raise CheckError("the kit's cells have no %s" % name)
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    metal2, via1, via2, metal3 = (10, 0), (19, 0), (29, 0), (30, 0)
    # inverter input A (Metal1 0.31..0.625 x 1.52..1.85): via up, 300 um of Metal2
    box(via1, 0.37, 1.59, 0.56, 1.78)
    box(metal2, 0.31, 1.44, 300.0, 1.93)
    # diode pin A (Metal1 0.38..0.63 x 1.13..2.68 in its cell): via up to a
    # Metal2 stub that the long wire does not touch
    box(via1, 310.41, 1.59, 310.60, 1.78)
    box(metal2, 310.31, 1.49, 310.70, 1.88)
    # the two meet on Metal3 only
    box(via2, 299.60, 1.59, 299.79, 1.78)
    box(via2, 310.41, 1.59, 310.60, 1.78)
    box(metal3, 299.50, 1.49, 310.70, 1.88)
    layout.write(path)
    return top.name


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="layout to check, or to write with --write-damaged")
    parser.add_argument("--top", default="kcbf_chip")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--write-damaged", action="store_true",
                        help="write the damaged layout first, and run the kit's deck on it too")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        print("FAIL  PDK_ROOT is not set")
        return 2
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    try:
        top = args.top
        if args.write_damaged:
            top = write_damaged(pdk_root, args.gds)
            rules, counts = run_deck(os.path.join(pdk_root, KIT_DECK), args.gds, top,
                                     os.path.join(args.work, "kit.lyrdb"),
                                     os.path.join(args.work, "kit.log"))
            print("kit deck on the damaged layout: %d categories, %d markers"
                  % (rules, sum(counts.values())))
        deck = os.path.join(args.work, "antenna_strict.drc")
        write_strict_deck(pdk_root, deck)
        rules, counts = run_deck(deck, args.gds, top, os.path.join(args.work, "antenna.lyrdb"),
                                 os.path.join(args.work, "antenna.log"))
    except CheckError as error:
        print("FAIL  %s" % error)
        return 2
    markers = sum(counts.values())
    for rule in sorted(counts)[:SHOWN]:
        print("FAIL  %s: %d markers" % (rule, counts[rule]))
    verdict = "FAIL" if markers else "PASS"
    print("%s  stricter antenna deck on %s: %d categories, %d markers, %.0f s"
          % (verdict, os.path.basename(args.gds), rules, markers, time.time() - started))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
