"""Picture of ECO 1 on release 1.0: new cells and the wires that changed, from flow/eco1_picture.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Drawn in this order: cells of 1.0 faint, macros hatched, then the changed wires and the new cells.
KINDS = [
    ("die", "#000000"),
    ("old", "#e4e4e4"),
    ("macro", "#4a5a6a"),
    ("moved", "#ff7f0e"),
    ("listed", "#1f77b4"),
    ("new", "#d62728"),
]
HALF_WIDTH = {"moved": 0.8, "listed": 0.8}   # um on each side, so that wires show at this scale

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("sabf_eco1")
layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, (kind, _) in enumerate(KINDS, start=1)}
counts = {kind: 0 for kind, _ in KINDS}
with open(boxes_file) as source:
    for line in source:
        fields = line.split()
        kind, values = fields[0], [float(v) for v in fields[1:]]
        if kind not in layers:
            sys.exit(f"eco1 picture: unknown kind {kind}")
        if kind == "die":
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers[kind]).insert(db.DPolygon(points))
        else:
            grow = HALF_WIDTH.get(kind, 0.0)
            x1, y1, x2, y2 = values
            top.shapes(layers[kind]).insert(db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
        counts[kind] += 1
for kind in ("die", "new", "listed"):
    if counts[kind] == 0:
        sys.exit(f"eco1 picture: no {kind} shapes in {boxes_file}")

drawing = boxes_file + ".gds"
layout.write(drawing)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(drawing, False)
view.max_hier()
view.clear_layers()
for number, (kind, colour) in enumerate(KINDS, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind == "die" else (5 if kind == "macro" else 0)
    properties.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"eco1 picture: {png_file}, " + ", ".join(f"{counts[k]} {k}" for k, _ in KINDS))
