#!/usr/bin/env python3
"""Tile scan shift simulation"""

import argparse
import fnmatch
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
from scan_shift import CheckFailed  # noqa: E402

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBdDhH][0-9a-fA-FxXzZ_]+)|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]"
                   r"|([(){},.;=])|(\S)")
KEYWORDS = ("input", "output", "inout", "wire")
SLICE_CHAINS = 4
TOP_CLOCKS = {32: "mclk", 33: "clk", 34: "clk", 35: "clk"}
# The placement stitches the top chains and the tree stage stitches them again.
LOG_LINE = re.compile(r"^tile scan: chain (\d+) (?:has|restitched with) (\d+) flops\s*$")
MAX_HOPS = 16


def say(text):
    print(f"tile_scan_shift: {text}", flush=True)


class Module:
    """Ports, nets and instances of one netlist module, with the loads of each net."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.aliases = {}


def tokens(text):
    """Yield (kind, value) for the tokens of a netlist body."""
    for match in TOKEN.finditer(text):
        escaped, name, constant, msb, lsb, punctuation, other = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif msb is not None:
            yield "range", (int(msb), int(lsb) if lsb is not None else None)
        elif punctuation is not None:
            yield punctuation, punctuation
        else:
            raise CheckFailed(f"character {other!r} not understood")


def bits_of(module, name):
    """Bit names of a net or bus, most significant first."""
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_expression(module, stream, position):
    """Read a connection expression, returning its bits most significant first and the next position."""
    kind, value = stream[position]
    if kind == "{":
        bits = []
        position += 1
        while True:
            part, position = read_expression(module, stream, position)
            bits += part
            kind, value = stream[position]
            position += 1
            if kind == "}":
                return bits, position
            if kind != ",":
                raise CheckFailed(f"{module.name}: concatenation has {value!r}")
    if kind == "constant":
        return [f"'{value}"], position + 1
    if kind == ")":
        return [], position
    if kind != "name":
        raise CheckFailed(f"{module.name}: connection starts with {value!r}")
    position += 1
    if stream[position][0] == "range":
        msb, lsb = stream[position][1]
        position += 1
        if lsb is None:
            return [f"{value}[{msb}]"], position
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return bits_of(module, value), position


def read_netlist(path, wanted):
    """Return {name: Module} for the wanted modules of a gate-level netlist."""
    text = Path(path).read_text()
    text = scan_shift.PHYSICAL_CELL.sub("", text)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+\\?(\S+?)\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        if match.group(1) not in wanted:
            continue
        module = Module(match.group(1))
        body = match.group(2)
        body = body[body.index(";") + 1:]
        stream = list(tokens(body))
        stream.append((";", ";"))
        position = 0
        while position < len(stream) - 1:
            end = position
            while stream[end][0] != ";":
                end += 1
            statement = stream[position:end + 1]
            read_statement(module, statement)
            position = end + 1
        modules[module.name] = module
        say(f"{path}: module {module.name}, {len(module.ports)} port bits, {len(module.instances)} instances")
    missing = set(wanted) - set(modules)
    if missing:
        raise CheckFailed(f"{path}: no module {', '.join(sorted(missing))}")
    return modules


def read_statement(module, statement):
    """Add one declaration, assignment or instance to the module."""
    kind, value = statement[0]
    if kind != "name":
        raise CheckFailed(f"{module.name}: statement starts with {value!r}")

    # Record declared widths and port directions
    if value in KEYWORDS:
        width = None
        for token_kind, token_value in statement[1:-1]:
            if token_kind == "range":
                width = token_value
            elif token_kind == "name":
                if width is not None:
                    module.widths[token_value] = width
                if value != "wire":
                    for bit in bits_of(module, token_value):
                        module.ports[bit] = value
        return

    # Treat an assignment as a wire between its sides
    if value == "assign":
        equals = [kind for kind, _ in statement].index("=")
        left, _ = read_expression(module, statement, 1)
        right, _ = read_expression(module, statement, equals + 1)
        if len(left) != len(right):
            raise CheckFailed(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.aliases.setdefault(source, []).append(target)
        return

    # Read an instance and its pin connections
    if len(statement) < 4 or statement[1][0] != "name" or statement[2][0] != "(":
        raise CheckFailed(f"{module.name}: statement {value} not understood")
    cell, name = value, statement[1][1]
    pins = {}
    position = 3
    while statement[position][0] == ".":
        pin = statement[position + 1][1]
        if statement[position + 2][0] != "(":
            raise CheckFailed(f"{module.name}: {name} pin {pin} not understood")
        bits, position = read_expression(module, statement, position + 3)
        if statement[position][0] != ")":
            raise CheckFailed(f"{module.name}: {name} pin {pin} not closed")
        position += 1
        pins[pin] = bits
        if statement[position][0] == ",":
            position += 1
    if statement[position][0] != ")":
        raise CheckFailed(f"{module.name}: {name} has unnamed connections")
    index = len(module.instances)
    module.instances.append((cell, name, pins))
    for pin, bits in pins.items():
        for bit_index, net in enumerate(reversed(bits)):
            module.loads.setdefault(net, []).append((index, pin, bit_index))


def cell_kind(cell):
    """Role of a cell along a scan path, from its name."""
    base = re.sub(r"_ASAP7_75t_(?:L|R|SL)$", "", cell)
    if base.startswith("SDF"):
        return "scan"
    if base.startswith(("DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "plain"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("AND2"):
        return "and"
    return "other"


def next_hop(module, net, slice_module):
    """Follow buffers, inverters, ANDs and assignments from a net to the one next scan endpoint."""
    endpoints = []
    seen = set()
    frontier = [(net, 0, 0)]
    while frontier:
        current, inversion, depth = frontier.pop()
        if (current, inversion) in seen:
            continue
        seen.add((current, inversion))
        if module.ports.get(current) == "output" and current.startswith("scan_out["):
            endpoints.append(("port", current, inversion))
        for alias in module.aliases.get(current, []):
            frontier.append((alias, inversion, depth))
        for index, pin, bit_index in module.loads.get(current, []):
            cell, _, pins = module.instances[index]
            kind = cell_kind(cell)
            if cell == slice_module and pin == "scan_in":
                endpoints.append(("slice", (index, bit_index), inversion))
            elif kind == "scan" and pin == "SI":
                endpoints.append(("flop", index, inversion))
            elif depth < MAX_HOPS and kind in ("buffer", "inverter", "and") and pin != "Y":
                output = pins.get("Y", [None])[0]
                if output:
                    frontier.append((output, inversion ^ (kind == "inverter"), depth + 1))
    return endpoints


def trace_chain(module, start, end, slice_chains=None, slice_module=None):
    """Trace a chain from input bit start to output bit end.

    Return its flops in order, with the names of flops in a slice prefixed by the
    slice instance, the module's own flops, its inversion and the slice chains it passes.
    """
    flops = []
    own = []
    visited = set()
    passed = []
    inversion = 0
    net = start
    while True:
        endpoints = next_hop(module, net, slice_module)
        if len(endpoints) != 1:
            found = ", ".join(describe(module, endpoint) for endpoint in endpoints) or "nothing"
            raise CheckFailed(f"{module.name}: after {len(flops)} flops from {start}, net {net} "
                              f"reaches {found}, not one next scan endpoint")
        kind, where, hop_inversion = endpoints[0]
        inversion ^= hop_inversion
        if kind == "port":
            if where != end:
                raise CheckFailed(f"{module.name}: chain from {start} ends at {where}, not {end}")
            return flops, own, inversion, passed
        if kind == "flop":
            cell, name, pins = module.instances[where]
            if name in visited:
                raise CheckFailed(f"{module.name}: chain from {start} comes back to {name}")
            visited.add(name)
            flops.append(name)
            own.append(name)
            inversion ^= 1
            net = pins["QN"][0] if pins.get("QN") else None
        else:
            index, bit = where
            _, name, pins = module.instances[index]
            chain = slice_chains[bit]
            flops += [f"{name}.{flop}" for flop in chain["flops"]]
            inversion ^= chain["inversion"]
            passed.append((name, bit))
            outputs = list(reversed(pins.get("scan_out", [])))
            net = outputs[bit] if bit < len(outputs) else None
        if net is None:
            raise CheckFailed(f"{module.name}: chain from {start} stops at {flops[-1]} with no output net")


def describe(module, endpoint):
    kind, where, _ = endpoint
    if kind == "port":
        return f"port {where}"
    if kind == "flop":
        return f"flop {module.instances[where][1]}"
    return f"{module.instances[where[0]][1]}.scan_in[{where[1]}]"


def check_coverage(module, chains, unscanned, label):
    """Return findings unless every scan flop lies on one chain and every flop without scan is allowed."""
    findings = []
    on_chains = {}
    for chain in chains:
        for name in chain:
            on_chains[name] = on_chains.get(name, 0) + 1
    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        findings.append(f"{label}: {len(twice)} flops on two chains, first {twice[0]}")
    scan = [name for cell, name, _ in module.instances if cell_kind(cell) == "scan"]
    left_out = [name for name in scan if name not in on_chains]
    if left_out:
        findings.append(f"{label}: {len(left_out)} scan flops on no traced chain, first {left_out[0]}")
    plain = [name for cell, name, _ in module.instances if cell_kind(cell) == "plain"]
    unexpected = [name for name in plain if not any(fnmatch.fnmatchcase(name, glob) for glob in unscanned)]
    if unexpected:
        findings.append(f"{label}: {len(unexpected)} flops without scan that --unscanned does not allow, "
                        f"first {unexpected[0]}")
    say(f"{label}: {len(scan)} scan flops, {len(scan) - len(left_out)} on traced chains; "
        f"{len(plain)} flops without scan, {len(plain) - len(unexpected)} of them allowed")
    return findings


def read_place_log(path):
    """Chain lengths from the tile placement or tree log, the last line of a chain counting."""
    if not os.path.isfile(path):
        raise CheckFailed(f"placement log {path} is missing")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = LOG_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != sorted(TOP_CLOCKS):
        raise CheckFailed(f"{path}: lengths given for chains {sorted(lengths)}, expected {sorted(TOP_CLOCKS)}")
    return lengths


def write_report(path, top, rows):
    """Write the expected chains in the slice flow's report format."""
    lines = [f"# Scan chains of {top}, lengths from the flow's records, ends traced from the netlist",
             "# Each SDFH hop inverts, so scan_out carries the bit shifted in at scan_in",
             "# inverted when the chain length is odd and unchanged when it is even.",
             f"{'chain':<7} {'length':>6} {'inversion':<10} {'first':<50} last"]
    for index, length, first, last in rows:
        lines.append(f"{index:<7} {length:>6} {'inverted' if length % 2 else 'true':<10} {first:<50} {last}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of the tile netlist",
                                     epilog="Other options go to scan_shift.py.", allow_abbrev=False)
    parser.add_argument("--tile", required=True, help="stitched tile netlist")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--slice-chains", required=True, help="the slice flow's chain report")
    parser.add_argument("--place-log", required=True, help="tile placement or tree log with the chain lengths")
    parser.add_argument("--unscanned", action="append", default=[], help="glob of flops allowed without scan")
    parser.add_argument("--trace-only", action="store_true", help="trace and compare, do not simulate")
    parser.add_argument("--work", required=True)
    args, rest = parser.parse_known_args()

    started = time.time()
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        failures, rows = trace(args, work / "tile_scan_chains.txt")

        # Shift every chain on its own clock
        if not args.trace_only:
            report = work / "tile_scan_chains.txt"
            clk_chains = ",".join(str(row[0]) for row in rows if TOP_CLOCKS.get(row[0], "clk") == "clk")
            mclk_chains = ",".join(str(row[0]) for row in rows if TOP_CLOCKS.get(row[0]) == "mclk")
            argv = ["--top", "mla_tile", "--netlist", args.tile, "--netlist", args.slice,
                    "--chains", f"{report}:clk:0:{clk_chains}", "--chains", f"{report}:mclk:0:{mclk_chains}",
                    "--work", str(work / "shift"), *rest]
            say(f"scan_shift.py {' '.join(argv)}")
            failures += scan_shift.run(scan_shift.parse_arguments(argv))
    except CheckFailed as error:
        say(f"FAIL {error}")
        return 1
    seconds = time.time() - started
    if failures:
        say(f"FAIL {len(failures)} findings ({seconds:.0f} s)")
        for failure in failures:
            say(f"  {failure}")
        return 1
    say(f"PASS{' (trace only, no simulation)' if args.trace_only else ''} ({seconds:.0f} s)")
    return 0


def trace(args, report_path):
    """Trace every chain and compare it with the flow's records.

    Return the findings and the expected chains, and write those to the report.
    """
    slice_report = scan_shift.read_chain_report(args.slice_chains)
    if sorted(slice_report) != list(range(SLICE_CHAINS)):
        raise CheckFailed(f"{args.slice_chains} lists chains {sorted(slice_report)}, expected 0 to {SLICE_CHAINS - 1}")
    place_lengths = read_place_log(args.place_log)
    findings = []

    # Trace the slice's own chains
    # A slice chain that does not trace stops the check, since every tile chain 0 to 31 runs through one.
    slice_module = read_netlist(args.slice, ["mla_slice"])["mla_slice"]
    slice_chains = []
    for bit in range(SLICE_CHAINS):
        flops, _, inversion, _ = trace_chain(slice_module, f"scan_in[{bit}]", f"scan_out[{bit}]")
        slice_chains.append({"flops": flops, "inversion": inversion})
        length, inverted = slice_report[bit]
        say(f"slice chain {bit}: {len(flops)} flops, {'inverted' if inversion else 'true'}; "
            f"the slice report gives {length}")
        if length != len(flops) or inverted != bool(inversion):
            findings.append(f"slice chain {bit} traces to {len(flops)} flops {'inverted' if inversion else 'true'}, "
                            f"the slice report gives {length} {'inverted' if inverted else 'true'}")
    findings += check_coverage(slice_module, [chain["flops"] for chain in slice_chains], args.unscanned,
                               "mla_slice")

    # Trace the tile's chains through the slices
    # Tile chain 4s + c runs through chain c of slice s. The flow's records give
    # the expected lengths, and the trace must agree with them.
    tile = read_netlist(args.tile, ["mla_tile"])["mla_tile"]
    slices = [name for cell, name, _ in tile.instances if cell == "mla_slice"]
    width = sum(1 for name in tile.ports if name.startswith("scan_in["))
    if width != SLICE_CHAINS * len(slices) + len(TOP_CLOCKS):
        raise CheckFailed(f"mla_tile has {width} scan_in bits and {len(slices)} slices")
    rows = []
    owned = []
    used = {}
    for index in range(width):
        if index in TOP_CLOCKS:
            expected, source, through = place_lengths[index], "the placement log gives", []
        else:
            through = [(f"u_slice_{index // SLICE_CHAINS}", index % SLICE_CHAINS)]
            expected = slice_report[index % SLICE_CHAINS][0]
            source = f"for u_slice_{index // SLICE_CHAINS} chain {index % SLICE_CHAINS} the slice report gives"
        try:
            flops, own, inversion, passed = trace_chain(tile, f"scan_in[{index}]", f"scan_out[{index}]",
                                                        slice_chains, "mla_slice")
        except CheckFailed as error:
            say(f"tile chain {index}: does not trace, {error}")
            findings.append(f"tile chain {index} does not trace: {error}")
            rows.append((index, expected, "unknown", "unknown"))
            continue
        owned.append(own)
        for entry in passed:
            used.setdefault(entry, []).append(index)
        rows.append((index, expected, flops[0] if flops else "none", flops[-1] if flops else "none"))
        say(f"tile chain {index}: {len(flops)} flops, {'inverted' if inversion else 'true'}; {source} {expected}")
        if passed != through:
            findings.append(f"tile chain {index} runs through {passed or 'no slice chain'}, expected {through}")
        if len(flops) != expected:
            findings.append(f"tile chain {index} traces to {len(flops)} flops, {source} {expected}")
        if inversion != len(flops) % 2:
            findings.append(f"tile chain {index} of {len(flops)} flops traces "
                            f"{'inverted' if inversion else 'true'}, so its path holds an odd number of inverters")

    # Check that every slice chain and every flop is used once
    for name in slices:
        for bit in range(SLICE_CHAINS):
            chains = used.get((name, bit), [])
            if len(chains) != 1:
                findings.append(f"{name} chain {bit} lies on {len(chains)} tile chains {chains}")
    findings += check_coverage(tile, owned, args.unscanned, "mla_tile")
    write_report(report_path, "mla_tile", rows)
    say(f"{len(rows)} chains traced over {len(slices)} slices with {len(findings)} findings, "
        f"expected chains written to {report_path}")
    return findings, rows


if __name__ == "__main__":
    sys.exit(main())
