#!/usr/bin/env python3
"""IR drop report"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
LOG_FIELDS = {
    "total_power_w": re.compile(r"^Total power\s*:\s*(\S+) W$", re.M),
    "supply_v": re.compile(r"^Supply voltage\s*:\s*(\S+) V$", re.M),
    "worst_drop_v": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$", re.M),
}
PLACEMENT_LINE = re.compile(r"^IR (\S+)\s+(VDD|VSS) ([\d.]+)%  top ([\d.]+) mV \+ slice ([\d.]+) mV$", re.M)
SCALE_LINE = re.compile(r"^Supply ([\d.]+) V from (\S+), drops scaled by ([\d.]+)$", re.M)
VERDICT_LINE = re.compile(r"^check ir_drop +(PASS|FAIL)  (.*)$", re.M)


class ReportError(Exception):
    pass


def read_text(path, what):
    if not path.is_file():
        raise ReportError(f"{path} is missing ({what})")
    return path.read_text(errors="replace")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path, "configuration"))
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: {error}")


def logged_number(text):
    """Value of a number as the solver printed it, and half a unit of its last digit."""
    value = float(text)
    mantissa = text.lower().split("e")[0]
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(text.lower().split("e")[1]) if "e" in text.lower() else 0
    return value, 0.5 * 10.0 ** (exponent - decimals)


def read_level(name, folder, root):
    print(f"Reading {name} from {folder}")
    level = {"name": name, "folder": folder}

    # Take sign-off's verdict on each rail
    try:
        report = json.loads(read_text(folder / "report.json", "sign-off's report"))
    except json.JSONDecodeError as error:
        raise ReportError(f"{folder / 'report.json'}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ReportError(f"{folder / 'report.json'} has no ir check (not run: {', '.join(report.get('not_run', []))})")
    level["status"] = check.get("status")
    level["notes"] = check.get("notes", [])
    level["drops"] = {}
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"the ir check of {folder} has no item drop/{rail}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"cannot parse the ir check's drop/{rail} of {folder}: {item.get('text')!r}")
        percent, limit, millivolts, place, x, y = match.groups()
        level["drops"][rail] = {
            "percent": float(percent), "limit": float(limit), "mv": float(millivolts),
            "place": place, "x": float(x), "y": float(y), "status": item.get("status"),
            "pending": item.get("pending"),
        }

    # Read the solver's own totals for each rail
    level["solver"] = {}
    for rail in RAILS:
        log = read_text(folder / "ir" / f"{rail}.log", "the ir check's log")
        found = {}
        for key, pattern in LOG_FIELDS.items():
            match = pattern.search(log)
            if not match:
                raise ReportError(f"{folder / 'ir' / (rail + '.log')} has no '{pattern.pattern}' line")
            found[key] = match.group(1)
        level["solver"][rail] = found
    power_text = level["solver"]["VDD"]["total_power_w"]
    level["power_w"], level["power_rounding_w"] = logged_number(power_text)
    level["supply_v"] = float(level["solver"]["VDD"]["supply_v"])
    if level["power_w"] <= 0:
        raise ReportError(f"the ir check of {folder} took {power_text} W")

    # Sum the instances' power by kind
    table = folder / "power" / "instances.tsv"
    read_text(table, "the power of each instance")
    level["masters"] = {}
    cells = 0.0
    rows = 0
    with table.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"cell", "total_w"} <= set(reader.fieldnames):
            raise ReportError(f"{table} lacks the columns cell and total_w: {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise ReportError(f"{table}:{number}: cannot parse {row.get('total_w')!r}")
            level["masters"].setdefault(row["cell"], [0, 0.0])
            level["masters"][row["cell"]][0] += 1
            level["masters"][row["cell"]][1] += watts
            cells += watts
            rows += 1
    if rows == 0:
        raise ReportError(f"{table} lists no instance")
    level["instances_w"] = cells

    # Name the macros and the power that the limits add to each
    configuration = read_toml(root / "signoff" / f"{name}.toml")
    includes = configuration.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    level["adders_mw"] = {}
    level["limits"] = []
    for include in includes:
        if include.endswith(".limits.toml"):
            level["limits"].append(include)
            power = read_toml(root / include).get("power", {})
            level["adders_mw"].update(power.get("macro_mw", {}))
    level["blocks"] = [macro["name"] for macro in configuration.get("macro", []) if "report" in macro]
    level["workload_setting"] = configuration.get("power", {}).get("workload")

    # Find the run whose activity gave the power
    design = json.loads(read_text(root / "designs" / f"{name}.json", "the design description"))
    bench = design.get("bench", {})
    runs = bench.get("plusargs", [])
    chosen = level["workload_setting"]
    if chosen is None:
        chosen = next((run for run in runs if "workload" in run), runs[0] if runs else None)
    if chosen is None:
        raise ReportError(f"designs/{name}.json names no bench run")
    level["workload_run"] = chosen
    level["bench_files"] = bench.get("files", [])
    run_log = read_text(folder / "activity" / "run.log", "the workload run's log")
    if not re.search(r"^BENCH PASS$", run_log, re.M):
        raise ReportError(f"{folder / 'activity' / 'run.log'} has no BENCH PASS line, so the activity is not trusted")
    level["workload_lines"] = [line for line in run_log.splitlines()
                               if line.startswith(("workload:", "FIGURE")) or line.startswith("note")]
    level["voltage_files"] = {rail: folder / "ir" / f"{rail}.voltage.csv" for rail in RAILS}
    for rail, path in level["voltage_files"].items():
        if not path.is_file():
            raise ReportError(f"{path} is missing (the {rail} voltage of each node)")
    return level


def split_power(levels):
    """Cells, macros' own views and the added macro power of each level, which must add up to the solver's total."""
    for level in levels.values():
        parts = []
        standard = 0.0
        for master, (count, watts) in sorted(level["masters"].items()):
            if master in level["adders_mw"]:
                added = count * level["adders_mw"][master] * 1e-3
                parts.append((master, count, watts, added, "limits"))
            elif master in level["blocks"]:
                block = levels.get(master)
                if block is None:
                    raise ReportError(f"{level['name']} holds {count} {master}, whose own level was not given")
                parts.append((master, count, watts, count * block["power_w"], f"{master}'s ir run"))
            else:
                standard += watts
        level["standard_w"] = standard
        level["parts"] = parts
        total = standard + sum(watts + added for _, _, watts, added, _ in parts)
        level["parts_w"] = total
        if abs(total - level["power_w"]) > level["power_rounding_w"] + 1e-12:
            raise ReportError(f"the power of {level['name']} adds up to {total * 1e3:.2f} mW, but its ir run took "
                              f"{level['solver']['VDD']['total_power_w']} W")


def read_placements(path, slice_level):
    text = read_text(path, "the log of check_targets.tcl's ir check")
    verdict = VERDICT_LINE.search(text)
    if verdict is None:
        raise ReportError(f"{path} has no 'check ir_drop' line")
    if verdict.group(2).startswith("cannot run"):
        raise ReportError(f"check_targets.tcl's ir check could not run ({verdict.group(2)})")
    scale = SCALE_LINE.search(text)
    if scale is None:
        raise ReportError(f"{path} has no 'Supply ... drops scaled by' line")
    rows = [(name, rail, float(percent), float(top_mv), float(slice_mv))
            for name, rail, percent, top_mv, slice_mv in PLACEMENT_LINE.findall(text)]
    slices = sorted({row[0] for row in rows})
    if len(slices) != 8 or len(rows) != 16:
        raise ReportError(f"{path} gives {len(rows)} placement figures for {len(slices)} slices, expected 16 for 8")
    # Check that the log took the same slice run's drop as this report
    for name, rail, _, _, slice_mv in rows:
        own = slice_level["drops"][rail]["mv"]
        if abs(slice_mv - own) > 0.011:
            raise ReportError(f"{path} counts {slice_mv:.2f} mV for the slice's {rail} at {name}, but the slice's ir "
                              f"check gives {own:.2f} mV: the log was made from another slice run")
    return {"rows": rows, "verdict": verdict.group(1), "detail": verdict.group(2),
            "supply": float(scale.group(1)), "scale": float(scale.group(3)), "log": path}


def draw_map(level, rail, out):
    """Worst drop in each bin of the die, as a PNG."""
    import numpy as np
    import klayout.db as db
    import klayout.lay as lay

    path = level["voltage_files"][rail]
    reference = level["supply_v"] if rail == "VDD" else 0.0
    xs, ys, drops = [], [], []
    with path.open() as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            raise ReportError(f"{path} lacks the columns X location, Y location and Voltage: {header}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                x, y, volts = (float(row[column]) for column in columns)
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: cannot parse {row}")
            xs.append(x)
            ys.append(y)
            drops.append(abs(volts - reference) * 1e3)
    if not drops:
        raise ReportError(f"{path} holds no voltages")
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)

    # Bin the nodes, about 150 bins across
    left, right, bottom, top = xs.min(), xs.max(), ys.min(), ys.max()
    size = max((right - left) / 150.0, 1.0)
    columns = int((right - left) / size) + 1
    rows = int((top - bottom) / size) + 1
    column = ((xs - left) / size).astype(int)
    row = ((ys - bottom) / size).astype(int)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drops)

    # Colour by the level's share of the drop, over it in darker shades
    limit_mv = level["drops"][rail]["limit"] / 100.0 * level["supply_v"] * 1e3
    bands = [(0.0, 0x2C7BB6), (0.25, 0x74ADD1), (0.5, 0xABD9E9), (0.75, 0xFEE090), (1.0, 0xF46D43),
             (1.5, 0xD73027), (2.0, 0x7F0000)]
    unit = 1000
    layout = db.Layout()
    layout.dbu = 1.0 / unit
    cell = layout.create_cell("drop")
    layers = [layout.layer(index + 1, 0, f"band{index}") for index in range(len(bands))]
    band = np.searchsorted([low for low, _ in bands], worst / limit_mv, side="right") - 1
    for r in range(rows):
        for c in range(columns):
            if worst[r, c] < 0:
                continue
            x1, x2 = (int(round((left + edge * size) * unit)) for edge in (c, c + 1))
            y1, y2 = (int(round((bottom + edge * size) * unit)) for edge in (r, r + 1))
            cell.shapes(layers[band[r, c]]).insert(db.Box(x1, y1, x2, y2))

    # Mark the worst node and write the scale and caption below the map
    marker = layout.layer(100, 0, "marker")
    label = layout.layer(101, 0, "label")
    drop = level["drops"][rail]
    arm = int((right - left) * unit / 60)
    centre = db.Point(int(drop["x"] * unit), int(drop["y"] * unit))
    cell.shapes(marker).insert(db.Path([centre - db.Vector(arm, 0), centre + db.Vector(arm, 0)], arm // 6))
    cell.shapes(marker).insert(db.Path([centre - db.Vector(0, arm), centre + db.Vector(0, arm)], arm // 6))
    die = db.Box(int(left * unit), int(bottom * unit), int(right * unit + size * unit), int(top * unit + size * unit))
    key_height = die.height() // 12 if die.width() < 3 * die.height() else die.height() // 6
    key_width = die.width() // (2 * len(bands))
    key_top = die.bottom - key_height // 2
    for index, (low, _) in enumerate(bands):
        x = die.left + index * key_width
        cell.shapes(layers[index]).insert(db.Box(x, key_top - key_height, x + key_width, key_top))
        text = db.Text(f"{low * limit_mv:.1f}", db.Trans(db.Point(x, key_top - key_height - key_height // 4)))
        text.valign = db.VAlign.VAlignTop
        cell.shapes(label).insert(text)
    caption = [f"{level['name']} {rail}, worst drop (mV) in bins of {size:.1f} um",
               f"level's share {drop['limit']}%, {limit_mv:.2f} mV",
               f"worst {drop['mv']:.2f} mV at {drop['place']}, marked"]
    for index, text in enumerate(caption):
        heading = db.Text(text, db.Trans(db.Point(die.left + len(bands) * key_width + key_width // 2,
                                                  key_top - index * key_height // 2)))
        heading.valign = db.VAlign.VAlignTop
        cell.shapes(label).insert(heading)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(key_height / unit / 3))
    view.show_layout(layout, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        source = properties.source_name
        colour = bands[int(source[4:])][1] if source.startswith("band") else 0x000000
        properties.fill_color = colour
        properties.frame_color = colour
        properties.text_color = colour
        properties.dither_pattern = 0 if source.startswith("band") else 1
        properties.width = 0 if source.startswith("band") else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    frame = db.Box(die.left, key_top - 2 * key_height, die.right, die.top).enlarged(die.width() // 60, die.width() // 60)
    width = 1200
    height = int(width * frame.height() / frame.width())
    view.zoom_box(frame.to_dtype(layout.dbu))
    view.save_image(str(out), width, height)
    print(f"Wrote {out}, {len(drops)} nodes in {rows} x {columns} bins")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def write_report(levels, placements, pictures, out):
    lines = ["IR drop report", "==============", "",
             ".. This file is generated by scripts/reports/ir_report.py (make flow-report-ir). Do not edit it.", ""]
    sources = ", ".join(f"``{level['folder']}`` ({name})" for name, level in levels.items())
    lines += [f"Static drop from sign-off's ir check in {sources}, at the workload's own power and the typical "
              "corner. The specification's limit is 3% per rail at 1.25 times that power, shared out between the "
              "levels, whose drops add at every slice placement. Every figure rests on the SRAMs' and register "
              "files' typical-only views, so it is an estimate.", ""]

    # Worst drop of each level and rail
    lines += ["Worst drop of each level", "------------------------", ""]
    rows = []
    for name, level in levels.items():
        for rail in RAILS:
            drop = level["drops"][rail]
            rows.append([name, rail, f"{drop['mv']:.2f}", f"{drop['percent']:.3f}",
                         f"{drop['percent'] * 1.25:.3f}", f"{drop['limit']}", drop["status"],
                         f"{drop['place']} ({drop['x']:.1f}, {drop['y']:.1f})"])
    lines += table(["Level", "Rail", "Drop (mV)", "% of supply", "% at 1.25 x power", "Level's share (%)",
                    "Sign-off", "Worst node"], rows)
    for name, level in levels.items():
        for note in level["notes"]:
            lines += [f"Sign-off's note on {name}: {note}.", ""]

    # Sum at each slice placement, as check_targets.tcl gives it
    lines += ["Drop at each slice placement", "----------------------------", ""]
    if placements is None:
        lines += ["Not part of this report: it covers only " + ", ".join(levels) + ".", ""]
    else:
        lines += [f"The top's worst drop over each slice's outline plus the slice's own worst drop, read from the "
                  f"log of ``make flow-targets``' ir check (``{placements['log']}``), scaled by "
                  f"{placements['scale']:.2f} to the limit's power, against {placements['supply']:.3f} V.", ""]
        rows = [[name, rail, f"{top_mv:.2f}", f"{slice_mv:.2f}", f"{percent:.3f}"]
                for name, rail, percent, top_mv, slice_mv in sorted(placements["rows"], key=lambda row: (row[1], row[0]))]
        lines += table(["Slice", "Rail", "Top (mV)", "Slice (mV)", "Sum at 1.25 x power (%)"], rows)
        for rail in RAILS:
            worst = max((row for row in placements["rows"] if row[1] == rail), key=lambda row: row[2])
            lines += [f"Worst {rail} placement: {worst[0]}, {worst[2]:.3f}%.", ""]
        lines += [f"``check ir_drop {placements['verdict']}``: {placements['detail']}.", ""]

    # Power that went in, and the workload that gave it
    lines += ["Power", "-----", ""]
    rows = []
    for name, level in levels.items():
        rows.append([name, "standard cells", "", f"{level['standard_w'] * 1e3:.2f}", ""])
        for master, count, watts, added, source in level["parts"]:
            rows.append([name, master, str(count), f"{watts * 1e3:.2f}", f"{added * 1e3:.2f} ({source})"])
        rows.append([name, "total", "", f"{level['parts_w'] * 1e3:.2f}",
                     f"ir run: {level['solver']['VDD']['total_power_w']} W at {level['supply_v']:.2f} V"])
    lines += table(["Level", "Part", "Instances", "Power from the netlist (mW)", "Added (mW)"], rows)
    lines += ["Macros count with their own view's power plus the power that the limits file's ``[power]`` table "
              "gives each instance, and a hardened block with the power of its own level's ir run.", ""]
    lines += ["Workload", "--------", ""]
    for name, level in levels.items():
        setting = ("``[power] workload``" if level["workload_setting"] else
                   "no ``[power] workload`` setting, so sign-off takes the run named after the workload")
        lines += [f"{name}: the bench run ``{level['workload_run']}`` of "
                  f"{', '.join('``' + file + '``' for file in level['bench_files'][-1:])} ({setting}). "
                  "Its own lines::", ""]
        lines += [f"   {line}" for line in level["workload_lines"]] or ["   (none)"]
        lines += [""]

    # Pictures
    lines += ["Drop maps", "---------", ""]
    for path in pictures:
        lines += [f".. image:: {path.name}", "   :width: 600", ""]

    out.write_text("\n".join(lines))
    print(f"Wrote {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level's sign-off output folder, with report.json, ir/, power/ and activity/")
    parser.add_argument("--targets", help="log of check_targets.tcl's ir check, needed with ibuf_top")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--out", required=True, help="folder for the report and its pictures")
    arguments = parser.parse_args()

    try:
        levels = {}
        for entry in arguments.level:
            name, _, folder = entry.partition("=")
            if not folder:
                raise ReportError(f"--level {entry}: expected NAME=FOLDER")
            levels[name] = read_level(name, Path(folder), Path(arguments.root))
        placements = None
        if "ibuf_top" in levels:
            if not arguments.targets or "ibuf_slice" not in levels:
                raise ReportError("the drop at each slice placement needs the slice's level and --targets")
            placements = read_placements(Path(arguments.targets), levels["ibuf_slice"])
        split_power(levels)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        pictures = []
        for name, level in levels.items():
            for rail in RAILS:
                picture = out / f"ir_{name}_{rail}.png"
                draw_map(level, rail, picture)
                pictures.append(picture)
        write_report(levels, placements, pictures, out / "ir_report.rst")
    except (ReportError, OSError) as error:
        print(f"ir_report: FAIL  {error}")
        return 1
    print(f"ir_report: PASS  {len(levels)} levels reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
