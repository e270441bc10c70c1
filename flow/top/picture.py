"""Top floorplan picture."""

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
    "arbiter": 0xC2398A,
    "credit": 0x9C8A2E,
    "mux": 0x3A7BD5,
    "axi": 0x2E9E5B,
    "configuration": 0xE07B39,
    "resets": 0xD13B3B,
    "slice": 0x505050,
    "VDD": 0xD13B3B,
    "VSS": 0x3A7BD5,
    "pin": 0x000000,
    "die": 0x000000,
    "label": 0x000000,
}

# Put each box on its group's layer, the bumps as circles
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
        if kind == "label":
            label = db.Text(group, db.Trans(box.center()))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layers["label"]).insert(label)
            continue
        if kind == "bump":
            top.shapes(layers[group]).insert(db.Polygon.ellipse(box, 32))
            continue
        top.shapes(layers.get(group, layers["logic"])).insert(box)
        count += 1
print(f"Drawing {count} boxes from {args.boxes}")

# Show cells solid, slices and bumps as outlines, each slice with its index and orientation
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "16")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    group = properties.source_name
    if group in colours:
        properties.fill_color = colours[group]
        properties.frame_color = colours[group]
        properties.dither_pattern = 1 if group in ("slice", "VDD", "VSS") else 0
        properties.width = 2 if group == "slice" else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save at the requested width, keeping the die's aspect
margin = die.width() // 50
frame = die.enlarged(margin, margin)
height = int(args.width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(args.out, args.width, height)
print(f"Wrote {args.out}, {args.width} x {height} pixels")
