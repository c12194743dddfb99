#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPORT_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(inverted|true)\s+(\S+)\s+(\S+)\s*$")
REPORT_HEADER = re.compile(r"^chain\s+length\s+inversion\s+first\s+last\s*$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?\\?([\w$]+)\s*;")
CELL_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
MARGIN = 64
PHYSICAL_CELL = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(?:L|R|SL)\s+\S+\s*\(\s*\)\s*;\n",
                           re.MULTILINE)
FLOP_PRIMITIVE = re.compile(r"^(\s*)altos_dff\s*\(", re.MULTILINE)
FLOP_MODULE = """// Flop state for Verilator

module altos_dff_nba (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk) q <= d;
endmodule
"""


class CheckFailed(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_chain_report(path):
    """Return {index: (length, inverted)} from a chain report of flow/slice/scan_chains.tcl."""
    if not os.path.isfile(path):
        raise CheckFailed(f"chain report {path} is missing")
    chains = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            if REPORT_HEADER.match(text):
                header = True
                continue
            match = REPORT_ROW.match(text)
            if not match:
                raise CheckFailed(f"{path}:{number}: line not understood: {text.strip()}")
            index, length, inversion = int(match.group(1)), int(match.group(2)), match.group(3)
            if index in chains:
                raise CheckFailed(f"{path}:{number}: chain {index} listed twice")
            if length < 1:
                raise CheckFailed(f"{path}:{number}: chain {index} has length {length}")

            # Each SDFH hop inverts, so the parity must agree with the stated inversion
            inverted = inversion == "inverted"
            if inverted != (length % 2 == 1):
                raise CheckFailed(f"{path}:{number}: chain {index} of {length} flops is marked {inversion}")
            chains[index] = (length, inverted)
    if not header:
        raise CheckFailed(f"{path}: no header line")
    if not chains:
        raise CheckFailed(f"{path}: no chains")
    return chains


def parse_chain_spec(spec):
    """REPORT:CLOCK[:FIRST[:INDICES]] into its parts."""
    parts = spec.split(":")
    if len(parts) < 2 or len(parts) > 4:
        raise CheckFailed(f"--chains {spec}: expected REPORT:CLOCK[:FIRST[:INDICES]]")
    report, clock = parts[0], parts[1]
    first = int(parts[2]) if len(parts) > 2 and parts[2] else 0
    indices = None
    if len(parts) > 3 and parts[3]:
        indices = [int(value) for value in parts[3].split(",")]
    return report, clock, first, indices


def read_top_ports(netlists, top):
    """Return {name: (direction, width)} of the top module."""
    for path in netlists:
        ports = {}
        inside = False
        with open(path) as handle:
            for line in handle:
                if not inside:
                    if re.match(rf"^\s*module\s+\\?{re.escape(top)}\s*[(;]", line):
                        inside = True
                    continue
                if line.lstrip().startswith("endmodule"):
                    return ports
                match = PORT_LINE.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    if msb is not None and (int(lsb) != 0 or int(msb) < 0):
                        raise CheckFailed(f"{path}: port {name} [{msb}:{lsb}] is not numbered down to 0")
                    width = int(msb) + 1 if msb is not None else 1
                    ports[name] = (direction, width)
        if inside:
            raise CheckFailed(f"module {top} in {path} has no endmodule")
    raise CheckFailed(f"module {top} not found in {', '.join(netlists)}")


def prepare_cells(cell_dir, work, verilator=False):
    """Write the kit's models once for each threshold voltage, renamed, into the work folder."""
    sources = sorted(Path(cell_dir).glob("asap7sc7p5t_*.v"))

    # Take the kit's empty physical cells too, but not its flop stand-ins for Verilator
    if (Path(cell_dir) / "empty.v").is_file():
        sources.append(Path(cell_dir) / "empty.v")
    if not sources:
        raise CheckFailed(f"no ASAP7 cell models in {cell_dir}")
    target = work / "cells"
    target.mkdir(parents=True, exist_ok=True)
    written = []

    # Give Verilator flops that update after the clock edge
    # Verilator turns the kit's edge primitive into a blocking assignment, so a
    # flop can take its neighbour's new value on the same edge and the chain
    # shifts short. A nonblocking flop keeps every SI read before any QN moves.
    if verilator:
        path = target / "altos_dff_nba.v"
        path.write_text(FLOP_MODULE)
        written.append(path)
    for source in sources:
        text = source.read_text()
        if CELL_SUFFIX not in text:
            continue
        if verilator:
            text, flops = FLOP_PRIMITIVE.subn(lambda match: f"{match.group(1)}altos_dff_nba state (", text)
            if flops:
                say(f"{source.name}: {flops} flop primitives given nonblocking state for Verilator")
        for suffix in VT_SUFFIXES:
            path = target / f"{source.stem}{suffix}.v"
            path.write_text(text.replace(CELL_SUFFIX, suffix))
            written.append(path)
    return written


def copy_netlists(netlists, work, rename, strip_physical):
    """Copy netlists, renaming instances named like a net and dropping cells without ports."""
    target = work / "netlists"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for index, path in enumerate(netlists):
        text = Path(path).read_text()

        # Drop fill, decap and tap cells, which have no pins to simulate
        if strip_physical:
            text, dropped = PHYSICAL_CELL.subn("", text)
            say(f"{path}: {dropped} cells without pins left out")

        # Rename instances that share a name with a net
        if rename:
            nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.MULTILINE))
            clashes = 0

            def rename_instance(match):
                nonlocal clashes
                if match.group(2) in nets:
                    clashes += 1
                    return f"{match.group(1)}{match.group(2)}_instance{match.group(3)}"
                return match.group(0)

            text = re.sub(r"^(\s*\w+\s+)(\S+)(\s*\()", rename_instance, text, flags=re.MULTILINE)
            say(f"{path}: {clashes} instances renamed where a net has the same name")
        # Number each copy, since two levels' netlists can share a file name
        copy = target / f"{index}_{Path(path).name}"
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def count_flops(netlists):
    """Count scan flops and flops without scan in the netlists, by cell name."""
    scan = 0
    plain = 0
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(SDF\w+|DFF\w+|ASYNC_DFF\w+)_ASAP7_75t_(?:L|R|SL)\s", line)
                if match:
                    if match.group(1).startswith("SDF"):
                        scan += 1
                    else:
                        plain += 1
    return scan, plain


def write_bench(top, ports, groups, holds, scan_enable, test_mode, scan_in, scan_out):
    """Return the shift bench: one phase for each clock, shifting every chain of that clock at once."""
    lines = ["// Scan shift bench, written by scan_shift.py", "", "`timescale 1ns/10ps", "",
             "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] port_{name};")
    lines += ["", "  integer cycle;"]
    for chains in groups.values():
        for chain in chains:
            lines.append(f"  reg [{len(chain['pattern']) - 1}:0] pattern_{chain['port']};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} (port_{name})" for name in ports))
    lines += ["  );", ""]

    # Hold every input, then the shift settings
    lines += ["  initial begin"]
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    port_{name} = {width}'d0;")
    lines.append(f"    port_{scan_enable} = 1'b1;")
    if test_mode:
        lines.append(f"    port_{test_mode} = 1'b1;")
    for name, value in holds.items():
        lines.append(f"    port_{name} = {value};")

    # Shift each clock's chains, sampling scan_out before each rising edge
    for clock, chains in groups.items():
        cycles = 2 * max(chain["length"] for chain in chains) + 2 * MARGIN
        lines.append(f"    $display(\"PHASE {clock} {len(chains)} {cycles}\");")
        for chain in chains:
            bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
            lines.append(f"    pattern_{chain['port']} = {len(chain['pattern'])}'b{bits};")
        formats = " ".join("%b" for _ in chains)
        samples = ", ".join(f"port_{scan_out}[{chain['port']}]" for chain in chains)
        lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
                  "      #2.5;",
                  f"      $display(\"S {clock} %0d {formats}\", cycle, {samples});"]
        for chain in chains:
            lines.append(f"      port_{scan_in}[{chain['port']}] = cycle < {len(chain['pattern'])} ? "
                         f"pattern_{chain['port']}[cycle] : 1'b0;")
        lines += ["      #2.5;", f"      port_{clock} = 1'b1;", "      #5;", f"      port_{clock} = 1'b0;", "    end"]
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def judge_chain(chain, samples):
    """Return None when the chain gives its pattern back after exactly its length, else the reason."""
    length = chain["length"]
    pattern = chain["pattern"]
    inverted = chain["inverted"]
    expected_window = range(length, length + len(pattern))
    if len(samples) < expected_window.stop:
        return f"simulation gave {len(samples)} samples, {expected_window.stop} needed"

    # Compare the window where the pattern must come back
    errors = []
    for cycle in expected_window:
        want = pattern[cycle - length] ^ inverted
        got = samples[cycle]
        if got not in "01" or int(got) != want:
            errors.append((cycle, got, want))
    if not errors:
        return None

    # Describe the fault
    seen = set(samples[length:])
    if seen & set("xz") and not seen & set("01"):
        return f"scan_out stays unknown ({''.join(sorted(seen))}) after {length} cycles"
    if seen <= {"0"} or seen <= {"1"}:
        return f"scan_out stuck at {seen.pop()}"
    found = []
    for delay in range(1, len(samples) - MARGIN + 1):
        for polarity in (0, 1):
            window = range(delay, min(delay + len(pattern), len(samples)))
            if len(window) < MARGIN:
                continue
            if all(samples[cycle] in "01" and int(samples[cycle]) == pattern[cycle - delay] ^ polarity
                   for cycle in window):
                found.append((delay, polarity))
    first_error = errors[0]
    detail = (f"{len(errors)} of {len(pattern)} bits wrong, first at cycle {first_error[0]} "
              f"(got {first_error[1]}, expected {first_error[2]})")
    if found:
        delay, polarity = found[0]
        sense = "inverted" if polarity else "true"
        if delay == length:
            return f"{detail}; the pattern returns {delay} cycles later, {sense}, so only the inversion is wrong"
        kind = "shorter" if delay < length else "longer"
        return f"{detail}; the pattern returns {delay} cycles later, {sense}, so the chain is {kind} than {length}"
    return f"{detail}; the pattern does not return at any delay"


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level Verilog, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="REPORT:CLOCK[:FIRST[:INDICES]]; chain i of REPORT is scan_in/scan_out bit FIRST+i")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--model", action="append", default=[], help="macro simulation model, repeatable")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="", help="held at 1 while shifting, if the top has it")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held while shifting, repeatable")
    parser.add_argument("--rename-clashing-instances", action="store_true",
                        help="simulate a copy in which instances named like a net are renamed")
    parser.add_argument("--all-flops", action="store_true",
                        help="require the chains to hold every flop of the netlists, each once")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="work folder, outside the tracked files")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation seconds")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--hier-block", action="append", default=[],
                        help="module that Verilator builds once as its own model, repeatable")
    parser.add_argument("--fill", action="append", type=int, choices=(0, 1),
                        help="value of unknown state in a Verilator run, repeatable (default 0 and 1)")
    args = parser.parse_args(argv)
    if args.fill is None:
        args.fill = [0, 1]
    return args


def main(argv=None):
    args = parse_arguments(argv)

    started = time.time()
    try:
        failures = run(args)
    except CheckFailed as error:
        say(f"FAIL {error}")
        return 1
    seconds = time.time() - started
    if failures:
        say(f"FAIL {len(failures)} chains: {'; '.join(failures)} ({seconds:.0f} s)")
        return 1
    say(f"PASS ({seconds:.0f} s)")
    return 0


def run(args):
    # Keep generated files out of the tracked tree
    # The build folder is ignored by git, and is usually a link to a cache.
    work = Path(args.work).resolve()
    repository = Path(__file__).resolve().parent.parent
    if (work == repository or repository in work.parents) and (repository / "build") not in work.parents:
        raise CheckFailed(f"work folder {work} lies in the repository outside build/")

    # Check the inputs
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            raise CheckFailed(f"{path} is missing")
    if not os.path.isdir(args.cells):
        raise CheckFailed(f"cell models {args.cells} not found")

    # Read the chain reports
    rng = random.Random(args.seed)
    groups = {}
    ports_used = set()
    for spec in args.chains:
        report, clock, first, indices = parse_chain_spec(spec)
        chains = read_chain_report(report)
        if indices is None:
            indices = sorted(chains)
        for index in indices:
            if index not in chains:
                raise CheckFailed(f"{report} has no chain {index}")
            length, inverted = chains[index]
            port = first + index
            if port in ports_used:
                raise CheckFailed(f"{args.scan_in}[{port}] is given two chains")
            ports_used.add(port)
            pattern = [rng.getrandbits(1) for _ in range(length + MARGIN)]
            groups.setdefault(clock, []).append({"port": port, "length": length, "inverted": int(inverted),
                                                 "pattern": pattern, "report": report})
        say(f"{report}: {len(indices)} chains on {clock}, lengths "
            f"{min(chains[i][0] for i in indices)} to {max(chains[i][0] for i in indices)}")

    # Check the ports
    ports = read_top_ports(args.netlist, args.top)
    say(f"{args.top}: {len(ports)} ports in {len(args.netlist)} netlist files")
    for name in [args.scan_enable] + list(groups) + ([args.test_mode] if args.test_mode else []):
        if ports.get(name, ("", 0))[0] != "input":
            raise CheckFailed(f"{name} is not an input of {args.top}")
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if ports.get(name, ("", 0))[0] != "input" or not value:
            raise CheckFailed(f"--hold {entry}: not an input of {args.top} with a value")
        holds[name] = value
    for name, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
        if ports.get(name, ("", 0))[0] != direction:
            raise CheckFailed(f"{name} is not an {direction} of {args.top}")
        width = ports[name][1]
        untested = sorted(set(range(width)) - ports_used)
        if untested:
            raise CheckFailed(f"{name} bits {untested} have no chain in the reports")
        if max(ports_used) >= width:
            raise CheckFailed(f"{name} has {width} bits, chain port {max(ports_used)} is beyond it")

    # Match the chains to the flops of a flat netlist
    if args.all_flops:
        scan, plain = count_flops(args.netlist)
        listed = sum(chain["length"] for chains in groups.values() for chain in chains)
        say(f"{scan} scan flops and {plain} flops without scan in the netlist, {listed} in the chains")
        if plain:
            raise CheckFailed(f"{plain} flops without scan in the netlist")
        if scan != listed:
            raise CheckFailed(f"the chains hold {listed} flops and the netlist has {scan}")

    # Write the bench and the cell models
    work.mkdir(parents=True, exist_ok=True)
    netlists = args.netlist
    if args.rename_clashing_instances or args.simulator == "verilator":
        netlists = copy_netlists(args.netlist, work, args.rename_clashing_instances,
                                 args.simulator == "verilator")
    cells = prepare_cells(args.cells, work, args.simulator == "verilator")
    bench = write_bench(args.top, ports, groups, holds, args.scan_enable, args.test_mode, args.scan_in, args.scan_out)
    (work / "scan_shift_tb.v").write_text(bench)
    say(f"wrote {work / 'scan_shift_tb.v'} and {len(cells)} cell model files")
    sources = [*map(str, cells), *args.model, *netlists, str(work / "scan_shift_tb.v")]

    # Compile
    if args.simulator == "verilator":
        runs = compile_verilator(args, work, sources)
    else:
        runs = compile_icarus(args, work, sources)

    # Simulate and judge every chain in each run
    failures = []
    for tag, label, command in runs:
        samples = simulate(command, groups, work / f"simulate{tag}.log", args.timeout)
        for clock, chains in groups.items():
            for chain in chains:
                reason = judge_chain(chain, samples[chain["port"]])
                name = f"chain {chain['port']} ({clock}, {chain['length']} flops, " \
                       f"{'inverted' if chain['inverted'] else 'true'}){label}"
                if reason:
                    say(f"{name}: FAIL {reason}")
                    failures.append(f"chain {chain['port']}{label}: {reason}")
                else:
                    say(f"{name}: pass, {len(chain['pattern'])} bits back after {chain['length']} cycles")
    return failures


def compile_icarus(args, work, sources):
    """Compile the bench with Icarus, returning the one run to make."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} not found")
    command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources]
    say(f"compiling with Icarus: {len(args.netlist)} netlist files, {len(args.model)} models")
    compile_step(command, work / "compile.log")
    return [("", "", ["vvp", "-n", str(work / "scan_shift.vvp")])]


def compile_verilator(args, work, sources):
    """Compile the bench with Verilator, returning a run for each fill of unknown state."""
    if shutil.which("verilator") is None:
        raise CheckFailed("verilator not found")
    build = work / "verilator"
    options = []

    # Start from an empty build folder
    # A hierarchical build over a stale folder linked without the slice
    # library's entry points, after the slice netlist had changed.
    shutil.rmtree(build, ignore_errors=True)

    # Verilate each named block once, not once for each instance
    if args.hier_block:
        config = work / "hier_blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in args.hier_block))
        options = ["--hierarchical", str(config)]

    # Randomize unknowns at run time, so that each run can fill them its own way
    # Verilator has two states. A run with every unknown at 0 and one with every
    # unknown at 1 stand in for the x that Icarus would carry. The model runs on
    # one thread, since Verilator 5.046 stops with an internal error (V3TSP) when
    # it partitions the whole tile for two.
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb", "-Mdir", str(build), *options, *sources]
    say(f"compiling with Verilator, {args.threads} build jobs: {len(args.netlist)} netlist files, "
        f"{len(args.model)} models")
    compile_step(command, work / "compile.log")
    binary = build / "Vscan_shift_tb"
    if not binary.is_file():
        raise CheckFailed(f"Verilator wrote no {binary}")
    return [(f"_fill{fill}", f" with unknowns at {fill}", [str(binary), f"+verilator+rand+reset+{fill}"])
            for fill in args.fill]


def compile_step(command, log_path):
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-10:]))
        raise CheckFailed(f"compile failed, see {log_path}")
    say(f"compiled in {time.time() - started:.0f} s")


def simulate(command, groups, log_path, timeout):
    """Run one simulation and return each chain's scan_out samples."""
    total_cycles = sum(2 * max(chain["length"] for chain in chains) + 2 * MARGIN for chains in groups.values())
    say(f"shifting {total_cycles} cycles over {len(groups)} clocks: {' '.join(command)}")
    started = time.time()
    samples = {chain["port"]: [] for chains in groups.values() for chain in chains}
    done = False
    timed_out = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Kill a simulation that runs past its time
        def kill():
            timed_out.set()
            process.kill()

        watchdog = threading.Timer(timeout, kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "S" and len(fields) >= 3:
                    clock, cycle = fields[1], int(fields[2])
                    values = fields[3:]
                    if len(values) != len(groups.get(clock, [])):
                        raise CheckFailed(f"unparsed simulation line: {line.strip()}")
                    for chain, value in zip(groups[clock], values):
                        samples[chain["port"]].append(value.lower())
                    if cycle % 1000 == 0 and cycle:
                        say(f"{clock} cycle {cycle}, {time.time() - started:.0f} s")
                elif fields[0] == "PHASE":
                    say(f"shifting {fields[2]} chains on {fields[1]} for {fields[3]} cycles")
                elif fields[0] == "DONE":
                    done = True
        finally:
            if process.poll() is None and not done:
                process.kill()
            process.wait()
            watchdog.cancel()
    if timed_out.is_set():
        raise CheckFailed(f"simulation timed out after {timeout} s, see {log_path}")
    if process.returncode != 0 or not done:
        raise CheckFailed(f"simulation ended early (exit {process.returncode}), see {log_path}")
    say(f"simulated in {time.time() - started:.0f} s")
    return samples


if __name__ == "__main__":
    sys.exit(main())
