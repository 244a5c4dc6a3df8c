import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Units by the first part of the instance name, each with its colour.
UNITS = [
    ("g_lane", "#d62728", "lanes"),
    ("u_window", "#1f77b4", "window and read ports"),
    ("u_interpolator", "#17becf", "interpolator"),
    ("u_line_memory_control", "#ff7f0e", "line memory unit"),
    ("u_output_stage", "#bcbd22", "output stage"),
    ("u_sequencer", "#9467bd", "sequencer"),
    ("u_pair_table", "#8c564b", "pair table"),
    ("u_register_port", "#2ca02c", "register port"),
    ("u_echo_fifo", "#e377c2", "echo FIFO"),
    ("u_input_capture", "#e377c2", "capture"),
]
OTHER = "#c8c8c8"

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("sabf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def box(values):
    x1, y1, x2, y2 = (float(v) for v in values)
    return db.DBox(x1, y1, x2, y2)


# SHAPES
with open(boxes_file) as source:
    for line in source:
        fields = line.split()
        kind, values = fields[0], fields[1:]
        if kind == "die":
            points = [db.DPoint(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]
            top.shapes(layer("die")).insert(db.DPolygon(points))
        elif kind in ("macro", "pin"):
            top.shapes(layer(kind)).insert(box(values))
        else:
            unit = next((u[0] for u in UNITS if kind.startswith(u[0])), "other")
            top.shapes(layer(unit)).insert(box(values))

# VIEW
# The drawing goes through a temporary GDS file, which the view then loads like any layout.
drawing = boxes_file + ".gds"
layout.write(drawing)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(drawing, False)
view.max_hier()

colours = {u[0]: u[1] for u in UNITS}
colours.update({"die": "#000000", "macro": "#4a5a6a", "pin": "#000000", "other": OTHER})
view.clear_layers()
for number, name in enumerate(layers, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else (5 if name == "macro" else 0)
    properties.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 1200, 820)
