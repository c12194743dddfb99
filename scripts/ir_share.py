#!/usr/bin/env python3
"""IR drop shares of slice and tile."""

import argparse
import collections
import csv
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


# Instance names of the slices in the tile
SLICE_NAME = re.compile(r"u_slice_\d+")

# Farthest that a strip node may stand from a slice centre (0.1 um in 0.1 nm units)
SNAP = 1000

# Columns of the ir check's maps
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_pins(lef, master):
    """The macro's size and, for each supply net, its use, pin layer, pin width and strip direction."""
    try:
        text = Path(lef).read_text()
    except OSError as error:
        raise Failure(f"cannot read {lef}: {error.strerror}") from None
    macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failure(f"{lef} has no macro {master}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro[1], re.M)
    if not size:
        raise Failure(f"{lef}: {master} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro[1], re.M | re.S):
        use = re.search(r"USE (POWER|GROUND)", pin[2])
        if not use:
            continue
        shapes = set()
        layer = None
        for line in pin[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                try:
                    x0, y0, x1, y1 = map(float, words[1:5])
                except ValueError:
                    raise Failure(f"{lef}: a shape of the pin {pin[1]} does not parse: {line.strip()!r}") from None
                horizontal = x1 - x0 > y1 - y0
                shapes.add((layer, round(min(x1 - x0, y1 - y0), 4), horizontal))
        if len(shapes) != 1:
            raise Failure(f"{lef}: the pin {pin[1]} of {master} has {len(shapes)} kinds of shape, not one layer of strips")
        pins[pin[1]] = (use[1], *shapes.pop())
    return (float(size[1]), float(size[2])), pins


def read_sheet_ohms(ir_folder, net, layer):
    """The pin layer's sheet resistance that the ir check gave its solver."""
    script = Path(ir_folder) / f"{net}.tcl"
    try:
        text = script.read_text()
    except OSError as error:
        raise Failure(f"cannot read {script}: {error.strerror}") from None
    match = re.search(rf'set ::so::ohms \[list [^\]]*"{re.escape(layer)}" "([^"]+)"', text)
    try:
        return float(match[1])
    except (TypeError, ValueError):
        raise Failure(f"{script} gives no resistance for {layer}") from None


def open_map(path, header):
    """A reader over one of the ir check's maps, past its header."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    reader = csv.reader(stream)
    if next(reader, None) != header:
        stream.close()
        raise Failure(f"{path} does not begin with the ir check's header")
    return stream, reader


def read_voltages(ir_folder, net, supply):
    """Each slice's node and voltage, and the tile cell with the worst drop."""
    path = Path(ir_folder) / f"{net}.voltage.csv"
    stream, reader = open_map(path, VOLTAGE_HEADER)
    slices, worst_cell, rows = {}, None, 0
    with stream:
        for row in reader:
            try:
                name, x, y, volts = row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Failure(f"{path}: row {rows + 2} does not parse: {row!r}") from None
            rows += 1
            if SLICE_NAME.fullmatch(name):
                slices[name] = (x, y, volts)
            elif worst_cell is None or abs(supply - volts) > worst_cell[0]:
                worst_cell = (abs(supply - volts), name, x, y)
    if not slices:
        raise Failure(f"{path} holds no slice")
    if worst_cell is None:
        raise Failure(f"{path} holds no tile cell")
    print(f"ir_share: {path}: {rows} pins, {len(slices)} slices")
    return slices, worst_cell


def read_pin_segments(ir_folder, net, layer):
    """The solver's segments that touch the pin layer, as neighbours of each node with their currents."""
    path = Path(ir_folder) / f"{net}.current.csv"
    stream, reader = open_map(path, CURRENT_HEADER)
    neighbours = collections.defaultdict(list)
    with stream:
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Failure(f"{path}: row {number} does not parse: {row!r}")
            if layer not in (row[0], row[3]):
                continue
            try:
                first = (row[0], round(float(row[1]) * 1e4), round(float(row[2]) * 1e4))
                second = (row[3], round(float(row[4]) * 1e4), round(float(row[5]) * 1e4))
                amperes = abs(float(row[6]))
            except ValueError:
                raise Failure(f"{path}: row {number} does not parse: {row!r}") from None
            neighbours[first].append((second, amperes))
            neighbours[second].append((first, amperes))
    if not neighbours:
        raise Failure(f"{path} has no segment on {layer}")
    return neighbours


def supply_pin_drops(slices, neighbours, supply, size, pin, ohms):
    """The worst drop at the nodes where the tile's vias land on each slice's supply pins.

    The solver draws a slice's whole current at the centre of each pin strip,
    and the map gives that node's voltage. Walking out along each strip, each
    segment's current times its resistance gives the next node, and the
    current's sense at every node is the one that balances the currents there.
    """
    _, layer, width, horizontal = pin
    along, across = (1, 2) if horizontal else (2, 1)
    drops = {}
    for name, (x, y, volts) in sorted(slices.items()):
        centre = (round(x * 1e4), round(y * 1e4))
        reach = round((size[1] if horizontal else size[0]) / 2 * 1e4)
        # Take each strip's node nearest the centre
        # The solver puts the slice's node on a via of the tile where one
        # stands within a few tens of nanometres of the centre.
        nearest = {}
        for node in neighbours:
            offset = abs(node[along] - centre[along - 1])
            if (node[0] == layer and offset <= SNAP and abs(node[across] - centre[across - 1]) <= reach
                    and (node[across] not in nearest or offset < nearest[node[across]][0])):
                nearest[node[across]] = (offset, node)
        starts = [node for _, node in nearest.values()]
        if not starts:
            raise Failure(f"{name}: the voltage map has no {layer} node at the centre of its pin strips")
        worst, landings = None, 0
        for start in starts:
            for sense in (-1, 1):
                node, inner, drop = start, None, abs(supply - volts)
                while True:
                    strip = [(other, amperes) for other, amperes in neighbours[node] if other[0] == layer
                             and other[across] == node[across] and (other[along] - node[along]) * sense > 0]
                    outer = min(strip, key=lambda entry: abs(entry[0][along] - node[along])) if strip else (None, 0.0)
                    vertical = sum(amperes for other, amperes in neighbours[node] if other[0] != layer)

                    # Balance the currents at this node
                    if inner is None:
                        flow = outer[1]
                    else:
                        options = [(abs(inner - a * outer[1] - b * vertical), a * outer[1])
                                   for a in (1, -1) for b in (1, -1)]
                        error, flow = min(options)
                        if error > 2e-3 * max(abs(inner), outer[1], vertical) + 1e-9:
                            raise Failure(f"{name}: the currents at the {layer} node ({node[1] / 1e4:g}, "
                                          f"{node[2] / 1e4:g}) do not balance")
                    if vertical > 0 and node != start:
                        landings += 1
                        if worst is None or drop > worst[0]:
                            worst = (drop, node[1] / 1e4, node[2] / 1e4)
                    if outer[0] is None:
                        break

                    # Step to the next node out
                    length = abs(outer[0][along] - node[along]) / 1e4
                    drop -= flow * ohms * length / width
                    node, inner = outer[0], flow
        if worst is None:
            raise Failure(f"{name}: no via of the tile lands on its {layer} pins")
        drops[name] = (worst[0], worst[1], worst[2], landings, abs(supply - volts))
    return drops


def read_pin_drops(tile_ir, net, supply, size, pins, tile_drop):
    """Worst drop at the slices' supply pins and over the tile's own cells, with their places."""
    if net not in pins:
        raise Failure(f"the slice LEF has no supply pin {net}")
    layer = pins[net][1]
    ohms = read_sheet_ohms(tile_ir, net, layer)
    slices, worst_cell = read_voltages(tile_ir, net, supply)
    drops = supply_pin_drops(slices, read_pin_segments(tile_ir, net, layer), supply, size, pins[net], ohms)

    # Tie the map to the tile's report
    worst_node = max(max(entry[4] for entry in drops.values()), worst_cell[0])
    if abs(worst_node * 1e3 - tile_drop) > max(0.05, 0.005 * tile_drop):
        raise Failure(f"{net}: the voltage map's worst drop is {worst_node * 1e3:.3f} mV, "
                      f"but the tile's report gives {tile_drop} mV")
    for name, (drop, x, y, landings, centre) in drops.items():
        print(f"ir_share: {net} {name}: {drop * 1e3:.2f} mV at the worst of {landings} via landings "
              f"({x:g}, {y:g}), {centre * 1e3:.2f} mV at its centre node")
    name = max(drops, key=lambda entry: drops[entry][0])
    drop, x, y, _, _ = drops[name]
    return (drop, f"{name} ({x:g}, {y:g})"), (worst_cell[0], f"{worst_cell[1]} ({worst_cell[2]:g}, {worst_cell[3]:g})")


def main():
    parser = argparse.ArgumentParser(description="Hold each rail's static drop to its share at slice and tile level.")
    parser.add_argument("--slice-out", default="build/signoff/slice", help="the slice's sign-off folder")
    parser.add_argument("--tile-out", default="build/signoff/tile-base", help="the tile's sign-off folder")
    parser.add_argument("--slice-lef", default="build/slice/views/mla_slice.lef", help="the slice's LEF view")
    parser.add_argument("--slice-master", default="mla_slice", help="the slice's macro in that LEF")
    parser.add_argument("--slice-limit", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--tile-limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the power corner")
    parser.add_argument("--tolerance", type=float, default=0.02, help="share of the supply that the items may imply apart")
    args = parser.parse_args()

    # Read both levels' reports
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

    # Read the tile's voltage map at the slices' supply pins
    # Sign-off draws each slice's whole current at one node at its centre, so
    # the tile's share is taken where its vias land on the slice's M6 pins.
    pins, cells = {}, {}
    try:
        print(f"ir_share: reading {args.slice_lef}")
        size, pin_shapes = read_pins(args.slice_lef, args.slice_master)
        for rail in rails:
            if rail not in levels["tile"]:
                continue
            supply = args.supply if pin_shapes.get(rail, ("POWER",))[0] == "POWER" else 0.0
            pins[rail], cells[rail] = read_pin_drops(Path(args.tile_out) / "ir", rail, supply, size, pin_shapes,
                                                     levels["tile"][rail][1])
    except Failure as error:
        print(f"ir_share: FAIL, {error}")
        return 1

    # Judge each share
    rows = [("rail", "level", "drop %", "drop mV", "limit %", "worst at", "result")]
    for rail in rails:
        if rail in levels["slice"]:
            pct, mv, where = levels["slice"][rail]
            result = "pass" if pct <= args.slice_limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{rail} drops {pct:g}% in the slice, over {args.slice_limit:g}%")
            rows.append((rail, "slice", f"{pct:.4g}", f"{mv:.4g}", f"{args.slice_limit:g}", where, result))
        else:
            rows.append((rail, "slice", "-", "-", f"{args.slice_limit:g}", "-", "FAIL"))
        if rail not in levels["tile"]:
            rows.append((rail, "tile pins", "-", "-", f"{args.tile_limit:g}", "-", "FAIL"))
            continue
        for level, (volts, where) in (("tile pins", pins[rail]), ("tile cells", cells[rail])):
            pct = 100 * volts / args.supply
            result = "pass" if pct <= args.tile_limit else "FAIL"
            if result == "FAIL":
                place = "at the slices' supply pins" if level == "tile pins" else "at the tile's cells"
                problems.append(f"{rail} drops {pct:.3g}% {place}, over {args.tile_limit:g}%")
            rows.append((rail, level, f"{pct:.4g}", f"{volts * 1e3:.4g}", f"{args.tile_limit:g}", where, result))
        pct, mv, where = levels["tile"][rail]
        rows.append((rail, "tile node", f"{pct:.4g}", f"{mv:.4g}", "-", where, "not judged"))
        if rail in levels["slice"]:
            total = levels["slice"][rail][0] + 100 * pins[rail][0] / args.supply
            total_mv = levels["slice"][rail][1] + 1e3 * pins[rail][0]
            result = "pass" if total <= args.total_limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{rail} drops {total:.4g}% over both levels at the supply pins, over {args.total_limit:g}%")
            rows.append((rail, "sum", f"{total:.4g}", f"{total_mv:.4g}", f"{args.total_limit:g}", "-", result))

    # Print the table
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("ir_share: the tile node row is sign-off's figure, the slice's whole current at its centre; "
          "the tile's share is judged at the supply pins and cells")
    for problem in problems:
        print(f"ir_share: FAIL, {problem}")
    if problems:
        return 1
    print("ir_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
