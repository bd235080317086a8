#!/usr/bin/env python3
# Cell count and Vt mix of a netlist

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.S)
CELL = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL|SRAM)$")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    counts = {"macros": 0, "buffers": 0, "ties": 0, "physical": 0, "logic": 0}
    vts = dict.fromkeys(VTS.values(), 0)
    modules = 0
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # Read statement by statement, since an instance may span several lines
    for statement in text.split(";"):
        if re.match(r"^\s*module\b", statement):
            modules += 1
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        kind = match.group(1)
        if kind.startswith("fakeram"):
            counts["macros"] += 1
            continue
        cell = CELL.match(kind)
        if not cell:
            sys.exit(f"cell_mix: {path}: unknown cell or module {kind}")
        base = cell.group(1)
        if base.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        vts[VTS[cell.group(2)]] += 1
        if base.startswith(("BUF", "HB")):
            counts["buffers"] += 1
        elif base.startswith("TIE"):
            counts["ties"] += 1
        else:
            counts["logic"] += 1
    if modules != 1:
        sys.exit(f"cell_mix: {path}: expected one flat module, found {modules}")
    return counts, vts


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat ASAP7 netlist and check its SLVT share.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of the standard cells, in percent")
    arguments = parser.parse_args()

    counts, vts = count(arguments.netlist)
    standard = sum(vts.values())
    if standard == 0:
        sys.exit(f"cell_mix: {arguments.netlist}: no standard cell found")

    print(f"netlist              {arguments.netlist}")
    print(f"standard cells       {standard}")
    print(f"  without buffers and ties {counts['logic']}")
    print(f"  buffers            {counts['buffers']}")
    print(f"  ties               {counts['ties']}")
    print(f"macros               {counts['macros']}")
    print(f"physical cells       {counts['physical']}")
    for name, number in vts.items():
        print(f"{name:<20} {number:>7} {100.0 * number / standard:6.2f}%")

    share = 100.0 * vts["SLVT"] / standard
    if share > arguments.max_slvt:
        print(f"FAIL: SLVT share {share:.2f}% is over {arguments.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% is within {arguments.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
