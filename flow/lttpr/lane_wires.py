# The top's M5 wires and via pads over each lane, in the lane's own
# coordinates, for the lane ECO to keep clear of.
import sys

import odb

top_odb, layer_name, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
block = db.getChip().getBlock()

lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "lane"]
if len(lanes) == 0:
    sys.exit(f"FAIL: no lane in {top_odb}")

boxes = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin_x, origin_y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        shapes.append((box.xMin() + origin_x, box.yMin() + origin_y,
                                       box.xMax() + origin_x, box.yMax() + origin_y))
            elif shape.getTechLayer().getName() == layer_name:
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # a wire that ends on the lane's own pin is the lane's connection
    pins = [iterm.getBBox() for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == "lane"]
    shapes = [shape for shape in shapes if not any(
        shape[2] >= pin.xMin() and shape[0] <= pin.xMax() and shape[3] >= pin.yMin() and shape[1] <= pin.yMax()
        for pin in pins)]
    for lane in lanes:
        bbox = lane.getBBox()
        flip_x = lane.getOrient() in ("MY", "R180")
        flip_y = lane.getOrient() in ("MX", "R180")
        if lane.getOrient() not in ("R0", "MX", "MY", "R180"):
            sys.exit(f"FAIL: {lane.getName()} is placed {lane.getOrient()}")
        for x1, y1, x2, y2 in shapes:
            if x2 <= bbox.xMin() or x1 >= bbox.xMax() or y2 <= bbox.yMin() or y1 >= bbox.yMax():
                continue
            xs = [bbox.xMax() - x if flip_x else x - bbox.xMin() for x in (x1, x2)]
            ys = [bbox.yMax() - y if flip_y else y - bbox.yMin() for y in (y1, y2)]
            width = bbox.xMax() - bbox.xMin()
            height = bbox.yMax() - bbox.yMin()
            boxes.add((max(min(xs), 0), max(min(ys), 0), min(max(xs), width), min(max(ys), height)))

with open(output, "w") as stream:
    for box in sorted(boxes):
        stream.write(f"{layer_name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
print(f"{len(boxes)} {layer_name} shapes of the top over {len(lanes)} lanes written to {output}")
