#!/usr/bin/env python3
# ============================================================================
# check_flow_log.py  Verdict on the placed design's flow checks
# ============================================================================
"""Read the log of flow/check_flow.tcl and fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply. An output port that carries a generated clock is a
clock source, not a data endpoint. A log that lacks a section fails."""

import re
import sys

SECTIONS = ("==== clock ports", "==== check_setup", "==== macros", "==== supplies")


def main(path):
    text = open(path).read()
    faults = []

    missing = [name for name in SECTIONS if name not in text]
    if missing:
        faults.append("log lacks " + ", ".join(missing))

    clock_ports = set(re.findall(r"^clock port (\S+)$", text, re.M))

    # check_setup lists the offending objects under each warning
    setup = text.split("==== check_setup", 1)[-1].split("==== macros", 1)[0]
    lines = setup.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.startswith("Warning:"):
            continue
        objects = []
        while index < len(lines) and lines[index].startswith("  "):
            objects.append(lines[index].strip())
            index += 1
        if "unconstrained endpoint" in line:
            objects = [name for name in objects if name not in clock_ports]
            if objects:
                faults.append(f"unconstrained endpoints: {' '.join(objects)}")
        else:
            faults.append(line + (": " + " ".join(objects) if objects else ""))

    for line in text.splitlines():
        if re.search(r"WARNING STA-\d+", line) and "not found" in line:
            faults.append("constraint matches nothing: " + line.strip())
        if re.search(r"(ERROR|Error)", line):
            faults.append(line.strip())

    for label in ("illegal macros", "unconnected supply pins"):
        match = re.search(rf"^{label}: (\d+)$", text, re.M)
        if match is None:
            faults.append(f"no count of {label}")
        elif int(match.group(1)) != 0:
            faults.append(f"{label}: {match.group(1)}")

    for net in ("VDD", "VSS"):
        if f"All shapes on net {net} are connected" not in text:
            faults.append(f"supply net {net} not shown connected")

    for fault in faults:
        print("FAIL", fault)
    print("flow checks:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
