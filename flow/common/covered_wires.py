# Wires of nets with covered ends

import sys

import odb

# Read the database
database_path, list_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def covers(outer, inner):
    return outer != inner and outer[0] == inner[0] and outer[1] <= inner[1] and outer[2] <= inner[2] \
        and outer[3] >= inner[3] and outer[4] >= inner[4]


# Find the nets whose wires hold a shape inside another of the same layer
# Such a net ends in a short segment without extension beside a pin. The
# GDS stream joins the net's points into one path that ends at that
# segment's end, which cuts off the extension of the segment before it, so
# every shape of such a net goes into the GDS as it stands in the database.
nets = 0
lines = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    shapes = wire_shapes(wire)
    if any(covers(outer, inner) for inner in shapes for outer in shapes):
        nets += 1
        for layer, x_min, y_min, x_max, y_max in shapes:
            lines.append(f"{layer} {x_min / microns} {y_min / microns} {x_max / microns} {y_max / microns}")

# Write the list
with open(list_path, "w") as handle:
    handle.write("".join(line + "\n" for line in lines))
print(f"gds: {nets} nets with covered wire ends, {len(lines)} shapes listed in {list_path}", flush=True)
