import pya

styles = {
    "die": (0x000000, 1),
    "lane": (0x9fb8d8, 0),
    "cell": (0xa8a8a8, 0),
    "macro": (0x203a80, 0),
    "blockage": (0xe0a040, 0),
    "pin": (0xd02020, 0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.cellview(view.create_layout(True))
layout = cellview.layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cellview.cell = top
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "pin":
            box = box.enlarged(0.3, 0.3)
        top.shapes(layers[kind]).insert(box)

for number, (color, pattern) in enumerate(styles.values()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
