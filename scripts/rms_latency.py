#!/usr/bin/env python3
"""RMS loop latency check."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE rms_latency_cycles (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's RMS loop latency to its limit.")
    parser.add_argument("log", help="bench log of the workload run")
    parser.add_argument("--max-cycles", type=int, default=24)
    args = parser.parse_args()

    # Read the bench log
    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit(f"rms_latency: FAIL, cannot read {args.log}: {error}")

    # Find the figure line
    values = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    if not values:
        sys.exit(f"rms_latency: FAIL, no 'FIGURE rms_latency_cycles' line in {args.log}")
    latency = max(values)
    print(f"rms_latency: {args.log}: {latency} cycles, limit {args.max_cycles}")

    # Compare with the limit
    if latency > args.max_cycles:
        sys.exit(f"rms_latency: FAIL, {latency} cycles is above {args.max_cycles}")
    print("rms_latency: PASS")


if __name__ == "__main__":
    main()
