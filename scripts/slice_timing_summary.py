#!/usr/bin/env python3
"""Setup violations of the slice grouped by unit, from an endpoint report."""

import argparse
import re
import sys

# One endpoint line of 'report_checks -format end': pin, its cell, required, arrival, slack, state
ENDPOINT = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$")


def unit_of(pin, depth):
    """Instance path of the endpoint, cut to depth levels, without bus indices."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else "(port)"
    parts = re.sub(r"\\?\[\d+\\?\]", "", instance).split(".")
    if len(parts) > depth:
        parts = parts[:depth]
    else:
        parts[-1] = re.sub(r"_reg$", "", parts[-1])
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format end output")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels to group by")
    parser.add_argument("--output", help="also write the table here")
    args = parser.parse_args()

    units = {}
    endpoints = 0
    no_paths = False
    with open(args.report) as report:
        for line in report:
            no_paths = no_paths or line.strip() == "No paths found."
            match = ENDPOINT.match(line.strip())
            if not match:
                continue
            endpoints += 1
            pin, slack, state = match.group(1), float(match.group(4)), match.group(5)
            if state != "VIOLATED":
                continue
            unit = unit_of(pin, args.depth)
            count, worst, total = units.get(unit, (0, 0.0, 0.0))
            units[unit] = (count + 1, min(worst, slack), total + slack)
    if endpoints == 0 and not no_paths:
        sys.exit(f"slice_timing_summary: no endpoint lines in {args.report}")

    lines = [f"{'worst ps':>9}  {'TNS ps':>11}  {'endpoints':>9}  unit"]
    for unit, (count, worst, total) in sorted(units.items(), key=lambda item: item[1][1]):
        lines.append(f"{worst:9.1f}  {total:11.1f}  {count:9d}  {unit}")
    violated = sum(count for count, _, _ in units.values())
    lines.append(f"{violated} of {endpoints} endpoints in the report violate setup")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.output:
        with open(args.output, "w") as out:
            out.write(table)


if __name__ == "__main__":
    main()
