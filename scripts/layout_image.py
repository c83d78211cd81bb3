# Layout picture of a placed block

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# Draw outlines by kind
print("image: reading", boxes)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
kinds = ["die", "cell", "flop", "macro", "pin"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
with open(boxes) as handle:
    rows = [line.split() for line in handle]
scale = 1.0
for row in rows:
    kind, x1, y1, x2, y2 = row[0], *map(int, row[1:])
    box = db.Box(x1, y1, x2, y2)
    if kind == "pin":
        box = box.enlarged(600, 600)
    top.shapes(layers[kind]).insert(box)

# Colour and save
view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
styles = {
    "die": (0x404040, 1),
    "cell": (0x8fb0d8, 0),
    "flop": (0x3060a0, 0),
    "macro": (0xc03030, 0),
    "pin": (0x109010, 0),
}
for kind in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    node.fill_color, node.dither_pattern = styles[kind]
    node.frame_color = styles[kind][0]
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
outline = layout.top_cell().dbbox()
size = 900.0 / max(outline.width(), outline.height())
view.save_image(picture, int(outline.width() * size) + 1, int(outline.height() * size) + 1)
print("image: wrote", picture)
