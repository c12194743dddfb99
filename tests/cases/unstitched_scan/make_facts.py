#!/usr/bin/env python3
# Unstitched scan test facts

import copy
import importlib.util
import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Outline of the slice
DIE_WIDTH = 212.544
DIE_HEIGHT = 140.4
MARGIN = 1.08
ROW = 0.27
CHANNEL = 12.0
HALO = [2.16, 1.08, 2.16, 1.08]
MACRO_WIDTH = 16.72
MACRO_HEIGHT = {"fakeram_256x128": 84.0, "fakeram_256x64": 42.0}
UTILIZATION = 54.0


def port(name, direction, x, top):
    return {"name": name, "direction": direction, "use": "SIGNAL",
            "pins": [["M5", round(x - 0.012, 4), round(top - 0.084, 4), round(x + 0.012, 4), top]]}


def slice_facts():
    die = [0.0, 0.0, DIE_WIDTH, DIE_HEIGHT]
    core = [MARGIN, MARGIN, round(DIE_WIDTH - MARGIN, 4), round(DIE_HEIGHT - MARGIN, 4)]

    # Place three mirrored pairs on the south edge, pins facing a channel
    pairs = [("u_wbuf_a0", "u_wbuf_a1", "fakeram_256x128"), ("u_wbuf_b0", "u_wbuf_b1", "fakeram_256x128"),
             ("u_latent_0", "u_latent_1", "fakeram_256x64")]
    macros, x = [], MARGIN
    for west, east, master in pairs:
        height = MACRO_HEIGHT[master]
        for name, orient, left in ((west, "R180", x), (east, "MX", x + MACRO_WIDTH + CHANNEL)):
            box = [round(left, 4), MARGIN, round(left + MACRO_WIDTH, 4), round(MARGIN + height, 4)]
            pin_x = box[2] - 0.024 if orient == "R180" else box[0]
            pins = [round(pin_x, 4), box[1] + 0.3, round(pin_x + 0.024, 4), box[3] - 0.05]
            read_data = [pins[0], round(box[1] + 0.55 * height, 4), pins[2], pins[3]]
            macros.append({"name": name, "master": master, "box": box, "orient": orient, "status": "FIRM",
                           "halo": HALO, "pins": pins, "read_data": read_data})
        x += 2 * MACRO_WIDTH + CHANNEL

    # Put a few cells in the datapath band
    cells = [[150.0, 120.0, 151.08, 120.27, "cell"], [160.0, 100.0, 160.54, 100.27, "tap"],
             [40.0, 110.0, 41.35, 110.27, "cell"]]

    # Lay out the ports along the north edge
    names = ([f"wt_data[{bit}]" for bit in range(4)] + [f"ab_data[{bit}]" for bit in range(4)]
             + ["ctl_start", "res_valid", "res_data[0]", "res_data[1]"]
             + [f"scan_in[{chain}]" for chain in range(4)] + [f"scan_out[{chain}]" for chain in range(4)]
             + ["scan_en", "test_mode", "clk", "rst_n"])
    ports = [port(name, "OUTPUT" if name.startswith(("res_", "scan_out")) else "INPUT", 60.0 + 0.96 * index, DIE_HEIGHT)
             for index, name in enumerate(names)]

    # Stitch four chains of three flops each
    chains = [{"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": 3, "through": [],
               "clocks": ["clk"], "stop": None} for chain in range(4)]
    scan = {"flops": 12, "scan_flops": 12, "non_scan": [], "non_scan_count": 0,
            "clock_gates": [{"name": "u_gate", "master": "ICGx2_ASAP7_75t_R", "se": "scan_en"}],
            "chains": chains, "stitched": True, "in_chains": 12, "scan_enable_other": [], "scan_enable_other_count": 0,
            "scan_inputs": 4, "scan_input_other": [], "scan_input_other_count": 0}

    # Fill the core to the starting utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((macro["box"][2] - macro["box"][0]) * (macro["box"][3] - macro["box"][1]) for macro in macros)
    tap_area = 250.0
    cell_area = UTILIZATION / 100.0 * core_area - macro_area - tap_area

    levels = {f"M{level}": level for level in range(1, 10)}
    return {"database": "tests/cases/unstitched_scan", "top": "mla_slice", "dbu": 1000, "die": die, "core": core,
            "rows": int(round((core[3] - core[1]) / ROW)),
            "area_um2": {"cell": round(cell_area, 3), "tap": tap_area, "macro": round(macro_area, 3), "other": 0.0},
            "cells": cells, "macros": macros, "unplaced": [], "unplaced_count": 0, "blockages": [],
            "ports": ports,
            "routing": {"min_layer": "M2", "max_layer": "M6", "levels": levels, "supply_layers": ["M1", "M2", "M5", "M6"]},
            "scan": scan}


def tile_facts():
    # Take the good tile of the tile floorplan cases.
    spec = importlib.util.spec_from_file_location("tile_cases", HERE.parent / "tile_floorplan" / "make_facts.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.tile()


def unstitched(facts):
    # Leave every scan input unconnected to its chain, as in a placement before stitching.
    facts = copy.deepcopy(facts)
    for chain in facts["scan"]["chains"]:
        chain.update({"scan_out": None, "length": 0, "through": [], "clocks": [],
                      "stop": "no scan input, scan output or block follows"})
    facts["scan"]["stitched"] = False
    facts["scan"]["in_chains"] = 0
    return facts


def main():
    if len(sys.argv) != 2:
        print("usage: make_facts.py FOLDER")
        return 1
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # Write the stitched and unstitched cases of each level
    slice_good, tile_good = slice_facts(), tile_facts()
    cases = {"slice_good": slice_good, "slice_unstitched": unstitched(slice_good),
             "tile_good": tile_good, "tile_unstitched": unstitched(tile_good)}
    for name, facts in cases.items():
        facts["database"] = f"tests/cases/unstitched_scan ({name})"
        (folder / f"{name}.json").write_text(json.dumps(facts, indent=1) + "\n")
        print(f"unstitched scan case: wrote {folder / name}.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
