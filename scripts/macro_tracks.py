# Routing tracks used over the line buffer macros
#
# Run with openroad -python. For each 64x256 macro and each routing layer
# above the macro's own layers, the share of the layer's track length over
# the macro that routed wires take, power straps included. A wire counts on
# every track that its shape covers.

import argparse
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--macro", default="fakeram7_64x256")
parser.add_argument("--layers", default="M5,M6,M7")
args = parser.parse_args()

# Read the technology, cells and layout
lef_dir = os.path.join(args.platform, "lef")
tech = Tech()
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFFHQNV2X.lef",
             "fakeram7_64x256.lef", "fakeram7_64x28.lef"):
    tech.readLef(os.path.join(lef_dir, name))
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
if block is None:
    sys.exit(f"macro_tracks: cannot read {args.def_file}")

macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.macro]
if not macros:
    sys.exit(f"macro_tracks: no {args.macro} in {args.def_file}")
layers = [block.getDataBase().getTech().findLayer(name) for name in args.layers.split(",")]
if None in layers:
    sys.exit(f"macro_tracks: unknown layer in {args.layers}")


def tracks(layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"macro_tracks: no tracks on {layer.getName()}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    return horizontal, sorted(grid.getGridY() if horizontal else grid.getGridX())


def add_shape(totals, layer_name, x_low, y_low, x_high, y_high):
    for index, box in enumerate(boxes):
        horizontal, coordinates = grids[layer_name]
        if horizontal:
            along = min(x_high, box.xMax()) - max(x_low, box.xMin())
            across_low, across_high = max(y_low, box.yMin()), min(y_high, box.yMax())
        else:
            along = min(y_high, box.yMax()) - max(y_low, box.yMin())
            across_low, across_high = max(x_low, box.xMin()), min(x_high, box.xMax())
        if along <= 0 or across_high < across_low:
            continue
        covered = sum(1 for track in coordinates if across_low <= track <= across_high)
        totals[(index, layer_name)] += covered * along


boxes = [inst.getBBox() for inst in macros]
grids = {layer.getName(): tracks(layer) for layer in layers}
used = {(index, layer.getName()): 0 for index in range(len(boxes)) for layer in layers}
names = set(grids)

# Signal wires
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.isViaBox():
                continue
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in names:
                continue
            add_shape(used, layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Power straps
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer()
            if layer is None or layer.getName() not in names:
                continue
            add_shape(used, layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())

# Report by macro and layer
units = block.getDbUnitsPerMicron()
print(f"Tracks used over {args.macro} in {args.def_file}")
print(f"{'macro':<32} {'x, y (um)':>16} " + " ".join(f"{name:>6}" for name in grids))
for index, inst in enumerate(macros):
    box = boxes[index]
    shares = []
    for name in grids:
        horizontal, coordinates = grids[name]
        if horizontal:
            count = sum(1 for track in coordinates if box.yMin() <= track <= box.yMax())
            capacity = count * (box.xMax() - box.xMin())
        else:
            count = sum(1 for track in coordinates if box.xMin() <= track <= box.xMax())
            capacity = count * (box.yMax() - box.yMin())
        if capacity == 0:
            sys.exit(f"macro_tracks: no {name} tracks over {inst.getName()}")
        shares.append(100.0 * used[(index, name)] / capacity)
    location = f"{box.xMin() / units:.1f}, {box.yMin() / units:.1f}"
    print(f"{inst.getName():<32} {location:>16} " + " ".join(f"{share:5.1f}%" for share in shares))
