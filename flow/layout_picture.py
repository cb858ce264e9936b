import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]

# unit groups by instance name, first match wins
groups = [
    ("macro", "fakeregfile", 0x303030),
    ("line", "release_path.line", 0x2e86c1),
    ("contexts", "release_path.contexts", 0xd35400),
    ("ptp", "release_path.lane_gen", 0x8e44ad),
    ("release", "release_path", 0x27ae60),
    ("write", "lane_gen", 0xf1c40f),
    ("west", "west_in", 0xf39c12),
    ("registers", "regs", 0xc0392b),
    ("ring", "ring_node", 0x16a085),
    ("other", "", 0xd5d8dc),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
outline = layout.layer(100, 0)

for line in open(boxes_file):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
        continue
    name = fields[0]
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    kind = fields[5]
    if kind.startswith("CORE_") or kind in ("WELLTAP", "ENDCAP"):
        continue
    for index, (_, pattern, _) in enumerate(groups):
        if kind == "BLOCK":
            if pattern == "fakeregfile":
                break
            continue
        if pattern != "fakeregfile" and pattern in name:
            break
    top.shapes(layers[index]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for index, (label, _, color) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
