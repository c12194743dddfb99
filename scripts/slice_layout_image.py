#!/usr/bin/env python3
"""Slice layout picture from a DEF, drawn by KLayout."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layer name: frame colour, fill colour, dither pattern (0 solid, 1 hollow, 5 sparse)
STYLES = {
    "OUTLINE": (0x707070, 0xd0d0d0, 1),
    "M4.OBS": (0x2060c0, 0x90b8f0, 0),
    "M5": (0xf0c080, 0xf0c080, 1),
    "M6": (0xe09090, 0xe09090, 1),
    "M5.PIN": (0x108010, 0x108010, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"slice_layout_image: {path} not found")

    # Read the DEF with the cells' abstracts
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        sys.exit(f"slice_layout_image: {args.def_file} has no top cell")

    # Draw cells as outlines, SRAMs filled, the supply straps and the ports
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.clear_layers()
    for info in layout.layer_infos():
        style = STYLES.get(info.name)
        if style is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color, node.dither_pattern = style
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.image, args.width, height)
    print(f"slice_layout_image: wrote {args.image} ({args.width} x {height})")


if __name__ == "__main__":
    main()
