#!/usr/bin/env python3
"""Flat tile timing."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")

# Warnings that mean a name of the netlist or a SPEF was not matched
LINK_WARNINGS = re.compile(r"black box|not found|\.spef\b", re.IGNORECASE)

LOG_LINE = re.compile(r"^(flat_timing: .*|Warning \d+: .*|)$")
FOUND_LINE = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


class Failure(Exception):
    pass


def fail(problems, text):
    print(f"flat_timing: FAIL, {text}")
    problems.append(text)


def need_file(path, what):
    if not Path(path).is_file():
        raise Failure(f"missing {what} {path}")
    return Path(path).resolve()


def read_modes(config):
    """Mode names, SDC files and variables, as the tile's configuration gives them."""
    try:
        with open(config, "rb") as stream:
            entries = tomllib.load(stream).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {config}: {error}") from None
    if not entries:
        raise Failure(f"{config} has no [[mode]] entry")
    modes = []
    for entry in entries:
        if "name" not in entry or not entry.get("sdc"):
            raise Failure(f"{config}: a [[mode]] entry lacks name or sdc")
        modes.append((entry["name"], entry["sdc"], entry.get("vars", {})))
    return modes


def parse_annotation(path):
    """Unannotated driver pins, or a Failure on a line that does not parse."""
    if not path.is_file():
        raise Failure(f"missing annotation report {path}")
    counts, pins, kind = {}, [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := FOUND_LINE.match(line):
            kind = match.group(2)
            counts[kind] = int(match.group(1))
        elif kind and line.startswith(" ") and line.strip():
            pins.append(line.strip())
        elif line.strip():
            raise Failure(f"{path} line {number} does not parse: {line!r}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Failure(f"{path} lacks a 'Found N ... drivers' line")
    return counts, pins


def parse_values(path):
    """Sections of the values file written by flat_timing.tcl."""
    if not path.is_file():
        raise Failure(f"missing values file {path}")
    sections, section, ended = {}, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path} line {number}"
        if ended:
            raise Failure(f"{where}: text after 'end'")
        if words == ["end"]:
            ended = True
            continue
        if len(words) == 2 and words[0] == "section":
            section = sections.setdefault(words[1], {"block_instance": [], "no_liberty": [], "spef": [],
                                                     "reference": [], "path": [], "driver": []})
            continue
        if section is None or not words:
            raise Failure(f"{where} does not parse: {line!r}")
        key = words[0]
        try:
            if key == "top" and len(words) == 2:
                section["top"] = words[1]
            elif key == "block_instance" and len(words) == 3 and words[2] in ("linked", "unlinked"):
                section["block_instance"].append((words[1], words[2]))
            elif key in ("leaf_instances", "no_liberty_count") and len(words) == 2:
                section[key] = int(words[1])
            elif key in ("no_liberty",) and len(words) == 2:
                section[key].append(words[1])
            elif key == "spef" and len(words) == 3:
                section["spef"].append((words[1], words[2]))
            elif key == "reference" and len(words) == 3:
                section["reference"].append((words[1], words[2]))
            elif key == "worst_slack_ns" and len(words) == 2:
                section["worst"] = None if words[1] == "none" else float(words[1])
            elif key == "total_negative_slack_ns" and len(words) == 2:
                section["total"] = float(words[1])
            elif key == "driver" and len(words) == 3:
                section["driver"].append((words[1], None if words[2] == "unknown" else int(words[2])))
            elif key == "path" and len(words) == 4:
                section["path"].append((float(words[1]), words[2], words[3]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{where} does not parse: {line!r}") from None
    if not ended:
        raise Failure(f"{path} ends before its 'end' line")
    for name in ("link", "parasitics", "unannotated", "reference", "setup", "hold"):
        if name not in sections:
            raise Failure(f"{path} lacks the section {name}")
    for name in SIDES:
        if "worst" not in sections[name] or "total" not in sections[name]:
            raise Failure(f"{path}: section {name} lacks its worst or total slack")
    if not {"top", "leaf_instances", "no_liberty_count"} <= sections["link"].keys():
        raise Failure(f"{path}: section link lacks its top or a count")
    return sections


def check_log(log, label, problems):
    """Warnings of the run; a line of no known form fails."""
    warnings = []
    lines = log.splitlines()
    for line in lines:
        if not LOG_LINE.match(line):
            fail(problems, f"{label}: unparsed line in the sta log: {line!r}")
        elif line.startswith("Warning"):
            warnings.append(line)
            if LINK_WARNINGS.search(line):
                fail(problems, f"{label}: a name was not matched: {line}")
    if "flat_timing: done" not in lines:
        fail(problems, f"{label}: the sta run did not reach its end")
    return warnings


def run_one(args, mode, sdc, variables, corner, files, problems):
    """Time one mode at one corner, and give its parsed values."""
    label = f"{mode}/{corner}"
    folder = Path(args.build) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("values.txt", "annotation.rpt", "setup.rpt", "hold.rpt", "sta.log"):
        (folder / stale).unlink(missing_ok=True)

    # Set the run's environment
    environment = dict(os.environ)
    environment.update({
        "LIBRARY_CACHE": str(Path(args.library_cache).resolve()),
        "FLAT_TIMING_PLATFORM": str(files["platform"]),
        "FLAT_TIMING_CORNER": corner,
        "FLAT_TIMING_MODE": mode,
        "FLAT_TIMING_REPORTS": str(folder.resolve()),
        "FLAT_TIMING_TOP": args.top,
        "FLAT_TIMING_BLOCK": args.block,
        "FLAT_TIMING_TOP_NETLIST": str(files["tile_netlist"]),
        "FLAT_TIMING_BLOCK_NETLIST": str(files["slice_netlist"]),
        "FLAT_TIMING_TOP_SPEF": str(files[f"tile_{corner}"]),
        "FLAT_TIMING_BLOCK_SPEF": str(files[f"slice_{corner}"]),
        "FLAT_TIMING_SDC": " ".join(str(path) for path in sdc),
        "FLAT_TIMING_MODE_VARS": " ".join(f"{{{name}}} {{{value}}}" for name, value in variables.items()),
        "FLAT_TIMING_PATHS": str(args.paths),
    })

    # Run sta
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    print(f"flat_timing: {label}: running sta, log {folder / 'sta.log'}", flush=True)
    try:
        result = subprocess.run(command, cwd=args.root, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise Failure(f"{label}: cannot run {args.sta}") from None
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: sta ran past {args.timeout} s") from None
    log = result.stdout + result.stderr
    (folder / "sta.log").write_text(log)
    if result.returncode != 0:
        fail(problems, f"{label}: sta exited with {result.returncode}")
    if error := re.search(r"^Error.*$", log, re.M):
        raise Failure(f"{label}: {error.group(0)}")
    warnings = check_log(log, label, problems)

    # Check the link
    values = parse_values(folder / "values.txt")
    link = values["link"]
    if link["top"] != args.top:
        fail(problems, f"{label}: linked {link['top']}, not {args.top}")
    unlinked = [name for name, state in link["block_instance"] if state != "linked"]
    if unlinked:
        fail(problems, f"{label}: {len(unlinked)} instances of {args.block} are not linked to its netlist: {', '.join(unlinked[:5])}")
    if not link["block_instance"]:
        fail(problems, f"{label}: no instance of {args.block} in {args.top}")
    if args.blocks and len(link["block_instance"]) != args.blocks:
        fail(problems, f"{label}: {len(link['block_instance'])} instances of {args.block}, expected {args.blocks}")
    if link["no_liberty_count"]:
        fail(problems, f"{label}: {link['no_liberty_count']} leaf instances have no Liberty cell, such as {', '.join(link['no_liberty'][:5])}")

    # Check the annotation
    expected = {"top"} | {name for name, state in link["block_instance"] if state == "linked"}
    read = {path for path, _ in values["parasitics"]["spef"]}
    if read != expected:
        fail(problems, f"{label}: SPEF read for {sorted(read)}, expected {sorted(expected)}")
    counts, pins = parse_annotation(folder / "annotation.rpt")
    drivers = dict(values["unannotated"]["driver"])
    if set(drivers) != set(pins):
        fail(problems, f"{label}: loads were counted for {len(drivers)} of {len(pins)} unannotated drivers")
    unknown = [name for name, loads in drivers.items() if loads is None]
    if unknown:
        fail(problems, f"{label}: {len(unknown)} unannotated drivers are not in the design, such as {', '.join(unknown[:5])}")
    loaded = [name for name, loads in drivers.items() if loads]
    dangling = [name for name, loads in drivers.items() if loads == 0]
    if loaded or counts["partially unannotated"]:
        fail(problems, f"{label}: {len(loaded)} unannotated drivers with loads and {counts['partially unannotated']} "
                       f"partially annotated drivers, such as {', '.join((loaded or pins)[:5])}")
    if dangling:
        print(f"flat_timing: {label}: {len(dangling)} unannotated drivers have no load and are not timed, "
              f"such as {', '.join(dangling[:3])}", flush=True)

    # Check the timing
    for side in SIDES:
        if values[side]["worst"] is None:
            fail(problems, f"{label}: no {side} path is timed")
        elif values[side]["worst"] < 0:
            fail(problems, f"{label}: {side} slack {values[side]['worst']:.4f} ns")
    print(f"flat_timing: {label}: {link['leaf_instances']} leaf cells, {len(expected)} SPEF reads, "
          f"{len(warnings)} warnings, setup {values['setup']['worst']} ns, hold {values['hold']['worst']} ns", flush=True)
    for clock, pin in values["reference"]["reference"]:
        print(f"flat_timing: {label}: port budgets of {clock} count from {pin}")
        if any(pin.startswith(f"{name}/") for name, _ in link["block_instance"]):
            fail(problems, f"{label}: the port budgets of {clock} count from {pin}, inside a block")
    return values


def tile_figures(report):
    """The tile's own figures, from its sign-off report."""
    try:
        with open(report) as stream:
            figures = json.load(stream).get("figures")
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {report}: {error}") from None
    if not isinstance(figures, dict):
        raise Failure(f"{report} has no figures")
    return figures


def number(value):
    return "-" if value is None else f"{value:.4f}"


def worst_end(values, side):
    paths = values[side]["path"]
    return min(paths)[1] if paths else "-"


def main():
    parser = argparse.ArgumentParser(description="Time the tile flat, with each slice's netlist and parasitics.")
    parser.add_argument("--slice-out", default="build/signoff/slice", help="the slice's sign-off folder")
    parser.add_argument("--tile-out", default="build/signoff/tile-base", help="the tile's sign-off folder")
    parser.add_argument("--config", default="signoff/tile.toml", help="configuration whose [[mode]] entries give the SDC")
    parser.add_argument("--top", default="mla_tile")
    parser.add_argument("--block", default="mla_slice")
    parser.add_argument("--blocks", type=int, default=8, help="expected block instances; 0 for any number")
    parser.add_argument("--library-cache", default="build/flat_timing/lib", help="unzipped ASAP7 Liberty")
    parser.add_argument("--build", default="build/flat_timing", help="folder for the runs' reports")
    parser.add_argument("--root", default=str(ROOT), help="folder that the SDC paths count from")
    parser.add_argument("--paths", type=int, default=5, help="worst endpoints kept for each side")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta run")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    problems, results = [], {}
    Path(args.build).mkdir(parents=True, exist_ok=True)
    summary = Path(args.build) / "summary.txt"
    summary.unlink(missing_ok=True)
    try:
        # Find every input
        root = Path(args.root)
        files = {
            "platform": need_file(ROOT / "flow" / "common" / "platform.tcl", "platform settings"),
            "slice_netlist": need_file(root / args.slice_out / "layout" / "final.v", "slice netlist"),
            "tile_netlist": need_file(root / args.tile_out / "layout" / "final.v", "tile netlist"),
            "tile_report": need_file(root / args.tile_out / "report.json", "tile sign-off report"),
        }
        for corner in CORNERS:
            files[f"slice_{corner}"] = need_file(root / args.slice_out / "parasitics" / f"{corner}.spef", "slice SPEF")
            files[f"tile_{corner}"] = need_file(root / args.tile_out / "parasitics" / f"{corner}.spef", "tile SPEF")
        if not Path(args.library_cache).is_dir():
            raise Failure(f"missing Liberty folder {args.library_cache}")
        modes = read_modes(root / args.config)
        for _, sdc, _ in modes:
            for path in sdc:
                need_file(root / path, "SDC")
        figures = tile_figures(files["tile_report"])
        print(f"flat_timing: {args.top} from {args.tile_out}, {args.block} from {args.slice_out}, "
              f"modes {', '.join(name for name, _, _ in modes)}", flush=True)

        # Time each mode at each corner
        for mode, sdc, variables in modes:
            for corner in CORNERS:
                results[mode, corner] = run_one(args, mode, [root / path for path in sdc], variables, corner, files, problems)
    except Failure as error:
        fail(problems, str(error))
        print(f"flat_timing: FAIL, {len(problems)} problems")
        return 1

    # Write the summary
    header = ("mode", "corner", "setup WNS", "setup TNS", "tile setup", "hold WNS", "hold TNS", "tile hold",
              "worst setup endpoint", "worst hold endpoint")
    rows = []
    for (mode, corner), values in results.items():
        own = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in SIDES]
        rows.append((mode, corner, number(values["setup"]["worst"]), number(values["setup"]["total"]), number(own[0]),
                     number(values["hold"]["worst"]), number(values["hold"]["total"]), number(own[1]),
                     worst_end(values, "setup"), worst_end(values, "hold")))
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    notes = ["", "Slack in ns. The tile columns are its own sign-off figures, with each slice by its Liberty view.", ""]
    for (mode, corner), values in results.items():
        for side in SIDES:
            notes.append(f"Worst {side} endpoints in {mode} at {corner}:")
            notes += [f"  {slack:.4f}  {end}  from {start}" for slack, end, start in values[side]["path"]]
    summary.write_text("\n".join(lines + notes) + "\n")
    print("\n".join(lines))
    print(f"flat_timing: summary in {summary}")

    if problems:
        print(f"flat_timing: FAIL, {len(problems)} problems")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
