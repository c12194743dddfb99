#!/usr/bin/env python3
"""IR drop shares of slice and tile."""

import argparse
import json
import re
import sys
from pathlib import Path

# Item text of the ir check, such as "0.61 % (at most 1), 4.27 mV at u_x (12.3, 45.6)"
DROP_TEXT = re.compile(r"^(?P<pct>\S+) % \(at most (?P<bar>\S+)\), (?P<mv>\S+) mV at (?P<where>\S+) \((?P<x>\S+), (?P<y>\S+)\)$")


class Failure(Exception):
    pass


def read_drops(report, supply, tolerance):
    """Worst drop of each supply net, in percent and millivolts, from one sign-off report."""
    try:
        with open(report) as stream:
            data = json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {report}: {error.strerror}") from None
    except ValueError as error:
        raise Failure(f"{report} is not JSON: {error}") from None

    # Find the ir check
    checks = data.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise Failure(f"{report} has no ir check")
    check = checks["ir"]
    items = check.get("items") or []
    if not items:
        raise Failure(f"{report}: the ir check has no items")

    # Read each rail
    drops = {}
    for item in items:
        name, status, text = item.get("name", ""), item.get("status"), item.get("text", "")
        # Skip sign-off's verdict on a pending row, which holds no drop
        if name == "pending/*":
            continue
        if not name.startswith("drop/"):
            raise Failure(f"{report}: ir item {name!r} is not a drop")
        if status == "error":
            raise Failure(f"{report}: {name} was not measured: {text}")
        match = DROP_TEXT.match(text)
        if not match:
            raise Failure(f"{report}: {name} text does not parse: {text!r}")
        try:
            pct, mv = float(match["pct"]), float(match["mv"])
        except ValueError:
            raise Failure(f"{report}: {name} text does not parse: {text!r}") from None
        rail = name.removeprefix("drop/")
        if rail in drops:
            raise Failure(f"{report}: {name} appears twice")

        # Check the supply behind the share
        if pct > 0:
            volts = mv / 1e3 / (pct / 100)
            if abs(volts - supply) > tolerance * supply:
                raise Failure(f"{report}: {name} gives {mv} mV as {pct}%, so a supply of {volts:.3f} V, not {supply} V")
        drops[rail] = (pct, mv, match["where"])

    # Compare with the check's figure
    figure = check.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        raise Failure(f"{report}: the ir check has no figure ir_drop_pct")
    worst = max(pct for pct, _, _ in drops.values())
    if abs(value - worst) > 1e-3 * max(1.0, abs(value)):
        raise Failure(f"{report}: ir_drop_pct is {value}, but the worst rail is {worst}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold each rail's static drop to its share at slice and tile level.")
    parser.add_argument("--slice-out", default="build/signoff/slice", help="the slice's sign-off folder")
    parser.add_argument("--tile-out", default="build/signoff/tile-base", help="the tile's sign-off folder")
    parser.add_argument("--slice-limit", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--tile-limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the power corner")
    parser.add_argument("--tolerance", type=float, default=0.02, help="share of the supply that the items may imply apart")
    args = parser.parse_args()

    # Read both levels
    levels = {}
    try:
        for level, folder in (("slice", args.slice_out), ("tile", args.tile_out)):
            report = Path(folder) / "report.json"
            print(f"ir_share: reading {report}")
            levels[level] = read_drops(report, args.supply, args.tolerance)
    except Failure as error:
        print(f"ir_share: FAIL, {error}")
        return 1

    # Pair the rails
    problems = []
    rails = sorted(set(levels["slice"]) | set(levels["tile"]))
    for rail in rails:
        for level in levels:
            if rail not in levels[level]:
                problems.append(f"{rail} has no drop at the {level} level")

    # Judge each share
    rows = [("rail", "level", "drop %", "drop mV", "limit %", "worst at", "result")]
    for rail in rails:
        total_pct, total_mv, complete = 0.0, 0.0, True
        for level, limit in (("slice", args.slice_limit), ("tile", args.tile_limit)):
            if rail not in levels[level]:
                complete = False
                rows.append((rail, level, "-", "-", f"{limit:g}", "-", "FAIL"))
                continue
            pct, mv, where = levels[level][rail]
            total_pct += pct
            total_mv += mv
            result = "pass" if pct <= limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{rail} drops {pct:g}% in the {level}, over {limit:g}%")
            rows.append((rail, level, f"{pct:.4g}", f"{mv:.4g}", f"{limit:g}", where, result))
        if complete:
            result = "pass" if total_pct <= args.total_limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{rail} drops {total_pct:.4g}% over both levels, over {args.total_limit:g}%")
            rows.append((rail, "sum", f"{total_pct:.4g}", f"{total_mv:.4g}", f"{args.total_limit:g}", "-", result))

    # Print the table
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"ir_share: FAIL, {problem}")
    if problems:
        return 1
    print("ir_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
