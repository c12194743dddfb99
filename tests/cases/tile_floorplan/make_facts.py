#!/usr/bin/env python3
# Tile floorplan test facts

import copy
import json
import sys
from pathlib import Path

# Outline of the tile
SLICE_WIDTH = 212.544
SLICE_HEIGHT = 140.4
CHANNEL = 11.9
MARGIN = 1.08
ROW = 0.27
SPINE_ROWS = 486
STRIP_ROWS = 112
PIN_PITCH = 0.96

SYNCHRONIZER_STAGES = [
    "u_sync_core_reset.stage_first_reg",
    "u_sync_core_reset.stage_second_reg",
    "u_sync_manage_reset.stage_first_reg",
    "u_sync_manage_reset.stage_second_reg",
    "u_register_bridge.u_sync_core_reset.stage_first_reg",
    "u_register_bridge.u_sync_core_reset.stage_second_reg",
]


def east_chain(chain):
    return chain < 32 and (chain // 4) % 4 >= 2


def north_buses():
    weight = [f"wgt_data[{bit}]" for bit in range(4)] + [f"wgt_scale[{bit}]" for bit in range(2)] + ["wgt_valid", "wgt_ready"]
    activation = [f"act_data[{bit}]" for bit in range(4)] + [f"act_scale[{bit}]" for bit in range(2)] + ["act_valid", "act_ready"]
    latent = [f"lat_data[{bit}]" for bit in range(4)] + ["lat_valid", "lat_ready"]
    return {"wgt_": weight, "act_": activation, "lat_": latent}


def port(name, direction, layer, box):
    return {"name": name, "direction": direction, "use": "SIGNAL", "pins": [[layer] + [round(value, 4) for value in box]]}


def direction(name):
    outputs = ("wgt_ready", "act_ready", "lat_data", "lat_valid", "reg_ack", "reg_rdata", "scan_out")
    return "OUTPUT" if name.startswith(outputs) else "INPUT"


def tile(spine_rows=SPINE_ROWS, latent_pitch=PIN_PITCH, latent_gap=0.0):
    spine = spine_rows * ROW
    strip = STRIP_ROWS * ROW
    die_width = 4 * SLICE_WIDTH + 3 * CHANNEL + 2 * MARGIN
    core_height = 2 * SLICE_HEIGHT + spine + strip
    die = [0.0, 0.0, round(die_width, 4), round(core_height + 2 * MARGIN, 4)]
    core = [MARGIN, MARGIN, round(die_width - MARGIN, 4), round(core_height + MARGIN, 4)]

    # Place the slices in two rows facing the spine
    macros, blockages = [], []
    north_y = MARGIN + SLICE_HEIGHT + spine
    for index in range(8):
        x = MARGIN + (index % 4) * (SLICE_WIDTH + CHANNEL)
        y = MARGIN if index < 4 else north_y
        box = [round(x, 4), round(y, 4), round(x + SLICE_WIDTH, 4), round(y + SLICE_HEIGHT, 4)]
        pins = [box[0] + 2.0, box[3] - 0.1, box[2] - 2.0, box[3]] if index < 4 else [box[0] + 2.0, box[1], box[2] - 2.0, box[1] + 0.1]
        macros.append({"name": f"u_slice_{index}", "master": "mla_slice", "box": box, "orient": "R0" if index < 4 else "MX",
                       "status": "FIRM", "halo": None, "pins": [round(value, 4) for value in pins], "read_data": None})

    # Block the channels
    for row in (macros[:4], macros[4:]):
        for west, east in zip(row, row[1:]):
            blockages.append([west["box"][2], west["box"][1], east["box"][0], west["box"][3], False])

    # Put a few cells in the spine and the strip
    cells = [[400.0, 200.0, 401.08, 200.27, "cell"], [300.0, 150.0, 300.54, 150.27, "tap"],
             [444.0, core[3] - 10.0, 445.08, core[3] - 9.73, "cell"]]

    # Lay out the north buses, activation then latent around the middle
    buses = north_buses()
    top = die[3]
    middle = die_width / 2
    spans = {"wgt_": die_width / 6 - len(buses["wgt_"]) * PIN_PITCH / 2,
             "act_": middle - len(buses["lat_"]) * PIN_PITCH / 2}
    spans["lat_"] = spans["act_"] + len(buses["act_"]) * PIN_PITCH + latent_gap
    ports = []
    for prefix, names in buses.items():
        pitch = latent_pitch if prefix == "lat_" else PIN_PITCH
        for index, name in enumerate(names):
            x = spans[prefix] + PIN_PITCH / 2 + index * pitch
            ports.append(port(name, direction(name), "M5", [x - 0.012, top - 0.192, x + 0.012, top]))

    # Put clk mid south
    ports.append(port("clk", "INPUT", "M5", [middle - 0.012, 0.0, middle + 0.012, 0.192]))

    # Put the east slices' scan ports east and the rest west
    west = ["mclk", "rst_n", "mrst_n", "reg_req", "reg_we", "reg_addr[0]", "reg_wdata[0]", "reg_ack", "reg_rdata[0]",
            "scan_en", "test_mode"]
    east = []
    for chain in range(36):
        names = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        (east if east_chain(chain) else west).extend(names)
    for side, names in (("west", west), ("east", east)):
        for index, name in enumerate(names):
            y = 20.0 + 2.0 * index
            x0 = 0.0 if side == "west" else die[2] - 0.192
            ports.append(port(name, direction(name), "M4", [x0, y - 0.012, x0 + 0.192, y + 0.012]))

    # Stitch 32 chains through the slices and 4 of the top's own
    chains = []
    for chain in range(32):
        chains.append({"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": 0,
                       "through": [f"u_slice_{chain // 4}/scan_in[{chain % 4}]"], "clocks": [], "stop": None})
    for chain in range(32, 36):
        chains.append({"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": 3, "through": [],
                       "clocks": ["mclk" if chain == 32 else "clk"], "stop": None})
    non_scan = [f"{name} (DFFASRHQNx1_ASAP7_75t_L)" for name in SYNCHRONIZER_STAGES]
    scan = {"flops": 12 + len(non_scan), "scan_flops": 12, "non_scan": non_scan, "non_scan_count": len(non_scan),
            "clock_gates": [{"name": "u_gate", "master": "ICGx2_ASAP7_75t_R", "se": "scan_en"}],
            "chains": chains, "stitched": True, "in_chains": 12, "scan_enable_other": [], "scan_enable_other_count": 0,
            "scan_inputs": 36, "scan_input_other": [], "scan_input_other_count": 0}

    levels = {f"M{level}": level for level in range(1, 10)}
    return {"database": "tests/cases/tile_floorplan", "top": "mla_tile", "dbu": 1000, "die": die, "core": core,
            "rows": int(round(core_height / ROW)),
            "area_um2": {"cell": 1.62, "tap": 0.15, "macro": round(8 * SLICE_WIDTH * SLICE_HEIGHT, 3), "other": 0.0},
            "cells": cells, "macros": macros, "unplaced": [], "unplaced_count": 0, "blockages": blockages,
            "ports": ports,
            "routing": {"min_layer": "M2", "max_layer": "M7", "levels": levels, "supply_layers": ["M1", "M8", "M9"]},
            "scan": scan}


def main():
    if len(sys.argv) != 2:
        print("usage: make_facts.py FOLDER")
        return 1
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {}

    # Write the good tile
    cases["good"] = tile()

    # Make the spine 180 rows taller, for an aspect ratio of about 1.8:1
    cases["bad_aspect"] = tile(spine_rows=SPINE_ROWS + 180)

    # Add a plain flop that no chain reaches
    unnamed = copy.deepcopy(cases["good"])
    unnamed["scan"]["non_scan"].append("u_sequencer.stray_reg (DFFHQNx1_ASAP7_75t_R)")
    unnamed["scan"]["non_scan_count"] += 1
    unnamed["scan"]["flops"] += 1
    cases["unnamed_flop"] = unnamed

    # Let a scan input reach a flop's data pin
    scan_data = copy.deepcopy(cases["good"])
    scan_data["scan"]["scan_input_other"] = ["scan_in[1] to u_sequencer.state_reg/D"]
    scan_data["scan"]["scan_input_other_count"] = 1
    cases["scan_input_data"] = scan_data

    # Spread the latent bus at a wider pitch, 30 um east of activation
    cases["split_buses"] = tile(latent_pitch=3.6, latent_gap=30.0)

    for name, facts in cases.items():
        facts["database"] = f"tests/cases/tile_floorplan ({name})"
        (folder / f"{name}.json").write_text(json.dumps(facts, indent=1) + "\n")
        print(f"tile floorplan case: wrote {folder / name}.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
