import pya

# the lanes' wiring in grey, the top's M6 and M7 in colour, the top's own
# cells as outlines
palette = {
    "20/0": (0xc8c8c8, 0),
    "30/0": (0xc8c8c8, 0),
    "40/0": (0xb4b4b4, 0),
    "50/0": (0xa0a0a0, 0),
    "60/0": (0x5080d0, 0),
    "70/0": (0xd06050, 0),
    "100/0": (0x303030, 1),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    source = properties.source.split("@")[0]
    properties.visible = source in palette
    if source in palette:
        color, pattern = palette[source]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    node.next()

# The deskew macros have no layout of their own, so they and the keep-out
# are drawn from the database's boxes.
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
overlays = {"macro": (1000, 0x203a80, 0), "blockage": (1001, 0xe0a040, 5)}
targets = {kind: layout.layer(number, 0) for kind, (number, color, pattern) in overlays.items()}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind in targets:
            top.shapes(targets[kind]).insert(pya.DBox(*map(float, corners)))
for kind, (number, color, pattern) in overlays.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# the top's own cells are one level down, the lanes' cells two
view.min_hier_levels = 0
view.max_hier_levels = 2
view.zoom_fit()
view.save_image(image, int(width), int(height))
