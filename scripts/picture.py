import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cirt_chip")
styles = {
    "die": (0, 0x202020, 0x000000),
    "core": (1, 0x808080, 0x000000),
    "vdd": (2, 0xd04040, 0xd04040),
    "vss": (3, 0x4040d0, 0x4040d0),
    "padfill": (4, 0x606060, 0x404040),
    "pad": (5, 0xe0a000, 0xe0a000),
    "cell": (6, 0x30a030, 0x30a030),
    "macro": (7, 0x8040c0, 0x8040c0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for kind, (number, frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if kind in ("macro", "pad") else 1 if kind == "cell" else 5
    properties.transparent = kind in ("vdd", "vss")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
