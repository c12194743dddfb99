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


def read_arrivals(path):
    """Return {corner: {kind: {pin: ps}}} from a table of clock arrivals."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"clock_report: cannot read {path}: {error}")
    table = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"clock_report: {path}:{number}: expected corner, kind, pin and ps")
        corner, kind, pin, value = fields
        try:
            time = float(value)
        except ValueError:
            raise SystemExit(f"clock_report: {path}:{number}: '{value}' is not a time")
        table.setdefault(corner, {}).setdefault(kind, {})[pin] = time
    if not table:
        raise SystemExit(f"clock_report: {path}: no arrival")
    return table


def summarize_arrivals(table, limit):
    """Lines of insertion delay and skew for each corner."""
    lines = []
    for corner in sorted(c for c in table if c != "all"):
        kinds = table[corner]
        ports = kinds.get("port", {})
        registers = list(kinds.get("register", {}).values()) + list(ports.values())
        if not registers or not ports:
            raise SystemExit(f"clock_report: no clk register or no port register at {corner}")
        mean = statistics.mean(registers)
        port_mean = statistics.mean(ports.values())
        outside = [pin for pin, time in ports.items() if abs(time - mean) > limit]
        latest = max(ports, key=ports.get)
        lines += [
            f"{corner} clk registers          {len(registers)}",
            f"{corner} insertion mean ps      {mean:.1f}",
            f"{corner} insertion min ps       {min(registers):.1f}",
            f"{corner} insertion max ps       {max(registers):.1f}",
            f"{corner} skew ps                {max(registers) - min(registers):.1f}",
            f"{corner} port registers         {len(ports)}",
            f"{corner} port mean ps           {port_mean:.1f}",
            f"{corner} port skew ps           {max(ports.values()) - min(ports.values()):.1f}",
            f"{corner} port worst from mean   {max(abs(t - mean) for t in ports.values()):.1f} ps ({latest})",
            f"{corner} ports over {limit:.1f} ps  {len(outside)}",
        ]
        for pin, time in sorted(kinds.get("slice", {}).items()):
            lines.append(f"{corner} slice {pin}  {time:.1f} ps, {time - mean:+.1f} ps from the register mean")
        management = kinds.get("management", {})
        if management:
            lines.append(f"{corner} mclk registers {len(management)}, "
                         f"skew {max(management.values()) - min(management.values()):.1f} ps")
    slews = table.get("all", {}).get("slew", {})
    if slews:
        worst = max(slews, key=slews.get)
        lines.append(f"mclk clock pin slew, worst corner, max ps  {slews[worst]:.1f} ({worst})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format full_clock output, one path per clock pin")
    parser.add_argument("--macro", default="u_macro", help="name part that marks a macro's clock pin")
    parser.add_argument("--arrivals", action="store_true",
                        help="the report is a table of corner, kind, pin and arrival in ps")
    parser.add_argument("--limit", type=float, default=41.7,
                        help="port register window about the mean, in ps")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    print(f"clock_report: reading {args.report}")
    if args.arrivals:
        text = "\n".join(summarize_arrivals(read_arrivals(args.report), args.limit)) + "\n"
        print(text, end="")
        if args.output:
            with open(args.output, "w") as stream:
                stream.write(text)
        return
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
