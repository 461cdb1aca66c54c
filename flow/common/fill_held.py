# Wire shapes that the fill keeps back from

import os
import sys

import odb
from openroad import Design, Tech

source = os.path.join(os.environ["BUILD_DIR"], os.environ["FILL_FROM"])
tech = Tech()
design = Design(tech)
design.readDb(f"{source}.odb")
block = design.getBlock()

# Read the nets
names = []
with open(f"{source}_fill_held_nets.txt") as text:
    for number, line in enumerate(text, 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("clock", "path", "port"):
            sys.exit(f"fill held: {source}_fill_held_nets.txt:{number}: cannot read '{line.strip()}'")
        names.append(fields)

# Write the routed segments of each net
# Vias and the router's small patches are left out, since the fill space around the segments covers them.
# The level's own fill keeps off the clock and path nets, and off the path nets on the layers above and below
# too. The level above keeps its fill off every held net's wires on this level's top routing layer.
top_layer = os.environ["MAX_ROUTING_LAYER"]
count = 0
above = 0
path_shapes = 0
with open(f"{source}_fill_held.tsv", "w") as out, open(f"{source}_fill_above.tsv", "w") as out_above, \
        open(f"{source}_fill_paths.tsv", "w") as out_paths:
    for kind, name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"fill held: no net {name} in {source}.odb")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                line = f"{layer}\t{shape.xMin()}\t{shape.yMin()}\t{shape.xMax()}\t{shape.yMax()}\n"
                if kind != "port":
                    out.write(line)
                    count += 1
                if kind == "path":
                    out_paths.write(line)
                    path_shapes += 1
                if layer == top_layer:
                    out_above.write(line)
                    above += 1
print(f"fill held: {count} wire shapes of {len(names)} nets written to {source}_fill_held.tsv, {path_shapes} of the path "
      f"nets to {source}_fill_paths.tsv, {above} on {top_layer} to {source}_fill_above.tsv")
