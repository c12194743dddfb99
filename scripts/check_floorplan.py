#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"

# Floorplan targets by level
TARGETS = {
    "slice": {
        "utilization_pct": 54.0,
        "utilization_tolerance_pct": 1.0,
        "aspect": 1.5,
        "aspect_tolerance_pct": 5.0,
        "top_routing_layer": "M6",
        "top_supply_layer": "M6",
        "macros": {"fakeram_256x128": 4, "fakeram_256x64": 2},
        "pin_channel_um": 12.0,
        "pin_channel_tolerance_um": 1.0,
        "far_edge_um": 5.0,
        "block_chains": 0,
        "non_scan": (),
    },
    "tile": {
        "aspect": 2.0,
        "aspect_tolerance_pct": 5.0,
        "top_routing_layer": "M7",
        "top_supply_layer": "M9",
        "macros": {"mla_slice": 8},
        "channel_max_um": 12.0,
        "clock_centre_tolerance": 0.05,
        "block_chains": 32,
        "non_scan": (
            "u_sync_core_reset.stage_first_reg",
            "u_sync_core_reset.stage_second_reg",
            "u_sync_manage_reset.stage_first_reg",
            "u_sync_manage_reset.stage_second_reg",
            "u_register_bridge.u_sync_core_reset.stage_first_reg",
            "u_register_bridge.u_sync_core_reset.stage_second_reg",
        ),
    },
}

# Reset synchronizer stages left out of scan
# test_mode bypasses each synchronizer, so its stages hold no state that a
# test needs, and the kit has no scan flop with an asynchronous set or reset.
SYNCHRONIZER_STAGE = re.compile(r"^DFFASR")
SYNCHRONIZER_REASON = ("test_mode bypasses the synchronizer, and the kit has no scan flop "
                       "with an asynchronous set or reset")

# North buses by variant, west to east
TILE_NORTH_ORDER = {
    "base": ["wgt_", "act_", "lat_"],
    "rev2": ["wgt_", "lat_", "act_"],
}
TILE_WEST_PORTS = r"^(mclk|rst_n|mrst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]|reg_\w+(\[\d+\])?)$"

# Cell kinds by master name
FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
EDGE_SLACK_UM = 0.2


# Database facts, read inside openroad -python

def dump_facts(odb_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{odb_path} holds no block")
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return round(value / dbu, 4)

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    def union(boxes):
        if not boxes:
            return None
        return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]

    def layer_by_level(level):
        if level is None or level <= 0:
            return None
        layer = tech.findRoutingLayer(level)
        return layer.getName() if layer else None

    facts = {"database": str(odb_path), "top": block.getName(), "dbu": dbu,
             "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "rows": len(list(block.getRows()))}

    # Instances by kind
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "other": 0.0}
    cells, macros, unplaced = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        status = inst.getPlacementStatus()
        rect = box(inst.getBBox())
        size = (rect[2] - rect[0]) * (rect[3] - rect[1])
        # Count every instance, but place only the placed ones.
        if master.isBlock():
            area["macro"] += size
        elif kind == "CORE_WELLTAP":
            area["tap"] += size
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            area["cell"] += size
        else:
            area["other"] += size
        if status in ("NONE", "UNPLACED"):
            unplaced.append(inst.getName())
            continue
        if master.isBlock():
            # Take the halo in the placed frame, not the master's.
            halo = inst.getTransformedHalo()
            signal_pins, read_pins = [], []
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin_box = box(iterm.getBBox())
                signal_pins.append(pin_box)
                if mterm.getName().startswith("rd_out"):
                    read_pins.append(pin_box)
            macros.append({"name": inst.getName(), "master": master.getName(), "box": rect,
                           "orient": inst.getOrient(), "status": status,
                           "halo": [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())] if halo else None,
                           "pins": union(signal_pins), "read_data": union(read_pins)})
        elif kind == "CORE_WELLTAP":
            cells.append(rect + ["tap"])
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            cells.append(rect + ["cell"])
    facts["area_um2"] = {key: round(value, 3) for key, value in area.items()}
    facts["cells"] = cells
    facts["macros"] = macros
    facts["unplaced"] = unplaced[:50]
    facts["unplaced_count"] = len(unplaced)
    facts["blockages"] = [box(blockage.getBBox()) + [bool(blockage.isSoft())] for blockage in block.getBlockages()]

    # Ports and their pins
    ports = []
    for term in block.getBTerms():
        pins = []
        for bpin in term.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for shape in bpin.getBoxes():
                pins.append([shape.getTechLayer().getName()] + box(shape))
        ports.append({"name": term.getName(), "direction": term.getIoType(), "use": term.getSigType(), "pins": pins})
    facts["ports"] = ports

    # Routing layers
    special_layers = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    special_layers.add(layer.getName())
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    facts["routing"] = {"min_layer": layer_by_level(block.getMinRoutingLayer()),
                        "max_layer": layer_by_level(block.getMaxRoutingLayer()),
                        "levels": levels, "supply_layers": sorted(special_layers, key=lambda name: levels.get(name, 0))}
    facts["scan"] = scan_facts(block)
    return facts


def scan_facts(block):
    # Connectivity
    def master_of(iterm):
        return iterm.getInst().getMaster().getName()

    def driver(net):
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() in ("INPUT", "INOUT"):
                return ("port", term.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return ("pin", iterm)
        return None

    def source_port(net, limit=64):
        # Follow buffers back to a port, or name what drives the net.
        for _ in range(limit):
            found = driver(net)
            if found is None:
                return "undriven"
            if found[0] == "port":
                return found[1]
            iterm = found[1]
            master = master_of(iterm)
            if not BUFFER.match(master):
                return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master})"
            net = iterm.getInst().findITerm("A").getNet()
        return "too deep"

    def clock_root(net, limit=64):
        for _ in range(limit):
            found = driver(net)
            if found is None:
                return "undriven"
            if found[0] == "port":
                return found[1]
            iterm = found[1]
            master = master_of(iterm)
            inst = iterm.getInst()
            if CLOCK_GATE.match(master):
                net = inst.findITerm("CLK").getNet()
            elif BUFFER.match(master) or INVERTER.match(master):
                net = inst.findITerm("A").getNet()
            else:
                return f"{inst.getName()} ({master})"
        return "too deep"

    def gated_by_scan_enable(inst, pin):
        # An AND gate whose other input comes from scan_en passes the chain in shift.
        if not AND_GATE.match(inst.getMaster().getName()):
            return False
        others = [other for other in inst.getITerms() if other.isInputSignal() and other.getMTerm().getName() != pin]
        return len(others) == 1 and source_port(others[0].getNet()) == "scan_en"

    def scan_sinks(net, limit=5000):
        # Follow buffers, inverters and scan_en gates forward to SI pins, scan outputs and
        # hardened blocks. A flop's output may also feed a wide buffer tree of its function,
        # hence the limit, and ports of that function, which end no chain.
        found, waiting, seen = [], [net], set()
        while waiting and len(seen) < limit:
            net = waiting.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getBTerms():
                if term.getIoType() == "OUTPUT" and SCAN_OUT.match(term.getName()):
                    found.append(("port", term.getName()))
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if SCAN_FLOP.match(master.getName()) and pin == "SI":
                    found.append(("flop", inst))
                elif master.isBlock() and pin.startswith("scan_in"):
                    found.append(("block", iterm))
                elif (BUFFER.match(master.getName()) or INVERTER.match(master.getName())
                      or gated_by_scan_enable(inst, pin)):
                    output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                    waiting.append(output.getNet() if output else None)
        return found

    def scan_input_loads(net, limit=256):
        # Loads of a scan input other than SI pins and blocks' scan inputs,
        # followed through buffers and inverters.
        other, waiting, seen = [], [net], set()
        while waiting and len(seen) < limit:
            net = waiting.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getBTerms():
                if term.getIoType() == "OUTPUT":
                    other.append(term.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if SCAN_FLOP.match(master.getName()) and pin == "SI":
                    continue
                if master.isBlock() and pin.startswith("scan_in"):
                    continue
                if BUFFER.match(master.getName()) or INVERTER.match(master.getName()):
                    output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                    waiting.append(output.getNet() if output else None)
                else:
                    other.append(f"{inst.getName()}/{pin}")
        if waiting:
            other.append(f"more than {limit} nets behind the port")
        return other

    flops, scan_flops, non_scan, flop_clocks, scan_enable_other = 0, [], [], {}, []
    gates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if FLOP.match(master):
            flops += 1
            if SCAN_FLOP.match(master):
                scan_flops.append(inst)
            else:
                non_scan.append(f"{inst.getName()} ({master})")
        elif CLOCK_GATE.match(master):
            enable = inst.findITerm("SE")
            gates.append({"name": inst.getName(), "master": master,
                          "se": source_port(enable.getNet()) if enable else "no SE pin"})
    for inst in scan_flops:
        clock = inst.findITerm("CLK")
        flop_clocks[inst.getName()] = clock_root(clock.getNet()) if clock else "no CLK pin"

    # Trace each chain from its scan input
    chains, in_chains = [], set()
    inputs = sorted((term for term in block.getBTerms() if re.match(r"^scan_in(\[\d+\])?$", term.getName())),
                    key=lambda term: [int(number) for number in re.findall(r"\d+", term.getName())])
    for term in inputs:
        chain = {"scan_in": term.getName(), "scan_out": None, "length": 0, "through": [], "clocks": [], "stop": None}
        net, seen = term.getNet(), set()
        while True:
            sinks = scan_sinks(net)
            if not sinks:
                chain["stop"] = "no scan input, scan output or block follows"
                break
            if len(sinks) > 1:
                chain["stop"] = f"{len(sinks)} scan paths leave one point"
                break
            kind, what = sinks[0]
            if kind == "port":
                chain["scan_out"] = what
                break
            if kind == "block":
                inst, pin = what.getInst(), what.getMTerm().getName()
                chain["through"].append(f"{inst.getName()}/{pin}")
                partner = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = partner.getNet() if partner else None
                continue
            if what.getName() in seen:
                chain["stop"] = f"loop at {what.getName()}"
                break
            seen.add(what.getName())
            in_chains.add(what.getName())
            chain["length"] += 1
            clock = flop_clocks.get(what.getName())
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            net = what.findITerm("QN").getNet()
        chains.append(chain)
    stitched = any(chain["length"] or chain["through"] or chain["scan_out"] for chain in chains)

    # Loads of each scan input besides scan flops and blocks
    input_other = []
    for term in inputs:
        input_other += [f"{term.getName()} to {load}" for load in scan_input_loads(term.getNet())]

    # Scan enables of the scan flops
    for inst in scan_flops:
        enable = inst.findITerm("SE")
        source = source_port(enable.getNet()) if enable else "no SE pin"
        if source != "scan_en":
            scan_enable_other.append(f"{inst.getName()}: {source}")

    return {"flops": flops, "scan_flops": len(scan_flops), "non_scan": non_scan[:50], "non_scan_count": len(non_scan),
            "clock_gates": gates, "chains": chains, "stitched": stitched, "in_chains": len(in_chains),
            "scan_inputs": len(inputs), "scan_input_other": input_other[:50], "scan_input_other_count": len(input_other),
            "scan_enable_other": scan_enable_other[:50], "scan_enable_other_count": len(scan_enable_other)}


def read_facts(odb_path, work):
    # Run this file inside openroad and take its JSON.
    if not Path(odb_path).is_file():
        raise RuntimeError(f"there is no database {odb_path}")
    out = Path(work) / (Path(odb_path).stem + ".facts.json")
    out.unlink(missing_ok=True)
    command = ["openroad", "-no_splash", "-exit", "-python", str(Path(__file__).resolve()), "--dump", str(odb_path), "--out", str(out)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise RuntimeError("openroad is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad did not read {odb_path} within 15 minutes") from None
    if done.returncode != 0 or not out.is_file():
        tail = "\n".join((done.stdout + done.stderr).strip().splitlines()[-8:])
        raise RuntimeError(f"openroad could not read {odb_path} (exit {done.returncode}):\n{tail}")
    return json.loads(out.read_text())


# Judgement

def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


class Items:
    def __init__(self, level, pending, final=False):
        self.level = level
        self.pending = pending
        self.final = final
        self.results = []

    def add(self, name, passed, text):
        status = "PASS" if passed else "FAIL"
        reason = self.pending_reason(name)
        if reason is not None and not passed:
            status = "OPEN"
        self.results.append((name, status, text))
        print(f"{status:<5} {name}: {text}" + (f" [open: {reason}]" if status == "OPEN" else ""), flush=True)

    def skip(self, name, text):
        # Fail the item on the final database, which must measure every one.
        if self.final:
            self.add(name, False, f"{text}, so the item is not measured on the final database")
            return
        self.results.append((name, "SKIP", text))
        print(f"SKIP  {name}: {text}", flush=True)

    def pending_reason(self, name):
        for pattern, reason in self.pending.items():
            if matches(pattern, name):
                return reason
        return None

    def count(self, *statuses):
        return sum(1 for _, status, _ in self.results if status in statuses)


def read_pending(level):
    # Rows of this check are keyed floorplan/LEVEL/ITEM, with no colon.
    rows = {}
    if not PENDING.is_file():
        return rows
    for line in PENDING.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        prefix = f"floorplan/{level}/"
        if words[0].startswith(prefix):
            rows[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def east_chain_port(name):
    # Scan ports of slices 2, 3, 6 and 7, whose chains are 8 to 15 and 24 to 31.
    match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
    return bool(match) and int(match.group(2)) < 32 and (int(match.group(2)) // 4) % 4 >= 2


def port_edge(pin, die):
    # The die edge that a pin shape touches.
    _, x0, y0, x1, y1 = pin
    edges = []
    if abs(y1 - die[3]) <= EDGE_SLACK_UM:
        edges.append("north")
    if abs(y0 - die[1]) <= EDGE_SLACK_UM:
        edges.append("south")
    if abs(x0 - die[0]) <= EDGE_SLACK_UM:
        edges.append("west")
    if abs(x1 - die[2]) <= EDGE_SLACK_UM:
        edges.append("east")
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


def pin_side(macro):
    # The macro edge that its signal pins lie along.
    pins, body = macro["pins"], macro["box"]
    if pins is None:
        return None
    distances = {"west": pins[0] - body[0], "east": body[2] - pins[2], "south": pins[1] - body[1], "north": body[3] - pins[3]}
    spans = {"west": width(pins), "east": width(pins), "south": height(pins), "north": height(pins)}
    side = min(distances, key=lambda name: (distances[name], spans[name]))
    return side if distances[side] <= EDGE_SLACK_UM and spans[side] <= 1.0 else "several"


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def settings_value(settings, key):
    value = settings.get(key)
    if value is None or value == "":
        return None
    return value


def check_setting(items, settings, key, target, tolerance=None):
    value = settings_value(settings, key)
    name = f"setting/{key}"
    if value is None:
        items.add(name, False, f"the flow settings give no {key} (target {target})")
    elif tolerance is None:
        items.add(name, value == target, f"flow sets {value} (target {target})")
    else:
        items.add(name, abs(float(value) - target) <= tolerance, f"flow sets {value} (target {target:g} +- {tolerance:g})")


def aspect_tolerance(targets):
    return targets["aspect"] * targets["aspect_tolerance_pct"] / 100.0


def check_common(items, facts, targets, settings):
    die, core = facts["die"], facts["core"]
    items.add("database", True, f"{facts['database']} read, top {facts['top']}, {facts['rows']} rows")

    # Placement status
    items.add("placed", facts["unplaced_count"] == 0,
              f"{facts['unplaced_count']} instances unplaced" + (f", first {', '.join(facts['unplaced'][:5])}" if facts["unplaced_count"] else ""))

    # Aspect ratio, width over height
    aspect = width(die) / height(die) if height(die) > 0 else 0.0
    low, high = targets["aspect"] - aspect_tolerance(targets), targets["aspect"] + aspect_tolerance(targets)
    items.add("aspect", low <= aspect <= high,
              f"die {width(die):.2f} x {height(die):.2f} um, {aspect:.3f}:1 "
              f"(target {targets['aspect']:g}:1 within {targets['aspect_tolerance_pct']:g}%, {low:.3f} to {high:.3f})")

    # Macro count
    found = {}
    for macro in facts["macros"]:
        found[macro["master"]] = found.get(macro["master"], 0) + 1
    items.add("macros/count", found == targets["macros"],
              f"found {dict(sorted(found.items()))}, planned {targets['macros']}")

    # Macros placed and fixed
    loose = [macro["name"] for macro in facts["macros"] if macro["status"] not in ("FIRM", "LOCKED", "COVER")]
    items.add("macros/fixed", not loose, f"{len(facts['macros']) - len(loose)} of {len(facts['macros'])} macros FIRM or LOCKED"
              + (f", loose: {', '.join(loose[:5])}" if loose else ""))

    # Macros inside the core
    outside = [macro["name"] for macro in facts["macros"]
               if macro["box"][0] < core[0] - 1e-3 or macro["box"][1] < core[1] - 1e-3
               or macro["box"][2] > core[2] + 1e-3 or macro["box"][3] > core[3] + 1e-3]
    items.add("macros/inside", not outside, "every macro inside the core" if not outside else f"outside the core: {', '.join(outside)}")

    # Routing layers from the database and the flow
    routing, levels = facts["routing"], facts["routing"]["levels"]
    top = targets["top_routing_layer"]
    stated = routing["max_layer"] or settings_value(settings, "top_layer")
    origin = "database" if routing["max_layer"] else "flow setting"
    if stated is None:
        items.add("layers/top", False, f"neither the database nor the flow settings give the top routing layer (target {top})")
    else:
        items.add("layers/top", stated == top, f"top routing layer {stated} from the {origin} (target {top})")
    high_pins = sorted({pin[0] for port in facts["ports"] if port["use"] not in ("POWER", "GROUND")
                        for pin in port["pins"] if levels.get(pin[0], 0) > levels.get(top, 0)})
    items.add("layers/signal_pins", not high_pins,
              f"signal pins on {', '.join(high_pins)}, above {top}" if high_pins else f"every signal pin at or below {top}")
    supply = routing["supply_layers"]
    if not supply:
        items.skip("layers/supply", "the database has no power grid yet")
    else:
        limit = targets["top_supply_layer"]
        items.add("layers/supply", levels.get(supply[-1], 0) <= levels.get(limit, 0),
                  f"power grid on {', '.join(supply)} (top at most {limit})")


def check_keepouts(items, facts, halo_setting):
    # Every macro keeps standard cells out of its halo.
    cells = [cell for cell in facts["cells"]]
    for macro in facts["macros"]:
        halo = macro["halo"]
        if halo is None and halo_setting is None:
            items.add(f"keepout/{macro['name']}", False, "no halo in the database and no halo setting")
            continue
        margins = halo if halo is not None else [halo_setting] * 4
        if min(margins) <= 0:
            items.add(f"keepout/{macro['name']}", False, f"halo {margins} um is not positive on every side")
            continue
        body = macro["box"]
        zone = [body[0] - margins[0], body[1] - margins[1], body[2] + margins[2], body[3] + margins[3]]
        inside = [cell for cell in cells if overlaps(cell[:4], zone)]
        items.add(f"keepout/{macro['name']}", not inside,
                  f"halo {margins} um, {len(inside)} cells inside it"
                  + (f", first at {inside[0][:2]}" if inside else ""))


def check_scan(items, facts, expected_chains, stages, expected_block_chains=0):
    scan = facts["scan"]

    # Scan flops, less the named synchronizer stages
    named, others = [], []
    for entry in scan["non_scan"]:
        match = re.fullmatch(r"(.+) \((\S+)\)", entry)
        name, master = match.groups() if match else (entry, "")
        if name in stages and SYNCHRONIZER_STAGE.match(master):
            named.append(name)
        else:
            others.append(entry)
    # The facts list at most 50 non-scan flops, so count the rest as unnamed.
    unnamed = scan["non_scan_count"] - len(named)
    missing = [name for name in stages if name not in named]
    text = f"{scan['scan_flops']} of {scan['flops']} flip-flops are scan flip-flops"
    if named:
        text += f"; {len(named)} named reset synchronizer stages are not, since {SYNCHRONIZER_REASON}: {', '.join(named)}"
    if unnamed:
        text += f"; {unnamed} more outside every chain: {', '.join(others[:5])}"
    if missing:
        text += f"; named stages not found among the non-scan DFFASR* flops: {', '.join(missing)}"
    items.add("scan/flops", scan["flops"] > 0 and unnamed == 0 and not missing, text)

    # Clock gates and their scan enable
    gates = scan["clock_gates"]
    wrong = [f"{gate['name']} ({gate['master']}, SE from {gate['se']})" for gate in gates
             if not CLOCK_GATE.match(gate["master"]) or gate["se"] != "scan_en"]
    items.add("scan/clock_gates", not wrong,
              f"{len(gates)} clock gates, each an ICG with SE on scan_en" if not wrong
              else f"{len(wrong)} of {len(gates)} clock gates wrong, first: {'; '.join(wrong[:3])}")

    # Scan inputs, which the func mode's setup exception relies on
    other = scan["scan_input_other_count"]
    items.add("scan/inputs", scan["scan_inputs"] > 0 and other == 0,
              f"{scan['scan_inputs']} scan inputs reach only SI pins and the blocks' scan inputs" if not other
              else f"{other} loads of scan inputs are neither SI pins nor blocks' scan inputs, first: "
              + "; ".join(scan["scan_input_other"][:3]))

    # Chains through hardened blocks, which the RTL connects
    chains = scan["chains"]
    def broken(chain):
        return chain["stop"] or chain["scan_out"] != chain["scan_in"].replace("scan_in", "scan_out")
    passing = [chain for chain in chains if chain["through"]]
    if expected_block_chains and not passing:
        items.skip("scan/block_chains", f"no chain runs through a block in this database (planned {expected_block_chains})")
    if passing:
        wrong = [f"{chain['scan_in']} to {chain['scan_out'] or chain['stop']}" for chain in passing if broken(chain)]
        items.add("scan/block_chains", not wrong, f"{len(passing) - len(wrong)} of {len(passing)} chains run through the blocks to their own scan output"
                  + (f"; wrong: {'; '.join(wrong[:3])}" if wrong else ""))

    # Own chains, once stitched
    own = [chain for chain in chains if not chain["through"]]
    if not any(chain["length"] for chain in own):
        # The final database fails each item that the chains would have measured.
        reason = f"{len(own)} chains of this level's own flip-flops are not stitched in this database"
        unmeasured = ("scan/chains", "scan/domains", "scan/coverage", "scan/enable") if items.final else ("scan/chains",)
        for name in unmeasured:
            items.skip(name, reason)
        return
    wrong = [f"{chain['scan_in']}: {chain['stop'] or 'ends at ' + str(chain['scan_out'])}" for chain in own if broken(chain)]
    items.add("scan/chains", len(chains) == expected_chains and not wrong,
              f"{len(chains)} chains (planned {expected_chains}), own lengths {[chain['length'] for chain in own]}"
              + (f"; broken: {'; '.join(wrong[:3])}" if wrong else ""))
    mixed = [f"{chain['scan_in']} on {', '.join(map(str, chain['clocks']))}" for chain in chains if len(chain["clocks"]) > 1]
    items.add("scan/domains", not mixed, "every chain stays on one clock" if not mixed else f"mixed: {'; '.join(mixed[:3])}")
    items.add("scan/coverage", scan["in_chains"] == scan["scan_flops"],
              f"{scan['in_chains']} of {scan['scan_flops']} scan flip-flops on a chain")
    items.add("scan/enable", scan["scan_enable_other_count"] == 0,
              f"{scan['scan_flops'] - scan['scan_enable_other_count']} of {scan['scan_flops']} scan enables on scan_en"
              + (f", first other: {scan['scan_enable_other'][0]}" if scan["scan_enable_other_count"] else ""))


def utilization(facts):
    area = facts["area_um2"]
    core = facts["core"]
    return 100.0 * (area["cell"] + area["tap"] + area["macro"]) / (width(core) * height(core))


def check_slice(items, facts, start, settings):
    targets = TARGETS["slice"]
    die, core = facts["die"], facts["core"]
    check_common(items, facts, targets, settings)

    # Starting utilization
    target, tolerance = targets["utilization_pct"], targets["utilization_tolerance_pct"]
    stated = settings_value(settings, "utilization")
    if stated is None:
        items.add("utilization/setting", False, f"the flow settings give no core utilization (target {target:g}%)")
    else:
        value = float(stated)
        items.add("utilization/setting", abs(value - target) <= tolerance, f"flow sets {value:g}% (target {target:g} +- {tolerance:g})")
    if start is None:
        items.add("utilization/start", False, "no floorplan database to measure the starting utilization on")
    else:
        measured = utilization(start)
        items.add("utilization/start", abs(measured - target) <= tolerance,
                  f"{measured:.2f}% at the floorplan, cells, taps and macros over the core (target {target:g} +- {tolerance:g})")
    items.add("utilization/placed", True, f"{utilization(facts):.2f}% after placement (not held to a target)")

    # Outline and edge settings of the flow
    check_setting(items, settings, "aspect", targets["aspect"], aspect_tolerance(targets))
    check_setting(items, settings, "channel", targets["pin_channel_um"], targets["pin_channel_tolerance_um"])
    check_setting(items, settings, "pin_edge", "north")
    check_setting(items, settings, "supply_layer", targets["top_supply_layer"])

    # Macros upright, along the far edge, read data toward the spine
    for macro in facts["macros"]:
        body = macro["box"]
        upright = macro["orient"] in ("R0", "MX", "MY", "R180")
        items.add(f"macro/{macro['name']}/upright", upright, f"{macro['master']} {macro['orient']}")
        gap = body[1] - core[1]
        items.add(f"macro/{macro['name']}/far_edge", gap <= targets["far_edge_um"],
                  f"{gap:.2f} um from the south core edge (at most {targets['far_edge_um']:g})")
        if macro["read_data"] is None:
            items.add(f"macro/{macro['name']}/read_data", False, "no rd_out pins found")
        else:
            toward = centre(macro["read_data"])[1] > centre(body)[1]
            items.add(f"macro/{macro['name']}/read_data", toward,
                      f"rd_out pins end at y {centre(macro['read_data'])[1]:.2f}, macro centre {centre(body)[1]:.2f}, spine north")

    # Mirrored pairs facing a pin channel
    target_channel, channel_tolerance = targets["pin_channel_um"], targets["pin_channel_tolerance_um"]
    ordered = sorted(facts["macros"], key=lambda macro: macro["box"][0])
    partner = {}
    for west, east in zip(ordered, ordered[1:]):
        if pin_side(west) == "east" and pin_side(east) == "west":
            partner[west["name"]] = east
            partner[east["name"]] = west
            gap = east["box"][0] - west["box"][2]
            same = west["master"] == east["master"]
            mirrored = west["orient"] != east["orient"]
            items.add(f"pair/{west['name']}+{east['name']}",
                      same and mirrored and abs(gap - target_channel) <= channel_tolerance,
                      f"{west['orient']} and {east['orient']}, {'same master' if same else 'different masters'}, "
                      f"pin channel {gap:.2f} um (target {target_channel:g} +- {channel_tolerance:g})")
    alone = [macro["name"] for macro in facts["macros"] if macro["name"] not in partner]
    items.add("pairs", not alone and len(partner) == len(facts["macros"]),
              f"{len(partner) // 2} pairs with pins facing" + (f"; unpaired: {', '.join(alone)}" if alone else ""))

    # Keep-outs
    halo = settings_value(settings, "halo")
    check_keepouts(items, facts, float(halo) if halo is not None else None)

    # Every port on the north edge
    wrong = []
    for port in facts["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            continue
        edges = {port_edge(pin, die) for pin in port["pins"]}
        if edges != {"north"}:
            wrong.append(f"{port['name']} {sorted(edges) or 'unplaced'}")
    signals = [port for port in facts["ports"] if port["use"] not in ("POWER", "GROUND")]
    items.add("ports/north", not wrong, f"{len(signals) - len(wrong)} of {len(signals)} ports on the north edge"
              + (f", not: {', '.join(wrong[:5])}" if wrong else ""))

    check_scan(items, facts, len([p for p in facts["ports"] if re.match(r"^scan_in(\[\d+\])?$", p["name"])]),
               targets["non_scan"], targets["block_chains"])
    chains = len([p for p in facts["ports"] if re.match(r"^scan_in(\[\d+\])?$", p["name"])])
    items.add("scan/ports", chains == 4, f"{chains} scan inputs (planned 4 chains)")


def check_tile(items, facts, start, settings, variant):
    targets = TARGETS["tile"]
    die = facts["die"]
    check_common(items, facts, targets, settings)
    items.add("long_side_north", width(die) > height(die), f"die {width(die):.2f} um wide, {height(die):.2f} um tall")

    # Aspect setting, where the flow gives one
    if settings_value(settings, "aspect") is not None:
        check_setting(items, settings, "aspect", targets["aspect"], aspect_tolerance(targets))

    # Slices in two rows facing the spine
    slices = sorted(facts["macros"], key=lambda macro: (macro["box"][1], macro["box"][0]))
    if len(slices) != 8:
        items.add("slices/rows", False, f"{len(slices)} slices, so the rows were not judged")
        rows = []
    else:
        rows = [slices[:4], slices[4:]]
        flat = all(abs(macro["box"][1] - row[0]["box"][1]) <= 1e-3 for row in rows for macro in row)
        items.add("slices/rows", flat and rows[0][0]["box"][3] <= rows[1][0]["box"][1],
                  f"south row at y {rows[0][0]['box'][1]:.2f}, north row at y {rows[1][0]['box'][1]:.2f}")
        spine = rows[1][0]["box"][1] - rows[0][0]["box"][3]
        strip = facts["core"][3] - rows[1][0]["box"][3]
        items.add("slices/spine", spine > 0 and strip > 0,
                  f"spine {spine:.2f} um between the rows and port strip {strip:.2f} um above them, "
                  f"{spine + strip:.2f} um together (planned about 160)")
        for row, facing in ((rows[0], "north"), (rows[1], "south")):
            for macro in row:
                side = pin_side(macro)
                items.add(f"slice/{macro['name']}/facing", side == facing, f"{macro['orient']}, ports on its {side} edge, spine {facing}")

    # Channels between slices
    for row in rows:
        row = sorted(row, key=lambda macro: macro["box"][0])
        for west, east in zip(row, row[1:]):
            gap = east["box"][0] - west["box"][2]
            channel = [west["box"][2], max(west["box"][1], east["box"][1]), east["box"][0], min(west["box"][3], east["box"][3])]
            inside = [cell for cell in facts["cells"] if overlaps(cell[:4], channel)]
            blocked = any(not blockage[4] and covers(blockage[:4], channel) for blockage in facts["blockages"])
            name = f"channel/{west['name']}+{east['name']}"
            items.add(name, 0 <= gap <= targets["channel_max_um"] and not inside and blocked,
                      f"{gap:.2f} um (at most {targets['channel_max_um']:g}), {len(inside)} cells inside, "
                      f"{'under' if blocked else 'without'} a hard placement blockage")

    # Keep-outs over the slices
    inside = [cell for cell in facts["cells"] for macro in facts["macros"] if overlaps(cell[:4], macro["box"])]
    items.add("keepout/slices", not inside, f"{len(inside)} cells over a slice" + (f", first at {inside[0][:2]}" if inside else ""))

    # North buses on the north edge, bit 0 westmost and in order
    spans = {}
    for prefix in TILE_NORTH_ORDER[variant]:
        ports = [port for port in facts["ports"] if port["name"].startswith(prefix)]
        if not ports:
            items.add(f"ports/{prefix}*", False, "no such ports")
            continue
        wrong = [port["name"] for port in ports if not port["pins"] or any(port_edge(pin, die) != "north" for pin in port["pins"])]
        places = sorted(centre(pin[1:])[0] for port in ports for pin in port["pins"])
        if places:
            spans[prefix] = (places[0], places[-1], statistics.median(b - a for a, b in zip(places, places[1:])) if len(places) > 1 else 0.0)
        items.add(f"ports/{prefix}*", not wrong, f"{len(ports) - len(wrong)} of {len(ports)} on the north edge"
                  + (f", from x {places[0]:.2f} to {places[-1]:.2f}" if places else "")
                  + (f", not: {', '.join(wrong[:5])}" if wrong else ""))
        buses = {}
        for port in ports:
            bus, bit = bus_key(port["name"])
            if bit is not None and port["pins"]:
                buses.setdefault(bus, []).append((bit, centre(port["pins"][0][1:])[0]))
        for bus, bits in sorted(buses.items()):
            order = [bit for bit, _ in sorted(bits, key=lambda entry: entry[1])]
            items.add(f"ports/{bus}/order", order == sorted(order),
                      f"{len(order)} bits, bit {order[0]} westmost, {'in order' if order == sorted(order) else 'out of order'} west to east")

    # Buses in the variant's order, apart from one another
    order = TILE_NORTH_ORDER[variant]
    if len(spans) == len(order):
        found = sorted(order, key=lambda prefix: spans[prefix][0])
        apart = all(spans[west][1] < spans[east][0] for west, east in zip(found, found[1:]))
        items.add("ports/north_order", found == order and apart,
                  f"west to east {', '.join(found)}{'' if apart else ', overlapping'} (planned {', '.join(order)} for {variant})")

        # Activation and latent spans side by side
        # They may stand apart by at most two pin pitches, so that the port
        # register block between them reaches both the base and the revised order.
        west, east = sorted(("act_", "lat_"), key=lambda prefix: spans[prefix][0])
        gap = spans[east][0] - spans[west][1]
        pitch = max(spans["act_"][2], spans["lat_"][2])
        items.add("ports/shared_span", 0 < gap <= 2 * pitch,
                  f"{west}* ends at x {spans[west][1]:.2f} and {east}* begins at {spans[east][0]:.2f}, "
                  f"{gap:.2f} um apart (at most {2 * pitch:.2f}, two pin pitches)")

        # Latent bus over the middle of the edge in the revision
        if variant == "rev2":
            middle = (die[0] + die[2]) / 2
            items.add("ports/lat_middle", spans["lat_"][0] <= middle <= spans["lat_"][1],
                      f"lat_* from x {spans['lat_'][0]:.2f} to {spans['lat_'][1]:.2f}, die middle {middle:.2f}")

    # North pin pitch of the flow
    if settings_value(settings, "north_pin_pitch") is None:
        items.skip("ports/pitch", "no north_pin_pitch setting given, so the buses' pin pitch was not compared with the flow's")
    else:
        target = float(settings_value(settings, "north_pin_pitch"))
        wrong = [f"{prefix}* {span[2]:.3f} um" for prefix, span in spans.items() if abs(span[2] - target) > 0.05 * target]
        items.add("ports/pitch", not wrong, f"median pin pitch of each north bus within 5% of the flow's {target:g} um"
                  if not wrong else f"off the flow's {target:g} um: {', '.join(wrong)}")

    # Clock mid south
    clock = next((port for port in facts["ports"] if port["name"] == "clk"), None)
    if clock is None or not clock["pins"]:
        items.add("ports/clk", False, "clk has no placed pin")
    else:
        x = centre(clock["pins"][0][1:])[0]
        middle = (die[0] + die[2]) / 2
        edge = port_edge(clock["pins"][0], die)
        items.add("ports/clk", edge == "south" and abs(x - middle) <= targets["clock_centre_tolerance"] * width(die),
                  f"clk on the {edge} edge at x {x:.2f}, die middle {middle:.2f}")

    # Scan ports of the east half's slices on the east edge
    east = [port for port in facts["ports"] if east_chain_port(port["name"])]
    wrong = [port["name"] for port in east if not port["pins"] or any(port_edge(pin, die) != "east" for pin in port["pins"])]
    items.add("ports/east", len(east) == 32 and not wrong, f"{len(east) - len(wrong)} of {len(east)} scan ports of slices 2, 3, 6 and 7 on the east edge (planned 32)"
              + (f", not: {', '.join(wrong[:5])}" if wrong else ""))

    # The rest on the west edge
    rest = [port for port in facts["ports"] if re.match(TILE_WEST_PORTS, port["name"]) and not east_chain_port(port["name"])]
    wrong = [port["name"] for port in rest if not port["pins"] or any(port_edge(pin, die) != "west" for pin in port["pins"])]
    items.add("ports/west", bool(rest) and not wrong, f"{len(rest) - len(wrong)} of {len(rest)} register, reset, clock and test ports on the west edge"
              + (f", not: {', '.join(wrong[:5])}" if wrong else ""))

    chains = len([p for p in facts["ports"] if re.match(r"^scan_in(\[\d+\])?$", p["name"])])
    check_scan(items, facts, chains, targets["non_scan"], targets["block_chains"])
    items.add("scan/ports", chains == 36, f"{chains} scan inputs (planned 36: 32 through the slices, 4 at the top)")


def parse_settings(pairs):
    settings = {}
    for pair in pairs:
        if "=" not in pair:
            raise RuntimeError(f"--setting {pair} is not NAME=VALUE")
        name, value = pair.split("=", 1)
        settings[name.strip()] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--variant", choices=sorted(TILE_NORTH_ORDER), default="base")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    parser.add_argument("--facts", help="facts already read from a database, in place of --odb")
    parser.add_argument("--start-facts", help="facts of the floorplan database, in place of --floorplan")
    parser.add_argument("--setting", action="append", default=[], help="a flow setting as NAME=VALUE")
    parser.add_argument("--keep", help="folder for the facts read from the databases")
    parser.add_argument("--expect-failures", help="file of the items that must fail, and no others")
    parser.add_argument("--no-pending", action="store_true", help="judge without the open items of signoff/pending")
    parser.add_argument("--final", action="store_true",
                        help="judge the final database that is signed off, on which an item that can't be measured fails")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Dump mode, inside openroad
    if args.dump:
        facts = dump_facts(args.dump)
        Path(args.out).write_text(json.dumps(facts))
        return 0

    if not args.level or not (args.odb or args.facts):
        parser.error("give --level and --odb or --facts")
    # A test case is judged without the open items.
    items = Items(args.level, {} if args.expect_failures or args.no_pending else read_pending(args.level), args.final)
    print(f"floorplan: {args.level} targets" + (f", variant {args.variant}" if args.level == "tile" else "")
          + (", final database" if args.final else ""), flush=True)

    # Read the databases
    try:
        settings = parse_settings(args.setting)
        with tempfile.TemporaryDirectory() as scratch:
            work = args.keep or scratch
            if args.keep:
                os.makedirs(args.keep, exist_ok=True)
            if args.facts:
                facts = json.loads(Path(args.facts).read_text())
            else:
                print(f"floorplan: reading {args.odb}", flush=True)
                facts = read_facts(args.odb, work)
            start = None
            if args.start_facts:
                start = json.loads(Path(args.start_facts).read_text())
            elif args.floorplan:
                print(f"floorplan: reading {args.floorplan}", flush=True)
                start = read_facts(args.floorplan, work)
        if args.level == "slice":
            check_slice(items, facts, start, settings)
        else:
            check_tile(items, facts, start, settings, args.variant)
    except (RuntimeError, OSError, ValueError, KeyError, TypeError, IndexError) as error:
        items.add("run", False, f"the check could not finish: {type(error).__name__}: {error}")

    # Rows under which nothing fails
    opened = [name for name, status, _ in items.results if status == "OPEN"]
    for pattern in sorted(items.pending):
        if not any(matches(pattern, name) for name in opened):
            items.add(f"pending/{pattern}", False, f"nothing fails under the row floorplan/{args.level}/{pattern} of signoff/pending: remove it")

    # Summary
    passed, failed, skipped = items.count("PASS"), items.count("FAIL"), items.count("SKIP", "OPEN")
    for name, status, _ in items.results:
        if status == "OPEN":
            print(f"floorplan: {name} stays open on signoff/pending", flush=True)
    if args.expect_failures:
        expected = {line.strip() for line in Path(args.expect_failures).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        seen = {name for name, status, _ in items.results if status == "FAIL"}
        missing, extra = sorted(expected - seen), sorted(seen - expected)
        print(f"{passed} passed, {failed} failed, {skipped} skipped")
        for name in missing:
            print(f"floorplan: expected {name} to fail, and it did not")
        for name in extra:
            print(f"floorplan: {name} failed, and was not expected to")
        good = not missing and not extra
        print(f"floorplan: bad input {'caught' if good else 'NOT caught as expected'}: "
              f"{len(expected) - len(missing)} of {len(expected)} expected failures, {len(extra)} others")
        return 0 if good else 1
    print(f"{passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
