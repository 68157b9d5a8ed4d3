# ---------------------------------------------------------------------------
# gds_image.py  Picture of the routed block from its GDS
# ---------------------------------------------------------------------------
#
# Run with klayout -b -r gds_image.py -rd gds_file=... -rd png_file=...
# Shows the routing layers M2 to M7 and the supply straps on M8 and M9; the
# cells' own layers and M1 are hidden, which keeps the picture readable at
# the size of the README.

import pya

# GDS layer of each shown layer in the kit's map, with its colour
SHOWN = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xffa020),
    ("M5", 50, 0xc040c0),
    ("M6", 60, 0x20c0c0),
    ("M7", 70, 0xff4040),
    ("M8", 80, 0x808080),
    ("M9", 90, 0xc0c0c0),
]

gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
if not gds_file or not png_file:
    raise SystemExit("gds_image: give gds_file and png_file")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
for name, layer, colour in SHOWN:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    # Routing layers solid, supply straps as outlines over them
    props.dither_pattern = 0 if layer < 80 else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_file, 1200, 750)
print(f"gds_image: wrote {png_file}")
