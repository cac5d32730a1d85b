# ============================================================================
# picture.py : layout picture from a shape list (KLayout)
# ============================================================================

import pya

STYLE = {
    "die":     ("#ffffff", "#000000", 1),
    "logic":   ("#b8c4d6", "#b8c4d6", 0),
    "buffer":  ("#5fb35f", "#5fb35f", 0),
    "flop":    ("#d9534f", "#d9534f", 0),
    "gate":    ("#f0ad4e", "#f0ad4e", 0),
    "tap":     ("#e6e6e6", "#e6e6e6", 0),
    "macro":   ("#3a5f95", "#1d2f4a", 0),
    "keepout": ("#fff2b3", "#c09000", 5),
    "pin":     ("#000000", "#000000", 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLE)}
for line in open(shapes):
    kind, *numbers = line.split()
    top.shapes(layers[kind]).insert(pya.Box(*(int(value) for value in numbers)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, pattern) in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind)}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = int(size)
view.save_image(out, width, int(width * box.height() / box.width()) + 20)
