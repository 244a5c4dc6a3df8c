import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

# Signal metals in colour, the TopMetal1 straps faint, and the macros' own layers left out.
LAYERS = [
    ((8, 0), "#9e9e9e", "Metal1"),
    ((10, 0), "#1f77b4", "Metal2"),
    ((30, 0), "#d62728", "Metal3"),
    ((50, 0), "#2ca02c", "Metal4"),
    ((67, 0), "#ff7f0e", "Metal5"),
    ((126, 0), "#c8c8c8", "TopMetal1"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for (number, datatype), colour, name in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name != "TopMetal1" else 2
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 900, 608)
