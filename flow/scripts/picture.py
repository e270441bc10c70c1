"""Layout picture of a placed block."""

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Colours by group, drawn in this order
colours = {
    "logic": 0xC8CCD0,
    "ingress": 0x3A7BD5,
    "cell_buffer": 0xE07B39,
    "queue_manager": 0x2E9E5B,
    "scheduler": 0xC2398A,
    "readout": 0x8E5BD1,
    "slice_config": 0x9C8A2E,
    "passthrough": 0xD13B3B,
    "macro": 0x505050,
    "pin": 0x000000,
    "die": 0x000000,
}

# Put each box on its group's layer
layout = db.Layout()
top = layout.create_cell("picture")
layers = {group: layout.layer(index + 1, 0, group) for index, group in enumerate(colours)}
count = 0
with open(args.boxes) as file:
    for kind, group, *corners in csv.reader(file):
        x1, y1, x2, y2 = (int(value) for value in corners)
        box = db.Box(x1, y1, x2, y2)
        if kind == "die":
            layout.dbu = 1.0 / int(group)
            top.shapes(layers["die"]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], box.width() // 400))
            die = box
            continue
        top.shapes(layers.get(group, layers["logic"])).insert(box)
        count += 1
print(f"Drawing {count} boxes from {args.boxes}")

# Show the layers with solid fill, macros as outlines
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    group = properties.source_name
    if group in colours:
        properties.fill_color = colours[group]
        properties.frame_color = colours[group]
        properties.dither_pattern = 1 if group == "macro" else 0
        properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save at the requested width, keeping the die's aspect
margin = die.width() // 50
frame = die.enlarged(margin, margin)
height = int(args.width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(args.out, args.width, height)
print(f"Wrote {args.out}, {args.width} x {height} pixels")
