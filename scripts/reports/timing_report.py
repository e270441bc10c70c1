#!/usr/bin/env python3
"""Timing report"""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "FF")
KINDS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
BUDGET = re.compile(r"^\s*(set_input_delay|set_output_delay|set_max_delay)\s+(.*?)\s+"
                    r"\[(?:get_ports|inputs|outputs)\s+(\{[^}]*\}|\S+?)\]\s*$")
LIMIT_ROW = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$", re.M)
FLAT_SUMMARY = re.compile(r"^flat (\S+) (\S+) (setup|hold) wns (\S+) tns (\S+)$", re.M)
FLAT_CHECK = re.compile(r"^check (flat_\S+) +(PASS|FAIL)  (.*)$", re.M)


class ReportError(Exception):
    pass


def read_text(path, what):
    if not path.is_file():
        raise ReportError(f"{path} is missing ({what})")
    return path.read_text(errors="replace")


def port_base(name):
    return re.sub(r"\[(\d+|\*)\]$", "", name)


def read_budgets(sdc):
    """Port groups and their budgets, in the order of the constraints."""
    text = read_text(sdc, "the constraints")
    period = re.search(r'set period \[expr \{\$mode eq "func" \? (\d+) : (\d+)\}\]', text)
    if not period:
        raise ReportError(f"{sdc} sets no period for the two modes")
    periods = {"func": float(period.group(1)), "shift": float(period.group(2))}
    scaled = dict(re.findall(r"^set (\w+) \[expr \{([\d.]+) \* \$period\}\]", text, re.M))
    groups = []
    for number, line in enumerate(text.splitlines(), 1):
        match = BUDGET.match(line)
        if not match or " -min " in f" {match.group(2)} ":
            continue
        command, options, ports = match.groups()
        patterns = ports.strip("{}").split()
        value = re.search(r"(?:-max|set_max_delay)\s+(\S+)", f"{command} {options}")
        if command == "set_max_delay":
            value = re.match(r"(\S+)", options)
        if not value:
            raise ReportError(f"{sdc}:{number}: cannot find the budget in '{line.strip()}'")
        budget = {}
        for mode, mode_period in periods.items():
            token = value.group(1)
            if token.startswith("$") and token[1:] in scaled:
                budget[mode] = float(scaled[token[1:]]) * mode_period
            else:
                try:
                    budget[mode] = float(token)
                except ValueError:
                    raise ReportError(f"{sdc}:{number}: cannot evaluate the budget {token}")
        direction = "output" if command == "set_output_delay" else "input"
        reference = "axi" if "axi_outside" in options else "core"
        kind = "max delay" if command == "set_max_delay" else f"{direction} delay"
        groups.append({"name": " ".join(patterns), "patterns": [port_base(pattern) for pattern in patterns],
                       "direction": direction, "budget": budget, "kind": kind, "reference": reference,
                       "line": number})
    if not groups:
        raise ReportError(f"{sdc} gives no port budget")
    derates = [line.strip() for line in text.splitlines() if "set_timing_derate" in line and "-cell_delay" in line]
    macros = re.search(r"^foreach macro \{([^}]*)\}", text, re.M)
    return groups, derates, macros.group(1).split() if macros else []


def group_of(port, direction, groups):
    base = port_base(port)
    for group in groups:
        if group["direction"] == direction and any(fnmatch.fnmatchcase(base, pattern) for pattern in group["patterns"]):
            return group["name"]
    return f"{direction} {base} (no budget)"


def read_endpoints(path, groups):
    """Worst setup and hold slack of each port group and unit, from sign-off's endpoint table."""
    text = read_text(path, "sign-off's endpoint table")
    cells = {}
    macro_pins = set()
    worst = {}
    recorded = {}
    count = 0
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) > 3:
            for instance in fields[3:]:
                cells[instance] = fields[1]
        elif fields[0] == "macro_pin" and len(fields) == 2:
            macro_pins.add(fields[1])
        elif fields[0] == "worst" and len(fields) == 3:
            recorded[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in KINDS or fields[2] not in KINDS[fields[1]]:
                raise ReportError(f"{path}:{number}: cannot parse '{line}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse the slack '{fields[4]}'")
            end, start = fields[5], fields[6]
            if "/" not in end:
                group = group_of(end, "output", groups)
            elif "/" not in start:
                group = group_of(start, "input", groups)
            else:
                unit = end.split("/")[0].split(".")[0]
                group = f"internal {unit if '.' in end.split('/')[0] else '(top level cells)'}"
            key = (group, fields[1])
            if key not in worst or slack < worst[key]["slack"]:
                worst[key] = {"slack": slack, "start": start, "end": end}
            count += 1
    if count == 0:
        raise ReportError(f"{path} has no endpoint slack")
    for entry in worst.values():
        entry["macro"] = entry["start"] in macro_pins or entry["end"] in macro_pins
    for kind in KINDS:
        if kind not in recorded:
            raise ReportError(f"{path} has no 'worst {kind}' line")
        found = min(entry["slack"] for (group, entry_kind), entry in worst.items() if entry_kind == kind)
        if abs(found - recorded[kind]) > 1e-6:
            raise ReportError(f"{path}: the endpoints' worst {kind} slack is {found}, but the table records {recorded[kind]}")
    return worst, cells


def path_excerpt(path):
    """Start, end and closing lines of the first path in a report_checks file."""
    text = read_text(path, "the worst paths")
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("Startpoint:"))
        end = next(index for index, line in enumerate(lines) if line.startswith("Endpoint:"))
        slack = next(index for index, line in enumerate(lines) if re.search(r"\bslack \((MET|VIOLATED)\)", line))
    except StopIteration:
        raise ReportError(f"{path} holds no complete path")
    closing = [line for line in lines[end:slack + 1] if re.search(r"data (arrival|required) time$|slack \(", line)]
    return [lines[start], lines[end]] + closing[-3:]


def read_limit(path, what):
    text = read_text(path, what)
    match = LIMIT_ROW.search(text)
    if not match:
        raise ReportError(f"{path} has no row of pin, limit, value and slack")
    pin, limit, value, slack, verdict = match.groups()
    return {"pin": pin, "limit": float(limit), "value": float(value), "slack": float(slack), "verdict": verdict}


def item_map(report, check, folder):
    found = report.get("checks", {}).get(check)
    if found is None:
        raise ReportError(f"{folder / 'report.json'} has no {check} check (not run: {', '.join(report.get('not_run', []))})")
    return {item.get("name"): item for item in found.get("items", [])}, found.get("notes", [])


def read_level(name, folder, root):
    print(f"Reading {name} from {folder}")
    configuration = tomllib.loads(read_text(root / "signoff" / f"{name}.toml", "configuration"))
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    sdcs = {mode["name"]: mode["sdc"][0] for mode in configuration.get("mode", [])}
    if not modes or len(set(sdcs.values())) != 1:
        raise ReportError(f"signoff/{name}.toml needs modes that share one SDC, found {sdcs}")
    sdc = root / next(iter(sdcs.values()))
    groups, derates, derated_macros = read_budgets(sdc)
    try:
        report = json.loads(read_text(folder / "report.json", "sign-off's report"))
    except json.JSONDecodeError as error:
        raise ReportError(f"{folder / 'report.json'}: {error}")
    slack_items, slack_notes = item_map(report, "slack", folder)
    electrical_items, _ = item_map(report, "electrical", folder)
    clock_items, _ = item_map(report, "clocks", folder)
    level = {"name": name, "folder": folder, "sdc": sdc, "groups": groups, "derates": derates,
             "derated_macros": derated_macros, "notes": slack_notes, "modes": modes, "sessions": {},
             "figures": report.get("figures", {}), "clock_items": clock_items}
    for mode in modes:
        for corner in CORNERS:
            session = folder / "timing" / mode / corner
            print(f"  {mode} {corner}")
            items = {}
            for check in ("setup", "hold", "output_setup", "output_hold"):
                item = slack_items.get(f"{check}/{mode}/{corner}")
                if item is None and check in ("setup", "hold"):
                    raise ReportError(f"the slack check of {folder} has no item {check}/{mode}/{corner}")
                items[check] = item
            for check in ("slew", "capacitance"):
                item = electrical_items.get(f"{check}/{mode}/{corner}")
                if item is None:
                    raise ReportError(f"the electrical check of {folder} has no item {check}/{mode}/{corner}")
                items[check] = item
            worst, cells = read_endpoints(session / "sta.tsv", groups)
            level["cells"] = cells
            level["sessions"][(mode, corner)] = {
                "items": items, "worst": worst,
                "setup_path": path_excerpt(session / "setup.rpt"),
                "hold_path": path_excerpt(session / "hold.rpt"),
                "slew": read_limit(session / "max_slew.rpt", "the worst slew"),
                "capacitance": read_limit(session / "max_capacitance.rpt", "the worst capacitance"),
            }
    return level


def read_flat(folder, modes):
    runs = {}
    for mode in modes:
        for corner in CORNERS:
            log = read_text(folder / f"{mode}_{corner}.log", "a flat timing session's log")
            found = {kind: (float(wns), float(tns)) for m, c, kind, wns, tns in FLAT_SUMMARY.findall(log)
                     if (m, c) == (mode, corner)}
            if len(found) != 2:
                raise ReportError(f"{folder / f'{mode}_{corner}.log'} has no setup and hold summary")
            runs[(mode, corner)] = {
                "summary": found,
                "checks": FLAT_CHECK.findall(log),
                "setup_path": path_excerpt(folder / f"setup_{mode}_{corner}.rpt"),
                "hold_path": path_excerpt(folder / f"hold_{mode}_{corner}.rpt"),
            }
    return runs


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def picoseconds(value):
    return f"{value * 1e3:.1f}"


def item_text(item):
    if item is None:
        return "not reported"
    text = item.get("text", "")
    figure = re.match(r"^(-?[\d.]+) ns", text)
    missing = re.search(r"; (\d+) of (\d+) endpoints miss", text)
    words = f"{picoseconds(float(figure.group(1)))}" if figure else text
    if missing:
        words += f", {missing.group(1)} of {missing.group(2)} endpoints miss"
    return f"{words} ({item.get('status')})"


def write_level(level):
    name = level["name"]
    lines = [name, "-" * len(name), ""]
    lines += [f"Sign-off's timing of ``{level['folder']}``, with the port budgets of "
              f"``{level['sdc'].as_posix()}``. Slack is in ps.", ""]

    # Summary of each mode and corner
    rows = []
    for (mode, corner), session in level["sessions"].items():
        items = session["items"]
        rows.append([mode, corner, item_text(items["setup"]), item_text(items["output_setup"]),
                     item_text(items["hold"]), item_text(items["output_hold"])])
    lines += ["Summary", "~~~~~~~", ""]
    lines += table(["Mode", "Corner", "Setup", "Output setup", "Hold", "Output hold"], rows)

    # Budgets
    lines += ["Port budgets", "~~~~~~~~~~~~", ""]
    rows = []
    for group in level["groups"]:
        budgets = ", ".join(f"{mode} {group['budget'][mode]:.0f}" for mode in level["modes"])
        rows.append([f"``{group['name']}``", group["kind"], budgets,
                     "AXI clock" if group["reference"] == "axi" else "core clock", str(group["line"])])
    lines += table(["Ports", "Budget", "ps, by mode", "Counted from", "SDC line"], rows)
    lines += ["Input and output budgets count from the mean clock arrival at the level's registers.", ""]

    # Worst path of each group, both corners, in each mode
    for mode in level["modes"]:
        lines += [f"Port groups and units, {mode}", "~" * len(f"Port groups and units, {mode}"), ""]
        names = sorted({group for session_key, session in level["sessions"].items() if session_key[0] == mode
                        for group, _ in session["worst"]},
                       key=lambda group: (group.startswith("internal"), group))
        rows = []
        for group in names:
            row = [group]
            for corner in CORNERS:
                for kind in KINDS:
                    entry = level["sessions"][(mode, corner)]["worst"].get((group, kind))
                    row.append(picoseconds(entry["slack"]) if entry else "")
            setup = level["sessions"][(mode, "SS")]["worst"].get((group, "max"))
            row.append(f"{setup['start']} to {setup['end']}{' (macro)' if setup['macro'] else ''}" if setup else "")
            rows.append(row)
        lines += table(["Group", "Setup SS", "Hold SS", "Setup FF", "Hold FF", "Worst setup path at SS"], rows)
    lines += ["A group's figure is the worst endpoint whose own worst path starts (inputs) or ends (outputs) at "
              "the group's ports, or ends in the unit (internal). A port's path to an endpoint whose worst path "
              "starts elsewhere is not shown, and its slack is no worse than that endpoint's. (macro) marks a "
              "path that starts or ends at a macro pin.", ""]

    # Worst paths in full
    lines += ["Worst paths", "~~~~~~~~~~~", ""]
    for mode in level["modes"]:
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            lines += [f"{kind.capitalize()}, {mode}, {corner}::", ""]
            lines += [f"   {line}" for line in level["sessions"][(mode, corner)][f"{kind}_path"]] + [""]

    # Slew, capacitance and clocks
    lines += ["Slew, capacitance and clocks", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    rows = []
    for (mode, corner), session in level["sessions"].items():
        for check in ("slew", "capacitance"):
            limit = session[check]
            unit = "ps" if check == "slew" else "fF"
            scale = 1e3 if check == "slew" else 1.0
            rows.append([mode, corner, check, f"{limit['pin']}", f"{limit['value'] * scale:.1f} {unit}",
                         f"{limit['limit'] * scale:.1f} {unit}", session["items"][check].get("status")])
    lines += table(["Mode", "Corner", "Limit", "Worst pin", "Value", "Limit", "Sign-off"], rows)
    rows = []
    for key, value in sorted(level["figures"].items()):
        match = re.match(r"^clock_arrival_(\w+)_(func|shift)_(SS|TT|FF)_ns$", key)
        if match:
            rows.append([f"``{match.group(1)}``", match.group(2), match.group(3), picoseconds(value)])
    if not rows:
        raise ReportError(f"{level['folder'] / 'report.json'} has no clock_arrival figure")
    lines += ["Mean clock arrival at the level's registers, which is the insertion delay that the level above "
              "balances:", ""]
    lines += table(["Clock", "Mode", "Corner", "ps"], rows)

    # Typical-only views
    lines += ["Typical-only views", "~~~~~~~~~~~~~~~~~~", ""]
    macros = sorted({cell for cell in level["cells"].values() if cell.startswith("fake")})
    if macros:
        lines += [f"The SRAM and register file macros ({', '.join(macros)}) have typical views only. The SDC "
                  "derates their cell delays as follows, at both corners, and every path marked (macro) above rests "
                  "on these views, so it is an estimate::", ""]
        lines += [f"   foreach macro {{{' '.join(level['derated_macros'])}}}"] + [f"       {line}" for line in level["derates"]] + [""]
        if not level["derates"]:
            raise ReportError(f"{level['sdc']} has no cell delay derate for the macros {', '.join(macros)}")
    else:
        lines += ["No SRAM or register file macro is an instance of this level. Paths into a hardened block are "
                  "timed by that block's Liberty view, whose arcs include its own SRAM paths at their typical views.", ""]
    for note in level["notes"]:
        lines += [f"Sign-off's note: {note}.", ""]
    return lines


def write_report(levels, flat, out):
    lines = ["Timing report", "=============", "",
             ".. This file is generated by scripts/reports/timing_report.py (make flow-report-timing). Do not edit it.", "",
             "Excerpts of sign-off's slack, electrical and clocks results at the slow (SS) and fast (FF) corners in "
             "each mode, with extracted parasitics and 5% derating.", ""]
    for level in levels.values():
        lines += write_level(level)
    lines += ["Flat timing", "-----------", ""]
    if flat is None:
        lines += ["Not part of this report: flat timing needs the top, and this report covers only "
                  + ", ".join(levels) + ".", ""]
    else:
        rows = []
        for (mode, corner), run in flat["runs"].items():
            setup, hold = run["summary"]["setup"], run["summary"]["hold"]
            failed = [check for check, verdict, _ in run["checks"] if verdict == "FAIL"]
            rows.append([mode, corner, f"{setup[0] * 1e3:.1f}", f"{setup[1] * 1e3:.1f}", f"{hold[0] * 1e3:.1f}",
                         f"{hold[1] * 1e3:.1f}", ", ".join(failed) if failed else "none"])
        lines += [f"``make flow-flat-timing`` timed the top with every slice's own netlist and parasitics "
                  f"(``{flat['folder']}``). Figures in ps.", ""]
        lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Failed checks"], rows)
        for (mode, corner), run in flat["runs"].items():
            for kind in ("setup", "hold"):
                lines += [f"Flat {kind}, {mode}, {corner}::", ""] + [f"   {line}" for line in run[f"{kind}_path"]] + [""]
    out.write_text("\n".join(lines))
    print(f"Wrote {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level's sign-off output folder, with report.json and timing/")
    parser.add_argument("--flat", help="output folder of make flow-flat-timing, needed with ibuf_top")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--out", required=True, help="the report's file")
    arguments = parser.parse_args()
    try:
        levels = {}
        for entry in arguments.level:
            name, _, folder = entry.partition("=")
            if not folder:
                raise ReportError(f"--level {entry}: expected NAME=FOLDER")
            levels[name] = read_level(name, Path(folder), Path(arguments.root))
        flat = None
        if "ibuf_top" in levels:
            if not arguments.flat:
                raise ReportError("the top's report needs flat timing (--flat)")
            flat = {"folder": arguments.flat, "runs": read_flat(Path(arguments.flat), levels["ibuf_top"]["modes"])}
        out = Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        write_report(levels, flat, out)
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"timing_report: FAIL  {error}")
        return 1
    print(f"timing_report: PASS  {len(levels)} levels reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
