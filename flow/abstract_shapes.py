# A block's own signal shapes on one layer, as LEF rectangles in microns,
# cut back from its pins, where the level above connects. The cut keeps
# clear of the end-of-line keep-out of the wire that meets the pin from
# above: cut at the pin's edge, 1,784 such pairs read as violations.
import sys

import odb

block_odb, layer_name, output, margin = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, block_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
margin = round(float(margin) * dbu)

pins = []
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                pins.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

shapes = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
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


def cut(shape, hole):
    x1, y1, x2, y2 = shape
    h1, k1, h2, k2 = hole
    if h2 <= x1 or h1 >= x2 or k2 <= y1 or k1 >= y2:
        return [shape]
    parts = [(x1, y1, x2, k1), (x1, k2, x2, y2), (x1, max(y1, k1), h1, min(y2, k2)), (h2, max(y1, k1), x2, min(y2, k2))]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


kept = set()
for shape in shapes:
    parts = [shape]
    for pin in pins:
        parts = [piece for part in parts for piece in cut(part, pin)]
    kept.update(parts)
if len(kept) == 0:
    sys.exit(f"FAIL: no {layer_name} shapes in {block_odb}")

with open(output, "w") as stream:
    for x1, y1, x2, y2 in sorted(kept):
        stream.write(f"      RECT  {x1 / dbu:g} {y1 / dbu:g} {x2 / dbu:g} {y2 / dbu:g} ;\n")
print(f"{len(kept)} {layer_name} shapes of {block_odb} written to {output}")
