#!/usr/bin/env python3
# Pin order of a placed design

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")


# Pins, read inside openroad -python

def read_design(args):
    try:
        import odb
    except ImportError:
        sys.exit("pin order: run this under openroad -no_splash -exit -python")

    for path in [args.db or args.def_file] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"pin order: there is no {path}")
    db = odb.dbDatabase.create()
    if args.db:
        print(f"pin order: reading {args.db}", flush=True)
        odb.read_db(db, str(args.db))
    else:
        for lef in args.lef:
            odb.read_lef(db, str(lef))
        print(f"pin order: reading {args.def_file}", flush=True)
        odb.read_def(db.getTech(), str(args.def_file))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"pin order: {args.db or args.def_file} holds no block")
    return chip.getBlock()


def pin_shapes(block):
    # One entry a pin shape of each signal port, in dbu.
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    shapes, ports, supplies = [], [], 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            continue
        name = term.getName()
        ports.append(name)
        for bpin in term.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shapes.append({"port": name, "layer": layer.getName() if layer else "none",
                               "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
    return die_box, shapes, ports, supplies, block.getDbUnitsPerMicron()


# Judgement

class Items:
    def __init__(self):
        self.failed = []

    def fail(self, name, text):
        self.failed.append(name)
        print(f"FAIL  {name}: {text}", flush=True)

    def summary(self, check, text):
        faults = [name for name in self.failed if name.startswith(check + "/") or name == check]
        status = "FAIL" if faults else "PASS"
        print(f"{status:<5} {check}: {text}" + (f", {len(faults)} failed" if faults else ""), flush=True)


def touched_edges(box, die):
    edges = []
    if box[3] == die[3]:
        edges.append("north")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[0] == die[0]:
        edges.append("west")
    return edges


def along(shape):
    # Position along its edge: west to east on north and south, south to north on west and east.
    box = shape["box"]
    if shape["edge"] in ("north", "south"):
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (None, None)


def check_edges(items, die, shapes, ports, allowed):
    by_port = {port: [] for port in ports}
    for shape in shapes:
        edges = touched_edges(shape["box"], die)
        shape["edge"] = edges[0] if len(edges) == 1 else "corner" if edges else "inside"
        by_port[shape["port"]].append(shape)
    for port, found in sorted(by_port.items()):
        edges = sorted({shape["edge"] for shape in found})
        if not found:
            items.fail(f"edge/{port}", "no placed pin")
        elif len(edges) != 1 or edges[0] not in EDGES:
            places = {"corner": "at a corner, on two edges", "inside": "off every edge"}
            items.fail(f"edge/{port}", " and ".join("a pin " + places.get(edge, f"on the {edge} edge") for edge in edges))
        elif edges[0] not in allowed:
            items.fail(f"edge/{port}", f"on the {edges[0]} edge, where this level has no ports")
    counts = {edge: sum(1 for shape in shapes if shape["edge"] == edge) for edge in EDGES}
    items.summary("edge", f"{len(ports)} ports, each on exactly one of the edges {', '.join(allowed)} "
                  f"(north {counts['north']}, east {counts['east']}, south {counts['south']}, west {counts['west']})")


def check_overlaps(items, shapes):
    by_layer = {}
    for shape in shapes:
        by_layer.setdefault(shape["layer"], []).append(shape)
    for layer, group in sorted(by_layer.items()):
        group.sort(key=lambda shape: shape["box"][0])
        for index, one in enumerate(group):
            for two in group[index + 1:]:
                if two["box"][0] >= one["box"][2]:
                    break
                if one["port"] == two["port"]:
                    continue
                a, b = one["box"], two["box"]
                if a[1] < b[3] and b[1] < a[3]:
                    first, second = sorted((one["port"], two["port"]))
                    items.fail(f"overlap/{first}+{second}", f"pins overlap on {layer}")
    items.summary("overlap", f"{len(shapes)} pin shapes on {len(by_layer)} layers, no two of different ports overlapping")


def check_bit_order(items, shapes, bit0_first):
    buses = {}
    for shape in shapes:
        bus, bit = bus_bit(shape["port"])
        if bus is not None and shape["edge"] in EDGES:
            buses.setdefault((bus, shape["edge"]), []).append((bit, along(shape)))
    for (bus, edge), bits in sorted(buses.items()):
        if len(bits) < 2:
            continue
        places = [place for _, place in sorted(bits)]
        steps = [second - first for first, second in zip(places, places[1:])]
        rising, falling = all(step > 0 for step in steps), all(step < 0 for step in steps)
        low = min(bit for bit, _ in bits)
        if not (rising or falling):
            items.fail(f"order/{bus}", f"{len(bits)} bits on the {edge} edge out of order")
        elif edge in bit0_first and not rising:
            items.fail(f"order/{bus}", f"{len(bits)} bits on the {edge} edge with bit {low} last, planned first")
    items.summary("order", f"{len(buses)} buses, each in bit order along its edge"
                  + (f", bit 0 first on {', '.join(bit0_first)}" if bit0_first else ""))


def check_interface_order(items, shapes, orders):
    for edge, prefixes in orders.items():
        spans = []
        for prefix in prefixes:
            places = [along(shape) for shape in shapes if shape["port"].startswith(prefix) and shape["edge"] == edge]
            if not places:
                items.fail(f"interfaces/{edge}", f"no {prefix}* pins on the {edge} edge")
                continue
            spans.append((min(places), max(places), prefix))
        spans.sort()
        found = [prefix for _, _, prefix in spans]
        apart = all(west[1] < east[0] for west, east in zip(spans, spans[1:]))
        if len(spans) == len(prefixes) and (found != prefixes or not apart):
            items.fail(f"interfaces/{edge}", f"found {', '.join(found)}{'' if apart else ', interleaved'}, "
                       f"planned {', '.join(prefixes)}")
    if orders:
        items.summary("interfaces", "; ".join(f"{', '.join(prefixes)} in this order along the {edge} edge"
                                              for edge, prefixes in orders.items()))


# Pin order file

def write_order(path, shapes, dbu):
    placed = [shape for shape in shapes if shape["edge"] in EDGES]
    placed.sort(key=lambda shape: (EDGES.index(shape["edge"]), along(shape), shape["port"]))
    index = {}
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "edge", "index", "layer", "x_um", "y_um"])
        for shape in placed:
            position = index.get(shape["edge"], 0)
            index[shape["edge"]] = position + 1
            box = shape["box"]
            writer.writerow([shape["port"], shape["edge"], position, shape["layer"],
                             f"{(box[0] + box[2]) / 2 / dbu:.3f}", f"{(box[1] + box[3]) / 2 / dbu:.3f}"])
    print(f"pin order: wrote {path}, {len(placed)} pins", flush=True)


def parse_orders(pairs):
    orders = {}
    for pair in pairs:
        edge, _, prefixes = pair.partition("=")
        if edge not in EDGES or not prefixes:
            raise SystemExit(f"pin order: --order {pair} is not EDGE=PREFIX,PREFIX")
        orders[edge] = prefixes.split(",")
    return orders


def main():
    parser = argparse.ArgumentParser(description="Write and check the pin order of a placed design.")
    parser.add_argument("--db", help="database")
    parser.add_argument("--def", dest="def_file", help="DEF, in place of --db")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read ahead of --def")
    parser.add_argument("--out", required=True, help="pin order CSV")
    parser.add_argument("--edges", default=",".join(EDGES), help="edges that may hold ports, comma separated")
    parser.add_argument("--bit0-first", default="", help="edges on which bit 0 must come first, comma separated")
    parser.add_argument("--order", action="append", default=[], help="EDGE=PREFIX,PREFIX: interfaces in order along an edge")
    parser.add_argument("--expect-failures", help="file of the items that must fail, and no others")
    args = parser.parse_args()
    if bool(args.db) == bool(args.def_file):
        parser.error("give --db or --def")

    # Read the pins
    block = read_design(args)
    die, shapes, ports, supplies, dbu = pin_shapes(block)
    print(f"pin order: {block.getName()}, {len(ports)} signal ports, {supplies} supply ports left out", flush=True)

    # Check them against the plan
    items = Items()
    allowed = [edge for edge in args.edges.split(",") if edge]
    check_edges(items, die, shapes, ports, allowed)
    check_overlaps(items, shapes)
    check_bit_order(items, shapes, [edge for edge in args.bit0_first.split(",") if edge])
    check_interface_order(items, shapes, parse_orders(args.order))

    # Write the order
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_order(args.out, shapes, dbu)

    # Judge a bad input by its listed faults
    if args.expect_failures:
        expected = {line.strip() for line in Path(args.expect_failures).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        seen = set(items.failed)
        for name in sorted(expected - seen):
            print(f"pin order: expected {name} to fail, and it did not")
        for name in sorted(seen - expected):
            print(f"pin order: {name} failed, and was not expected to")
        good = expected == seen
        print(f"pin order: bad input {'caught' if good else 'NOT caught as expected'}: "
              f"{len(expected & seen)} of {len(expected)} expected failures, {len(seen - expected)} others", flush=True)
        return 0 if good else 1
    print(f"pin order: {'FAIL' if items.failed else 'PASS'}, {len(items.failed)} items failed", flush=True)
    return 1 if items.failed else 0


if __name__ == "__main__":
    sys.exit(main())
