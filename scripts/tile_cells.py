#!/usr/bin/env python3
"""Cell counts of a tile netlist: total, flops, clock gates and Vt shares."""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLAT_KEYWORDS = KEYWORDS | {"supply0", "supply1"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def read_masters(netlist):
    masters = collections.Counter()
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def read_flat_masters(netlist):
    # Read statement by statement, so that no instance goes uncounted.
    masters = collections.Counter()
    modules, statement = 0, ""
    for line in netlist.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line == "endmodule":
            continue
        statement += " " + line
        if not statement.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        first = re.split(r"[\s(]", text)[0]
        if first == "module":
            modules += 1
        elif first not in FLAT_KEYWORDS:
            match = INSTANCE.match(text)
            if not match:
                sys.exit(f"tile_cells: error: unparsed statement in {netlist}: {text[:120]}")
            masters[match.group(1)] += 1
    if statement.strip():
        sys.exit(f"tile_cells: error: {netlist} ends inside a statement: {statement.strip()[:120]}")
    if modules != 1:
        sys.exit(f"tile_cells: error: {netlist} holds {modules} modules, and the share is taken on a flat netlist")
    return masters


def vt_of(master):
    for suffix, name in VT_SUFFIX.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--title", default="Cell counts")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this SLVT share, judged on a flat netlist")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"tile_cells: error: no netlist at {args.netlist}")
    print(f"tile_cells: reading {args.netlist}", flush=True)
    masters = read_flat_masters(args.netlist) if args.max_slvt_pct is not None else read_masters(args.netlist)
    standard = {m: n for m, n in masters.items() if vt_of(m)}
    if not standard:
        sys.exit(f"tile_cells: error: no ASAP7 cells in {args.netlist}")

    # Count by kind
    logic = {m: n for m, n in standard.items() if not m.startswith(PHYSICAL)}
    others = {m: n for m, n in masters.items() if m not in standard}
    flops = sum(n for m, n in logic.items() if m.startswith(("DFF", "SDF")))
    scan_flops = sum(n for m, n in logic.items() if m.startswith("SDF"))
    gates = sum(n for m, n in logic.items() if m.startswith("ICG"))
    buffers = sum(n for m, n in logic.items() if m.startswith(("BUF", "INV", "HB")))
    total = sum(logic.values())
    if not total:
        sys.exit(f"tile_cells: error: {args.netlist} holds no standard cells besides taps and fill")
    by_vt = collections.Counter()
    for master, count in logic.items():
        by_vt[vt_of(master)] += count

    # Tabulate
    rows = [("standard cells (no taps or fill)", total),
            ("flops", flops),
            ("of them scan flops", scan_flops),
            ("clock gates", gates),
            ("buffers and inverters", buffers),
            ("physical cells", sum(standard.values()) - total)]
    for vt in ("LVT", "RVT", "SLVT"):
        rows.append((f"{vt} cells", by_vt[vt]))
    share = 100.0 * by_vt["SLVT"] / total
    rows.append(("SLVT share", f"{share:.1f}%"))
    for master, count in sorted(others.items()):
        rows.append((f"{master} instances", count))
    width = max(len(name) for name, _ in rows)
    rule = "=" * width + "  " + "=" * 8
    lines = [args.title, "-" * len(args.title), "", rule,
             f"{'Count':<{width}}  {'Value':>8}", rule]
    lines += [f"{name:<{width}}  {value:>8}" for name, value in rows]
    lines += [rule, ""]

    # Judge the share against its limit
    over = args.max_slvt_pct is not None and share > args.max_slvt_pct
    if args.max_slvt_pct is not None:
        lines += [f"SLVT share {share:.1f}% of {total} standard cells, limit {args.max_slvt_pct:g}%, "
                  f"{'FAIL' if over else 'PASS'}", ""]
    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text)
    if over:
        sys.exit(f"tile_cells: SLVT share {share:.1f}% is above {args.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()
