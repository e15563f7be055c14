#!/usr/bin/env python3
# ============================================================================
# check_utilization.py  Core utilization at floorplan and final layout
# ============================================================================

import argparse
import os
import sys
import time

from check_placement import area, core_box, library_masters, placed_box, read_def

# ---------------------------------------------------------------- targets
STARTING_UTILIZATION = 56.0
STARTING_TOLERANCE = 1.0

# Above 70 % the buffers of timing and hold repair take the free row space
# that the router needs for pin access on Metal2 and for detours around the
# macros, so the final layout is held below it.
FINAL_UTILIZATION_MAX = 70.0

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- areas
def core_figures(path, masters):
    if not os.path.isfile(path):
        raise CheckError("no DEF %s" % path)
    layout = read_def(path)
    if not layout.rows:
        raise CheckError("no rows in %s, so no core" % path)

    figures = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "left_out": 0}
    for name, component in layout.components.items():
        if component[0] not in masters:
            raise CheckError("%s uses %s, which no LEF defines" % (name, component[0]))
        kind = masters[component[0]].kind
        if kind in LEFT_OUT:
            figures["left_out"] += 1
        elif kind.startswith("CORE"):
            figures["cells"] += 1
            figures["cell_area"] += area(placed_box(layout, masters, name))
        elif kind.startswith("BLOCK"):
            figures["macros"] += 1
            figures["macro_area"] += area(placed_box(layout, masters, name))

    if figures["cells"] == 0 or figures["macros"] == 0:
        raise CheckError("%s holds %d cells and %d macros" % (path, figures["cells"], figures["macros"]))
    figures["core"] = core_box(layout)
    figures["core_area"] = area(figures["core"])
    figures["utilization"] = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
    return figures


# ---------------------------------------------------------------- main
def run(args):
    start = time.time()
    if not os.environ.get("FLOW_HOME") or not os.environ.get("PDK_ROOT"):
        raise CheckError("FLOW_HOME and PDK_ROOT must be set for the LEFs")
    masters = library_masters()
    floorplan = core_figures(args.floorplan, masters)
    final = core_figures(args.final, masters)

    print("%-28s %16s %16s" % ("", "floorplan", "final"))
    rows = [("core (um)", lambda f: "%.1f x %.1f" % (f["core"][2] - f["core"][0],
                                                     f["core"][3] - f["core"][1])),
            ("core area (mm2)", lambda f: "%.4f" % (f["core_area"] * 1e-6)),
            ("macros", lambda f: "%d" % f["macros"]),
            ("macro area (mm2)", lambda f: "%.4f" % (f["macro_area"] * 1e-6)),
            ("standard cells", lambda f: "%d" % f["cells"]),
            ("standard-cell area (mm2)", lambda f: "%.4f" % (f["cell_area"] * 1e-6)),
            ("fill, decap and tap cells", lambda f: "%d" % f["left_out"]),
            ("utilization (%)", lambda f: "%.2f" % f["utilization"])]
    for title, value in rows:
        print("%-28s %16s %16s" % (title, value(floorplan), value(final)))
    print("%.1f s" % (time.time() - start))

    failures = 0
    starting = floorplan["utilization"]
    ok = abs(starting - STARTING_UTILIZATION) <= STARTING_TOLERANCE
    failures += not ok
    print("%s  starting utilization  %.2f %% (%.0f +/- %.0f %%)"
          % ("PASS" if ok else "FAIL", starting, STARTING_UTILIZATION, STARTING_TOLERANCE))
    ok = final["utilization"] <= FINAL_UTILIZATION_MAX
    failures += not ok
    print("%s  final utilization     %.2f %% (at most %.0f %%)"
          % ("PASS" if ok else "FAIL", final["utilization"], FINAL_UTILIZATION_MAX))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", nargs="?", default="build/layout/final.def", help="final DEF")
    parser.add_argument("--floorplan", default="build/layout/def/2_floorplan.def",
                        help="DEF after the floorplan")
    args = parser.parse_args()

    # Exit 1 is kept for a missed target, so that a crash never passes as one.
    try:
        return run(args)
    except Exception as error:
        print("ERROR  %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
