#!/usr/bin/env python3
"""Clock insertion delay and skew from OpenSTA path reports."""

import argparse
import re
import statistics
import sys

START = re.compile(r"^Startpoint:\s+(\S+)")
NETWORK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+clock network delay \((propagated|ideal)\)")


def parse(path):
    """Return {startpoint: (insertion delay, kind)} for every path in the report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"clock_report: cannot read {path}: {error}")
    arrivals = {}
    current = None
    for number, line in enumerate(lines, 1):
        start = START.match(line)
        if start:
            if current is not None:
                raise SystemExit(f"clock_report: {path}:{number}: no clock network delay for {current}")
            current = start.group(1)
            continue
        network = NETWORK.match(line)
        if network and current is not None:
            arrivals[current] = (float(network.group(1)), network.group(3))
            current = None
    if current is not None:
        raise SystemExit(f"clock_report: {path}: no clock network delay for {current}")
    if not arrivals:
        raise SystemExit(f"clock_report: {path}: no path with a clock network delay")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format full_clock output, one path per clock pin")
    parser.add_argument("--macro", default="u_macro", help="name part that marks a macro's clock pin")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    print(f"clock_report: reading {args.report}")
    arrivals = parse(args.report)
    ideal = [name for name, (_, kind) in arrivals.items() if kind != "propagated"]
    if ideal:
        raise SystemExit(f"clock_report: {len(ideal)} ideal clock arrivals, first {ideal[0]}")
    registers = {n: d for n, (d, _) in arrivals.items() if args.macro not in n}
    macros = {n: d for n, (d, _) in arrivals.items() if args.macro in n}
    if not registers:
        raise SystemExit("clock_report: no register in the report")

    values = list(registers.values())
    mean = statistics.mean(values)
    lines = [
        f"port registers      {len(values)}",
        f"insertion mean ps   {mean:.1f}",
        f"insertion min ps    {min(values):.1f}",
        f"insertion max ps    {max(values):.1f}",
        f"skew ps             {max(values) - min(values):.1f}",
    ]
    for name, delay in sorted(macros.items()):
        lines.append(f"macro {name}  {delay:.1f} ps, {delay - mean:+.1f} ps from the register mean")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
