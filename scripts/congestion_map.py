#!/usr/bin/env python3
"""Congestion map of the tile by region."""

import argparse
import re
import sys
from collections import defaultdict

VIOLATION = re.compile(r"^violation type:\s*(Horizontal|Vertical) congestion\s*$")
SOURCES = re.compile(r"^\s*srcs:")
INFORMATION = re.compile(
    r"^\s*(?:comment|congestion information):\s*capacity:\s*(\d+)\s+usage:\s*(\d+)\s+overflow:\s*(\d+)\s*$")
BOX = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s+(\S+)\s*$")
# The report gives the 2D grid, whose layer is "-", and stops at 10,000
# gcells a direction, so its sums are a lower bound. The router's log gives
# the whole overflow by layer.


def fail(message):
    print(f"congestion map: FAIL {message}")
    sys.exit(1)


def read_regions(path):
    boxes = {}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "units":
                dbu = float(fields[1])
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            boxes[fields[0]] = tuple(float(value) for value in fields[1:])
    slices = {name: box for name, box in boxes.items() if name.startswith("u_slice_")}
    if "die" not in boxes or len(slices) != 8 or dbu is None:
        fail(f"{path}: expected the die and 8 slices, found {sorted(boxes)}")
    south = [box for name, box in slices.items() if int(name.rsplit("_", 1)[1]) < 4]
    north = [box for name, box in slices.items() if int(name.rsplit("_", 1)[1]) >= 4]
    die = boxes["die"]
    bands = [
        ("strip", max(box[3] for box in north), die[3]),
        ("north row", min(box[1] for box in north), max(box[3] for box in north)),
        ("spine", max(box[3] for box in south), min(box[1] for box in north)),
        ("south row", min(box[1] for box in south), max(box[3] for box in south)),
    ]
    return die, slices, bands, dbu


def read_report(path):
    overflows = []
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                entry = {"direction": match.group(1)}
                continue
            if entry is None:
                fail(f"{path}:{number}: line outside a violation {line.rstrip()!r}")
            if SOURCES.match(line):
                continue
            match = INFORMATION.match(line)
            if match:
                entry["overflow"] = int(match.group(3))
                continue
            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                entry["box"] = (x1, y1, x2, y2)
                entry["layer"] = match.group(5)
                if "overflow" not in entry:
                    fail(f"{path}:{number}: box without congestion information")
                overflows.append(entry)
                entry = None
                continue
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    return overflows


def read_guides(path, dbu):
    guides = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text == "(":
                continue
            if text == ")":
                net = None
                continue
            fields = text.split()
            if len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) == 5 and net is not None:
                x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
                guides.append((net, fields[4], x1, y1, x2, y2))
                continue
            fail(f"{path}:{number}: unparsed line {text!r}")
    return guides


def band_of(bands, y):
    for name, low, high in bands:
        if low <= y < high:
            return name
    return "margin"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--bin", type=float, default=100.0, help="column width in um")
    args = parser.parse_args()

    die, slices, bands, dbu = read_regions(args.regions)
    overflows = read_report(args.report)
    print(f"congestion map: {len(overflows)} congested gcells in {args.report}")

    # Sum overflow by band, column and layer
    columns = int(die[2] // args.bin) + 1
    table = defaultdict(lambda: [0] * columns)
    totals = defaultdict(int)
    for entry in overflows:
        x1, y1, x2, y2 = entry["box"]
        band = band_of(bands, (y1 + y2) / 2)
        column = int(((x1 + x2) / 2) // args.bin)
        table[(band, entry["layer"])][column] += entry["overflow"]
        totals[entry["layer"]] += entry["overflow"]
    header = "band       layer  " + " ".join(f"{int(c * args.bin):>6}" for c in range(columns))
    print(header)
    for band, _, _ in bands + [("margin", 0, 0)]:
        for layer in sorted({key[1] for key in table}):
            row = table.get((band, layer))
            if row and any(row):
                print(f"{band:<10} {layer:<6} " + " ".join(f"{value:>6}" for value in row))
    print("overflow by layer: " + ", ".join(f"{layer} {value}" for layer, value in sorted(totals.items())))
    print(f"overflow total: {sum(totals.values())}")

    # Count guide length over the slices by layer
    if args.guides:
        guides = read_guides(args.guides, dbu)
        over = defaultdict(float)
        nets = defaultdict(set)
        for net, layer, x1, y1, x2, y2 in guides:
            for box in slices.values():
                width = min(x2, box[2]) - max(x1, box[0])
                height = min(y2, box[3]) - max(y1, box[1])
                if width > 0 and height > 0:
                    over[layer] += max(width, height)
                    nets[layer].add(net)
        print(f"guides: {len(guides)} boxes")
        for layer in sorted(over):
            print(f"guides over slices on {layer}: {over[layer]:.0f} um, {len(nets[layer])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
