#!/usr/bin/env python3
"""Flat timing in every mode and corner"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^flat (\S+) (\S+) (setup|hold) wns (\S+) tns (\S+)$", re.M)
CHECK = re.compile(r"^check flat_\S+ +(PASS|FAIL).*$", re.M)


def run(session, arguments):
    mode, corner = session
    folder = Path(arguments.out)
    level = {"top": Path(arguments.top), "slice": Path(arguments.slice)}
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(folder),
        "FLAT_SDC": arguments.sdc,
        "FLAT_LIBERTY": os.environ.get(f"FLAT_LIBERTY_{corner}", ""),
        "FLAT_MACRO_LIBERTY": arguments.macro_liberty,
        "FLAT_TOP_NETLIST": str(level["top"] / "layout" / "final.v"),
        "FLAT_SLICE_NETLIST": str(level["slice"] / "layout" / "final.v"),
        "FLAT_TOP_SPEF": str(level["top"] / "parasitics" / f"{corner}.spef"),
        "FLAT_SLICE_SPEF": str(level["slice"] / "parasitics" / f"{corner}.spef"),
    })
    if arguments.no_parasitics:
        environment["FLAT_PARASITICS"] = "none"
    log = folder / f"{mode}_{corner}.log"
    print(f"Starting {mode} {corner}, log {log}", flush=True)
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", arguments.script]
    with open(log, "w") as stream:
        code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    print(f"Finished {mode} {corner} with exit code {code}", flush=True)
    return session, code, log.read_text()


def worst_path(report):
    """Start, end and slack of the first path in a report_checks file."""
    if not report.exists():
        return "no report"
    text = report.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M)
    if not (start and end and slack):
        return "no path"
    return f"{slack.group(1)} from {start.group(1)} to {end.group(1)}"


def signoff_figures(path):
    if not path.exists():
        print(f"No sign-off report at {path}, so only the flat figures are shown")
        return None
    figures = json.loads(path.read_text()).get("figures", {})
    print(f"Sign-off figures from {path}, verdict {json.loads(path.read_text()).get('verdict')}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top's sign-off folder, with layout/ and parasitics/")
    parser.add_argument("--slice", required=True, help="slice's sign-off folder")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--report", required=True, help="top's report.json, shown beside the flat figures when present")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=str(Path(__file__).with_name("flat_timing.tcl")))
    parser.add_argument("--no-parasitics", action="store_true", help="time without parasitics, as an estimate only")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    # Run each mode and corner in a session of its own
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run(session, arguments), sessions))

    # Tabulate the flat figures beside sign-off's
    figures = signoff_figures(Path(arguments.report))
    failed = 0
    rows = []
    for (mode, corner), code, log in results:
        found = {kind: (float(wns), float(tns)) for m, c, kind, wns, tns in SUMMARY.findall(log) if (m, c) == (mode, corner)}
        for line in CHECK.finditer(log):
            print(line.group(0))
        if code != 0 or len(found) != 2:
            failed += 1
        if len(found) != 2:
            print(f"check flat_run_{mode}_{corner} FAIL  no slack summary, see {arguments.out}/{mode}_{corner}.log")
            continue
        own = ["-", "-"]
        if figures is not None:
            own = [figures.get(f"{kind}_slack_{mode}_{corner}_ns", "-") for kind in ("setup", "hold")]
        rows.append((mode, corner, *found["setup"], *found["hold"], *own))

    print()
    print(f"{'mode':6} {'corner':6} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10} {'top setup':>10} {'top hold':>10}  (ns)")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, top_setup, top_hold in rows:
        print(f"{mode:6} {corner:6} {setup_wns:10.3f} {setup_tns:10.3f} {hold_wns:10.3f} {hold_tns:10.3f} {str(top_setup):>10} {str(top_hold):>10}")
    print()
    for mode, corner in sessions:
        for kind in ("setup", "hold"):
            print(f"Worst {kind} {mode} {corner}: {worst_path(Path(arguments.out) / f'{kind}_{mode}_{corner}.rpt')}")

    if failed:
        print(f"{failed} of {len(sessions)} flat sessions failed")
        return 1
    print("Flat timing passed in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
