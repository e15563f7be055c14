#!/usr/bin/env python3
# ============================================================================
# eqcheck_prepare.py  Functional-mode copy of a scan netlist for eqcheck
# ============================================================================
"""Write a copy of a kcbf_chip netlist that eqcheck compares with the RTL.

The scan outputs leave the port list, their pads are driven low as in the
RTL, and the scan flops' enables are tied low, since eqcheck takes the pads
as boxes and a constant on the scan_en port would not reach through them.
Bond pads are layout cells with no function and are dropped.
"""

import re
import sys


def main(source, target, top):
    text = open(source).read()

    header = re.search(rf"module {top}\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    ports = [name for name in ports if name != "scan_out"]
    text = text[:header.start()] + f"module {top} (" + ",\n    ".join(ports) + ");" + text[header.end():]

    text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
    text = re.sub(r"^\s*bondpad_\w+\s+\S+\s*\(.*?\);\s*$", "", text, flags=re.M | re.S)

    def tie_pad(match):
        return re.sub(r"\.c2p\([^)]*\)", ".c2p(1'b0)", match.group(0))

    text = re.sub(r"sg13g2_IOPadOut\w+\s+u_pad_scan_out_\d+\s*\(.*?\);", tie_pad, text, flags=re.S)

    def tie_enable(match):
        return re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", match.group(0))

    text = re.sub(r"sg13g2_sdf\w+\s+\S+\s*\(.*?\);", tie_enable, text, flags=re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
