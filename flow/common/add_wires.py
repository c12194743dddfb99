# Listed wire shapes added to a GDS

import re

import pya

# Read the GDS and the kit's layer map
layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
with open(technology) as handle:
    layer_map = dict(re.findall(r"'(\w+) : (\d+/\d+)'", handle.read()))

# Add each shape to the top cell on its layer's drawing purpose
count = 0
with open(wires) as handle:
    for line in handle:
        name, *corners = line.split()
        layer_number, data_type = (int(value) for value in layer_map[name].split("/"))
        box = pya.DBox(*(float(value) for value in corners))
        top_cell.shapes(layout.layer(layer_number, data_type)).insert(box)
        count += 1

# Write the GDS
layout.write(out_gds)
print(f"gds: added {count} wire shapes to {top}, wrote {out_gds}", flush=True)
