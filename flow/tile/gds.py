# MLA tile GDS

import os
import sys

import pya

out_dir = os.environ["TILE_OUT"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
slice_lef = os.environ["TILE_SLICE_LEF"]
slice_gds = os.environ.get("TILE_SLICE_GDS", "")
top = "mla_tile"

# Read the DEF with the kit's LEFs and the slice's abstract
# The LEFs are given by absolute path, since KLayout otherwise looks for them
# beside the DEF and drops every via with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lefs.append(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lefs.append(os.path.abspath(slice_lef))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(out_dir, "6_final.def"), options)
print(f"tile gds: read {out_dir}/6_final.def", flush=True)

# Empty every cell but the top and the vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts and the slice
streams = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
if slice_gds and os.path.isfile(slice_gds):
    streams.append(slice_gds)
    slice_abstract = False
else:
    print(f"tile gds: no slice GDS at '{slice_gds}', so mla_slice stays an empty abstract cell", flush=True)
    slice_abstract = True
for stream in streams:
    layout.read(stream)
    print(f"tile gds: merged {stream}", flush=True)

# Copy the top's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Check for empty and orphan cells
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if cell.name == "mla_slice" and slice_abstract:
            continue
        # Keep the SRAMs empty
        # The kit has no layout for them, as in the slice's own GDS.
        if cell.name.startswith("fakeram_"):
            print(f"tile gds: {cell.name} has no layout in the kit and stays empty", flush=True)
            continue
        print(f"tile gds: ERROR cell {cell.name} has no layout", flush=True)
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"tile gds: ERROR cell {cell.name} is an orphan", flush=True)
        errors += 1
if errors:
    print(f"tile gds: FAIL, {errors} cells wrong", flush=True)
    sys.exit(1)

# Write the GDS
path = os.path.join(out_dir, "6_final.gds")
partial = os.path.join(out_dir, "6_final.part.gds")
final.write(partial)
os.replace(partial, path)
print(f"tile gds: wrote {path}" + (" with mla_slice as an empty abstract" if slice_abstract else ""), flush=True)
