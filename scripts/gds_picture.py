import sys

import klayout.lay as lay

# Routed layout from the GDS: M3 to M7, where the signal routing and the straps show. M1 and M2
# carry the rails and cell pins, which would cover the cell rows.
gds_file, png_file = sys.argv[1], sys.argv[2]
shown = {"M3": (30, 0xd94a4a), "M4": (40, 0x3fae64), "M5": (50, 0xd9b84a),
         "M6": (60, 0xa04ad9), "M7": (70, 0x3fc9c0)}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.clear_layers()
for name, (number, colour) in shown.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_file, 800, 1270)
