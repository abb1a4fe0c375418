import collections
import pya


# The lane cell's own shapes and placements. The library cells under it are
# the kit's and are left out.
def lane_content(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell("lane")
    if cell is None:
        raise RuntimeError(f"FAIL: {path} has no cell lane")
    items = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[f"{info.layer}/{info.datatype} {shape}"] += 1
    for instance in cell.each_inst():
        items[f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"] += 1
    return items


merged = lane_content(top)
released = lane_content(lane)
if merged != released:
    raise RuntimeError(
        f"FAIL: the lane in {top} is not the released lane: "
        f"{sum((merged - released).values())} of its shapes and placements are not in {lane}, "
        f"{sum((released - merged).values())} of the released lane's are missing"
    )
print(f"the lane in {top} is the released lane, {sum(released.values())} shapes and placements")
