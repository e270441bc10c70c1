"""Routing congestion picture."""

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True, help="guides from write_guides")
parser.add_argument("--resources", required=True, help="layers, tracks and blockages from congestion_guides.tcl")
parser.add_argument("--log", required=True, help="log of the session that routed, for the router's own report")
parser.add_argument("--markers", help="the router's congestion report, whose edges are drawn over the map")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--bin", type=float, default=2.0, help="bin size in um, rounded to whole gcells")
parser.add_argument("--title", default="")
args = parser.parse_args()


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


# The router writes no congestion report when nothing overflows, which the log's total shows below
for path in (args.guides, args.resources, args.log):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Read the die, gcells, layers, tracks, macros and blockages
dbu = None
die = None
gcell_x = gcell_y = None
layers = {}
tracks = {}
macros = []
blockages = {}
with open(args.resources) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "die":
                die = [int(value) for value in fields[1:5]]
            elif kind == "gcell_x":
                gcell_x = np.array(sorted(int(value) for value in fields[1:]))
            elif kind == "gcell_y":
                gcell_y = np.array(sorted(int(value) for value in fields[1:]))
            elif kind == "layer":
                name, direction = fields[1], fields[2]
                if direction not in ("HORIZONTAL", "VERTICAL"):
                    raise ValueError(f"direction {direction}")
                pitch, width, spacing = (int(value) for value in fields[3:6])
                layers[name] = {"horizontal": direction == "HORIZONTAL", "pitch": pitch, "width": width, "spacing": spacing}
            elif kind == "tracks":
                name, axis = fields[1], fields[2]
                origin, count, spacing = (int(value) for value in fields[3:6])
                tracks.setdefault((name, axis), set()).update(origin + spacing * index for index in range(count))
            elif kind == "macro":
                macros.append((fields[1].replace("\\", ""), *(int(value) for value in fields[2:6])))
            elif kind == "blockage":
                blockages.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
            else:
                raise ValueError(f"unknown record {kind}")
        except (ValueError, IndexError) as error:
            fail(f"{args.resources}:{number}: cannot parse '{line.strip()}' ({error})")
if dbu is None or die is None or gcell_x is None or gcell_y is None or not layers:
    fail(f"{args.resources} lacks the dbu, die, gcell grid or layers")
for name, layer in layers.items():
    # Horizontal wires run on the tracks listed by their y, vertical ones by their x
    axis = "y" if layer["horizontal"] else "x"
    if (name, axis) not in tracks:
        fail(f"{args.resources} has no {axis} tracks for {name}")
    layer["tracks"] = np.array(sorted(tracks[(name, axis)]))
print(f"Read {len(layers)} routing layers, {len(macros)} macros and "
      f"{sum(len(boxes) for boxes in blockages.values())} blockages from {args.resources}")

# Group gcells into bins of about the asked size
gcell_x = np.unique(np.concatenate([gcell_x, [die[0], die[2]]]))
gcell_y = np.unique(np.concatenate([gcell_y, [die[1], die[3]]]))
gcell_x = gcell_x[(gcell_x >= die[0]) & (gcell_x <= die[2])]
gcell_y = gcell_y[(gcell_y >= die[1]) & (gcell_y <= die[3])]
gcell_size = int(np.median(np.diff(gcell_x)))
step = max(1, round(args.bin * dbu / gcell_size))
edges_x = np.unique(np.concatenate([gcell_x[::step], [die[2]]]))
edges_y = np.unique(np.concatenate([gcell_y[::step], [die[3]]]))
columns, rows = len(edges_x) - 1, len(edges_y) - 1
bin_size = step * gcell_size / dbu
print(f"Gcells of {gcell_size / dbu:.2f} um, bins of {step} x {step} gcells ({bin_size:.2f} um), {columns} x {rows} bins")


def bin_range(edges, low, high):
    """First and last bin that the open span (low, high) enters."""
    first = np.searchsorted(edges, low, side="right") - 1
    last = np.searchsorted(edges, high, side="left") - 1
    return np.clip(first, 0, len(edges) - 2), np.clip(last, 0, len(edges) - 2)


def spread(grid, along_edges, across_index, low, high):
    """Add the lengths of the spans [low, high] to the bins they cross, in the row across_index."""
    first, last = bin_range(along_edges, low, high)
    sizes = np.diff(along_edges)
    single = first == last
    np.add.at(grid, (across_index[single], first[single]), high[single] - low[single])
    many = ~single
    rows, first, last, low, high = across_index[many], first[many], last[many], low[many], high[many]
    np.add.at(grid, (rows, first), along_edges[first + 1] - low)
    np.add.at(grid, (rows, last), high - along_edges[last])
    middle = np.zeros((grid.shape[0], grid.shape[1] + 1))
    np.add.at(middle, (rows, first + 1), 1)
    np.add.at(middle, (rows, last), -1)
    grid += np.cumsum(middle, axis=1)[:, :-1] * sizes


# Capacity: track length in each bin, less the length that blockages take
# Work in (across, along) order, so a horizontal layer's rows are bin rows and a vertical one's are bin columns.
capacity = {}
for name, layer in layers.items():
    horizontal = layer["horizontal"]
    along_edges, across_edges = (edges_x, edges_y) if horizontal else (edges_y, edges_x)
    along_low, along_high = (die[0], die[2]) if horizontal else (die[1], die[3])
    positions = layer["tracks"]
    positions = positions[(positions > across_edges[0]) & (positions < across_edges[-1])]
    track_bin = np.searchsorted(across_edges, positions, side="right") - 1
    per_bin = np.bincount(track_bin, minlength=len(across_edges) - 1)
    free = per_bin[:, None] * np.diff(along_edges)[None, :].astype(float)

    # Block a track where a wire on it would come within the spacing of a blockage
    keep_out = layer["width"] // 2 + layer["spacing"] - 1
    region = db.Region()
    for x1, y1, x2, y2 in blockages.get(name, []):
        if horizontal:
            region.insert(db.Box(x1, y1 - keep_out, x2, y2 + keep_out))
        else:
            region.insert(db.Box(x1 - keep_out, y1, x2 + keep_out, y2))
    region.merge()
    lines = db.Region()
    for position in positions:
        if horizontal:
            lines.insert(db.Box(along_low, int(position) - 1, along_high, int(position) + 1))
        else:
            lines.insert(db.Box(int(position) - 1, along_low, int(position) + 1, along_high))
    pieces = [polygon.bbox() for polygon in (lines & region).each()]
    if pieces:
        if horizontal:
            low = np.array([box.left for box in pieces])
            high = np.array([box.right for box in pieces])
            centre = np.array([box.center().y for box in pieces])
        else:
            low = np.array([box.bottom for box in pieces])
            high = np.array([box.top for box in pieces])
            centre = np.array([box.center().x for box in pieces])
        blocked = np.zeros_like(free)
        spread(blocked, along_edges, np.searchsorted(across_edges, centre, side="right") - 1, low, high)
        free = np.maximum(free - blocked, 0.0)

    # Express capacity as whole tracks through the bin
    free = free / np.diff(along_edges)[None, :]
    capacity[name] = free if horizontal else free.T
    print(f"  {name}: {len(positions)} tracks, {len(pieces)} blocked track pieces, "
          f"{100 * (1 - free.sum() / per_bin.sum() / len(along_edges[1:])):.1f}% of the track length blocked")

# Demand: gcells that each net's guides cover on a layer
# A net counts once per gcell and layer, however many of its guide boxes overlap there.
gcell_columns, gcell_rows = len(gcell_x) - 1, len(gcell_y) - 1
covered = {name: set() for name in layers}
counts = {name: np.zeros(gcell_rows * gcell_columns) for name in layers}
nets = 0
boxes = 0
skipped = 0


def close_net():
    for name, cells in covered.items():
        if cells:
            np.add.at(counts[name], np.fromiter(cells, dtype=np.int64), 1)
            cells.clear()


with open(args.guides) as file:
    state = "name"
    for number, line in enumerate(file, 1):
        text = line.strip()
        if not text:
            continue
        if state == "name":
            state = "open"
            continue
        if state == "open":
            if text != "(":
                fail(f"{args.guides}:{number}: expected '(' and found '{text}'")
            state = "boxes"
            continue
        if text == ")":
            close_net()
            nets += 1
            state = "name"
            continue
        fields = text.split()
        try:
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            name = fields[4]
        except (ValueError, IndexError):
            fail(f"{args.guides}:{number}: cannot parse '{text}'")
        boxes += 1
        if name not in layers:
            skipped += 1
            continue
        first_x, last_x = bin_range(gcell_x, x1, x2)
        first_y, last_y = bin_range(gcell_y, y1, y2)
        for row in range(first_y, last_y + 1):
            covered[name].update(range(row * gcell_columns + first_x, row * gcell_columns + last_x + 1))
    if state != "name":
        fail(f"{args.guides} ends inside a net")
if nets == 0 or boxes == 0:
    fail(f"{args.guides} holds no guides")
print(f"Read {boxes} guide boxes of {nets} nets from {args.guides}, {skipped} of them on other layers")

# Leave out the parts of gcells inside blockages wider than a bin both ways, such as a slice's
# obstruction. The guides enter those only to reach a pin at the macro's edge, and no track is free there.
widths_x = np.diff(gcell_x).astype(float)
widths_y = np.diff(gcell_y).astype(float)
starts_x = np.arange(0, gcell_columns, step)
starts_y = np.arange(0, gcell_rows, step)
demand = {}
for name in layers:
    count = counts[name].reshape(gcell_rows, gcell_columns)
    inside = np.zeros_like(count)
    for x1, y1, x2, y2 in blockages.get(name, []):
        if min(x2 - x1, y2 - y1) < step * gcell_size:
            continue
        part_x = np.clip(np.minimum(gcell_x[1:], x2) - np.maximum(gcell_x[:-1], x1), 0, None) / widths_x
        part_y = np.clip(np.minimum(gcell_y[1:], y2) - np.maximum(gcell_y[:-1], y1), 0, None) / widths_y
        inside += part_y[:, None] * part_x[None, :]
    kept = count * (1 - np.clip(inside, 0, 1))
    dropped = count.sum() - kept.sum()
    if dropped:
        print(f"  {name}: left out {dropped:.0f} guide gcells inside macros")
    count = kept

    # Sum into bins, as tracks through the bin
    demand[name] = np.add.reduceat(np.add.reduceat(count, starts_y, axis=0), starts_x, axis=1) / step

# Use per bin and layer, leaving out bins with less than half a track free
use = {}
for name in layers:
    open_bins = capacity[name] >= 0.5
    use[name] = np.where(open_bins, demand[name] / np.maximum(capacity[name], 0.5), 0.0)
    dropped = demand[name][~open_bins].sum()
    if dropped:
        blocked_bins = int((~open_bins & (demand[name] > 0)).sum())
        print(f"  {name}: left out {dropped * step:.0f} guide gcells in {blocked_bins} blocked bins")
# Round off the last digits, so a bin whose every track is taken is full and not over
use = {name: np.round(values, 6) for name, values in use.items()}
worst = np.max(np.stack([use[name] for name in layers]), axis=0)
worst_layer = np.argmax(np.stack([use[name] for name in layers]), axis=0)
names = list(layers)

# Read the router's own final report
router = {}
with open(args.log) as file:
    log = file.read()
found = log.rfind("Final congestion report")
if found < 0:
    fail(f"{args.log} has no 'Final congestion report'")
for line in log[found:].splitlines()[1:]:
    match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
    if match:
        router[match.group(1)] = [float(value) for value in match.groups()[1:]]
        if match.group(1) == "Total":
            break
    elif router and not line.startswith("-"):
        fail(f"{args.log}: cannot parse the congestion report line '{line}'")
if "Total" not in router:
    fail(f"{args.log}: the final congestion report has no total line")

# Read the router's resources before derating, from the same session
original = {}
found = log.rfind("Routing resources analysis", 0, found)
if found < 0:
    fail(f"{args.log} has no 'Routing resources analysis'")
for line in log[found:].splitlines()[4:]:
    match = re.match(r"^(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%", line)
    if not match:
        break
    original[match.group(1)] = int(match.group(3))
missing = [name for name in layers if name not in original or name not in router]
if missing:
    fail(f"{args.log}: the router reports no figures for {', '.join(missing)}")

# Report the layers next to the router's figures
# Both sides count in tracks through one gcell, so the totals can be set side by side. The router
# derates its capacity by the layer adjustment, which this map does not, and the derated column
# counts the bins over the router's derated capacity instead.
print()
print(f"{'':37} {'bins over 100%':>17} {'overflow':>17} |")
print(f"{'Layer':6} {'tracks':>9} {'demand':>9} {'use':>6}   {'tracks':>8} {'derated':>8} {'tracks':>8} {'derated':>8}"
      f" | {'router tracks':>13} {'derated':>9} {'demand':>9} {'usage':>6} {'overflow':>9}")
overflow = {}
derated = {}
derated_overflow = {}
for name in names:
    total_capacity = capacity[name].sum() * step
    total_demand = demand[name].sum() * step
    over = int((use[name] > 1.0).sum())
    overflow[name] = np.where(capacity[name] >= 0.5, np.maximum(demand[name] - capacity[name], 0), 0).sum() * step
    resource, router_demand, usage, _, _, router_overflow = router[name]
    derated[name] = use[name] * original[name] / max(resource, 1)
    reserved = capacity[name] * resource / max(original[name], 1)
    derated_overflow[name] = np.where(capacity[name] >= 0.5, np.maximum(demand[name] - reserved, 0), 0).sum() * step
    print(f"{name:6} {total_capacity:9.0f} {total_demand:9.0f} {100 * total_demand / max(total_capacity, 1):5.1f}% "
          f"  {over:8d} {int((derated[name] > 1.0).sum()):8d} {overflow[name]:8.0f} {derated_overflow[name]:8.0f} | {original[name]:13d} "
          f"{resource:9.0f} {router_demand:9.0f} {usage:5.1f}% {router_overflow:9.0f}")
total_capacity = sum(capacity[name].sum() for name in names) * step
total_demand = sum(demand[name].sum() for name in names) * step
resource, router_demand, usage, _, _, router_overflow = router["Total"]
print(f"{'Total':6} {total_capacity:9.0f} {total_demand:9.0f} {100 * total_demand / max(total_capacity, 1):5.1f}% "
      f"  {int((worst > 1.0).sum()):8d} {int((np.max(np.stack(list(derated.values())), axis=0) > 1.0).sum()):8d} "
      f"{sum(overflow.values()):8.0f} {sum(derated_overflow.values()):8.0f} | {sum(original[name] for name in names):13d} "
      f"{resource:9.0f} {router_demand:9.0f} {usage:5.1f}% {router_overflow:9.0f}")
most = max(names, key=lambda name: overflow[name])
print()
print(f"Bins over 100%: {int((worst > 1.0).sum())} of {rows * columns} ({100 * (worst > 1.0).mean():.2f}%), "
      f"worst {100 * worst.max():.0f}% on {names[worst_layer.flat[np.argmax(worst)]]}")
derated_most = max(names, key=lambda name: derated_overflow[name])
router_most = max(names, key=lambda name: router[name][5])
if overflow[most] > 0:
    print(f"Layer with most overflow: {most}, {overflow[most]:.0f} tracks over in gcells")
else:
    print("No layer overflows its free tracks")
print(f"Layer with most overflow of the derated tracks: {derated_most}, {derated_overflow[derated_most]:.0f}; "
      f"the router's is {router_most} with {router[router_most][5]:.0f}")

# Place the router's overflowing edges on the map
markers = []
if args.markers and not os.path.isfile(args.markers):
    if router["Total"][-1] > 0:
        fail(f"{args.markers} is missing, and the router reports {router['Total'][-1]:.0f} overflowing edges")
    print(f"{args.markers} was not written, and the router reports no overflowing edge")
elif args.markers:
    with open(args.markers) as file:
        for number, line in enumerate(file, 1):
            if "bbox" not in line:
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if not match:
                fail(f"{args.markers}:{number}: cannot parse '{line.strip()}'")
            markers.append([round(float(value) * dbu) for value in match.groups()])
    worst_derated = np.max(np.stack(list(derated.values())), axis=0)
    inside = 0
    inside_derated = 0
    for x1, y1, x2, y2 in markers:
        column = min(max(np.searchsorted(edges_x, (x1 + x2) // 2, side="right") - 1, 0), columns - 1)
        row = min(max(np.searchsorted(edges_y, (y1 + y2) // 2, side="right") - 1, 0), rows - 1)
        inside += worst[row, column] > 1.0
        inside_derated += worst_derated[row, column] > 1.0
    print(f"The router's congestion report lists {len(markers)} overflowing edges, {inside} of them in bins over 100% "
          f"and {inside_derated} in bins over 100% of the derated tracks")

# List the worst bins
print("Worst bins (lower left x and y in um, use, layer):")
order = np.argsort(worst, axis=None)[::-1]
for flat in order[:10]:
    row, column = divmod(int(flat), columns)
    if worst[row, column] <= 1.0:
        break
    print(f"  {edges_x[column] / dbu:8.1f} {edges_y[row] / dbu:8.1f}  {100 * worst[row, column]:5.0f}%  {names[worst_layer[row, column]]}")

# Colour scale, by the worst use over layers
scale = [
    (0.0, 0x2C3E8C, "0"),
    (0.2, 0x3A7BD5, "20%"),
    (0.4, 0x43A9C9, "40%"),
    (0.6, 0x5DBB63, "60%"),
    (0.7, 0xA8C83A, "70%"),
    (0.8, 0xE8C63A, "80%"),
    (0.9, 0xF08C2E, "90%"),
    (1.0, 0xD13B3B, "100%"),
    (1.25, 0x8E1B5A, "125%"),
    (1.5, 0x3A0A2A, "150%"),
]

# Put each bin on the layer of its band
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
bands = [layout.layer(index + 1, 0, f"band{index}") for index in range(len(scale))]
band = np.searchsorted([low for low, _, _ in scale], worst, side="right") - 1
for row in range(rows):
    for column in range(columns):
        top.shapes(bands[band[row, column]]).insert(db.Box(int(edges_x[column]), int(edges_y[row]),
                                                          int(edges_x[column + 1]), int(edges_y[row + 1])))

# Draw the die and macro outlines
outline = layout.layer(100, 0, "outline")
label = layout.layer(101, 0, "label")
die_box = db.Box(*die)
line_width = die_box.width() // 700
top.shapes(outline).insert(db.Path([db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]),
                                    db.Point(die[0], die[3]), db.Point(die[0], die[1])], line_width))
for name, x1, y1, x2, y2 in macros:
    top.shapes(outline).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2),
                                        db.Point(x1, y2), db.Point(x1, y1)], line_width))

# Mark the router's overflowing edges, grown to a few pixels
marker = layout.layer(102, 0, "marker")
grow = die_box.width() // args.width * 3
for x1, y1, x2, y2 in markers:
    top.shapes(marker).insert(db.Box(x1, y1, x2, y2).enlarged(grow, grow))

# Draw the scale below the die
key_height = die_box.height() // 20
key_top = die[1] - key_height
key_width = die_box.width() // (2 * len(scale))
for index, (_, _, text) in enumerate(scale):
    x = die[0] + index * key_width
    top.shapes(bands[index]).insert(db.Box(x, key_top - key_height, x + key_width, key_top))
    mark = db.Text(text, db.Trans(db.Point(x, key_top - key_height - key_height // 3)))
    mark.halign = db.HAlign.HAlignLeft
    mark.valign = db.VAlign.VAlignTop
    top.shapes(label).insert(mark)
caption = [args.title or "Worst use over layers",
           f"{names[0]} to {names[-1]}, {bin_size:.2f} um bins, {int((worst > 1.0).sum())} over 100% of the free tracks, "
           f"{int((np.max(np.stack(list(derated.values())), axis=0) > 1.0).sum())} over derated"]
if args.markers:
    caption.append(f"The router's {len(markers)} overflowing edges outlined")
for index, text in enumerate(caption):
    heading = db.Text(text, db.Trans(db.Point(die[0] + len(scale) * key_width + key_width // 2,
                                              key_top - index * key_height * 11 // 20)))
    heading.halign = db.HAlign.HAlignLeft
    heading.valign = db.VAlign.VAlignTop
    top.shapes(label).insert(heading)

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
    source = properties.source_name
    if source.startswith("band"):
        colour = scale[int(source[4:])][1]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
    else:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.text_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2 if source == "marker" else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save at the asked width, keeping the aspect of the die and the scale
frame = db.Box(die[0], key_top - 2 * key_height, die[2], die[3])
margin = die_box.width() // 80
frame = frame.enlarged(margin, margin)
height = int(args.width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(args.out, args.width, height)
print(f"Wrote {args.out}, {args.width} x {height} pixels")
