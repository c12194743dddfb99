#!/usr/bin/env python3
"""Slice cell count by kind and threshold voltage."""

import argparse
import re
import sys

VT_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def read_sizes(lef_paths):
    """Cell sizes in um2 from LEF MACRO and SIZE statements."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        sys.exit(f"slice_cell_report: no cell sizes in {lef_paths}")
    return sizes


def read_instances(netlist, top):
    """Master of each instance in the flat top module."""
    masters = []
    modules = []
    in_top = False
    statement = ""
    with open(netlist) as source:
        for line in source:
            line = line.split("//")[0]
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                name = words[1].split("(")[0]
                modules.append(name)
                in_top = name == top
                statement = "module"
                if line.rstrip().endswith(";"):
                    statement = ""
                continue
            if words[0] == "endmodule":
                in_top = False
                continue
            if not in_top:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            first = re.split(r"[\s(]", text)[0]
            if first in KEYWORDS:
                continue
            match = INSTANCE.match(text)
            if not match:
                sys.exit(f"slice_cell_report: unparsed statement in {netlist}: {text[:120]}")
            masters.append(match.group(1))
    if top not in modules:
        sys.exit(f"slice_cell_report: module {top} not found in {netlist}")
    if len(modules) > 1:
        sys.exit(f"slice_cell_report: {netlist} is hierarchical ({len(modules)} modules); give a flat netlist")
    return masters


def vt_of(master):
    for suffix, name in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this SLVT share")
    parser.add_argument("--output", help="also write the report here")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_instances(args.netlist, args.top)
    if not masters:
        sys.exit(f"slice_cell_report: no instances in {args.top}")

    counts = {"cells": 0, "macros": 0, "flops": 0, "clock_gates": 0, "physical": 0}
    by_vt = {"LVT": 0, "RVT": 0, "SLVT": 0}
    area = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    for master in masters:
        if master not in sizes:
            sys.exit(f"slice_cell_report: {master} is in no LEF given")
        vt = vt_of(master)
        if vt is None:
            counts["macros"] += 1
            area["macros"] += sizes[master]
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            area["physical"] += sizes[master]
            continue
        counts["cells"] += 1
        area["cells"] += sizes[master]
        by_vt[vt] += 1
        if FLOP.match(master):
            counts["flops"] += 1
        if CLOCK_GATE.match(master):
            counts["clock_gates"] += 1

    slvt_pct = 100.0 * by_vt["SLVT"] / counts["cells"] if counts["cells"] else 0.0
    lines = [
        f"netlist            {args.netlist}",
        f"standard cells     {counts['cells']}",
        f"  flops            {counts['flops']}",
        f"  clock gates      {counts['clock_gates']}",
        f"  LVT              {by_vt['LVT']}",
        f"  RVT              {by_vt['RVT']}",
        f"  SLVT             {by_vt['SLVT']} ({slvt_pct:.1f}%)",
        f"cell area um2      {area['cells']:.1f}",
        f"taps and fill      {counts['physical']} ({area['physical']:.1f} um2)",
        f"macros             {counts['macros']} ({area['macros']:.1f} um2)",
    ]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.output:
        with open(args.output, "w") as out:
            out.write(report)
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        sys.exit(f"slice_cell_report: SLVT share {slvt_pct:.1f}% is above {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
