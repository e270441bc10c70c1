"""Picture of the routed slice."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--layers", default="M2,M3,M4,M5,M6", help="metals to draw, lowest first")
parser.add_argument("--no-outlines", action="store_true", help="leave out the cells' outlines")
args = parser.parse_args()

# Metal layers, lowest first, so the upper ones are drawn on top
metals = [
    ("M2", 20, 0x4F8FD8),
    ("M3", 30, 0x3FAE62),
    ("M4", 40, 0xE3A23B),
    ("M5", 50, 0xC2398A),
    ("M6", 60, 0x8E5BD1),
    ("M7", 70, 0x2B2B2B),
]
metals = [metal for metal in metals if metal[0] in args.layers.split(",")]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, False)
layout = view.cellview(index).layout()

# Draw each metal as a light stipple, and the die boundary as a line
view.clear_layers()
for name, number, colour in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
if not args.no_outlines:
    boundary = lay.LayerPropertiesNode()
    boundary.source = f"100/0@{index + 1}"
    boundary.frame_color = 0x000000
    boundary.dither_pattern = 1
    view.insert_layer(view.end_layers(), boundary)

# Show the whole hierarchy, so the cells' own shapes and the macros' outlines count
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"Picture of {args.gds} in {args.out}, {args.width} by {height} px")
