import sys

import klayout.db as db
import klayout.lay as lay

congestion_file, png_file = sys.argv[1], sys.argv[2]

# Each gcell is coloured by its usage over its tracks, summed over the signal layers. The router
# counts the tracks that the layer adjustments hold back as used, so an empty gcell already reads
# about 0.36, and a full one 1.0. A gcell with overflow on any layer is black.
BINS = [
    (0.5, "#ffffff"),
    (0.6, "#fff7bc"),
    (0.7, "#fee391"),
    (0.8, "#fec44f"),
    (0.9, "#fe9929"),
    (0.97, "#ec7014"),
    (1.0001, "#cc4c02"),
]
OVERFLOW = "#000000"
EMPTY = "#ffffff"

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("sabf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def colour_of(ratio):
    for limit, colour in BINS:
        if ratio < limit:
            return colour
    return OVERFLOW


# SHAPES
# Layers are created in drawing order: the heat map first, then macros and outline on top.
for _, colour in BINS:
    layer(colour)
layer(OVERFLOW)
counts = {}
with open(congestion_file) as source:
    for line in source:
        fields = line.split()
        kind, values = fields[0], fields[1:]
        if kind == "die":
            points = [db.DPoint(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]
            die = db.DPolygon(points)
            top.shapes(layer("die")).insert(die)
        elif kind == "macro":
            top.shapes(layer("macro")).insert(db.DBox(*(float(v) for v in values)))
        elif kind == "gcell":
            box = db.DBox(*(float(v) for v in values[:4]))
            if not die.inside(box.center()):
                continue
            figures = [float(v) for v in values[4:]]
            usages, capacities = figures[0::2], figures[1::2]
            if any(usage > capacity for usage, capacity in zip(usages, capacities)):
                ratio = float("inf")
            else:
                ratio = sum(usages) / max(sum(capacities), 1.0)
            colour = colour_of(ratio)
            counts[colour] = counts.get(colour, 0) + 1
            if colour != BINS[0][1]:
                top.shapes(layer(colour)).insert(box)

for limit, colour in BINS:
    print(f"below {limit:.2f}: {counts.get(colour, 0)} gcells")
print(f"overflow: {counts.get(OVERFLOW, 0)} gcells")

# VIEW
drawing = congestion_file + ".gds"
layout.write(drawing)
view = lay.LayoutView()
view.set_config("background-color", EMPTY)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(drawing, False)
view.max_hier()

view.clear_layers()
for number, name in enumerate(layers, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    colour = {"die": "#000000", "macro": "#4a5a6a"}.get(name, name)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else (5 if name == "macro" else 0)
    properties.width = 2 if name == "die" else (1 if name == "macro" else 0)
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 1200, 820)
