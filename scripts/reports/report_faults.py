#!/usr/bin/env python3
"""Bad inputs for the IR and timing reports"""

import argparse
import json
import re
import shutil
from pathlib import Path


def link_all(source, target, leave_out=()):
    """A folder whose entries point at the source's, less those left out."""
    target.mkdir(parents=True, exist_ok=True)
    for entry in source.iterdir():
        if entry.name not in leave_out:
            (target / entry.name).symlink_to(entry.resolve())


def without_check(report, check, target):
    data = json.loads(report.read_text())
    data["checks"].pop(check, None)
    target.write_text(json.dumps(data))


def placement_log(slice_report, lines):
    """Log of check_targets.tcl's ir check, with the slice's own drop from its report."""
    own = {}
    for item in json.loads(slice_report.read_text())["checks"]["ir"]["items"]:
        own[item["name"].split("/")[1]] = float(re.search(r"([\d.]+) mV", item["text"]).group(1))
    rows = ["Supply 0.700 V from asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib, drops scaled by 1.25"]
    for rail in ("VDD", "VSS"):
        for index in range(8):
            top = 10.0 + index
            share = 100 * 1.25 * (top + own[rail]) / 700.0
            rows.append(f"IR {f'gen_slice[{index}].slice':20s} {rail} {share:.3f}%  top {top:.2f} mV + slice {own[rail]:.2f} mV")
    rows.append("check ir_drop             FAIL  worst 4.000% vs at most 3.0% per rail, at gen_slice[7].slice VSS")
    return "\n".join(rows[:lines] + rows[-1:] if lines else rows) + "\n"


def ir_faults(slice_folder, out):
    report = slice_folder / "report.json"
    print(f"IR faults from {slice_folder} in {out}")

    # Top without its ir check
    link_all(slice_folder, out / "no_ir", leave_out=("report.json",))
    without_check(report, "ir", out / "no_ir" / "report.json")

    # Top that stands in with the slice's own results, for the placement log's faults
    link_all(slice_folder, out / "stand_in")
    (out / "full.log").write_text(placement_log(report, 0))
    (out / "short.log").write_text(placement_log(report, 16))
    (out / "cannot_run.log").write_text("check ir_drop             FAIL  cannot run: cannot read build/signoff/ibuf_top/ir/VDD.voltage.csv\n")
    other = re.sub(r"slice (\d+\.\d+) mV", lambda match: f"slice {float(match.group(1)) + 1:.2f} mV",
                   placement_log(report, 0))
    (out / "other_slice.log").write_text(other)

    # Slice without one rail's voltages
    link_all(slice_folder, out / "no_voltage", leave_out=("ir",))
    link_all(slice_folder / "ir", out / "no_voltage" / "ir", leave_out=("VSS.voltage.csv",))


def timing_faults(slice_folder, root, out):
    report = slice_folder / "report.json"
    print(f"Timing faults from {slice_folder} in {out}")

    # Top without its fast corner in func mode
    link_all(slice_folder, out / "no_corner", leave_out=("timing",))
    link_all(slice_folder / "timing", out / "no_corner" / "timing", leave_out=("func",))
    link_all(slice_folder / "timing" / "func", out / "no_corner" / "timing" / "func", leave_out=("FF",))

    # Complete stand-in for the top, with no flat timing beside it
    link_all(slice_folder, out / "stand_in")
    (out / "no_flat").mkdir(parents=True, exist_ok=True)

    # Endpoint table cut in the middle of a line
    link_all(slice_folder, out / "cut", leave_out=("timing",))
    link_all(slice_folder / "timing", out / "cut" / "timing", leave_out=("func",))
    link_all(slice_folder / "timing" / "func", out / "cut" / "timing" / "func", leave_out=("SS",))
    link_all(slice_folder / "timing" / "func" / "SS", out / "cut" / "timing" / "func" / "SS", leave_out=("sta.tsv",))
    table = (slice_folder / "timing" / "func" / "SS" / "sta.tsv").read_text().splitlines()
    cut = next(index for index, line in enumerate(table) if line.startswith("slack\t"))
    table[cut] = "\t".join(table[cut].split("\t")[:4])
    (out / "cut" / "timing" / "func" / "SS" / "sta.tsv").write_text("\n".join(table) + "\n")

    # Report without the electrical check
    link_all(slice_folder, out / "no_electrical", leave_out=("report.json",))
    without_check(report, "electrical", out / "no_electrical" / "report.json")

    # Constraints without the macros' derate
    (out / "root" / "signoff").mkdir(parents=True, exist_ok=True)
    (out / "root" / "constraints").mkdir(parents=True, exist_ok=True)
    shutil.copy(root / "signoff" / "ibuf_slice.toml", out / "root" / "signoff" / "ibuf_slice.toml")
    sdc = (root / "constraints" / "ibuf_slice.sdc").read_text()
    (out / "root" / "constraints" / "ibuf_slice.sdc").write_text(
        "\n".join(line for line in sdc.splitlines() if "-cell_delay" not in line) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", help="the slice's sign-off folder with its ir results")
    parser.add_argument("--timing", help="the slice's sign-off folder with its timing results")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if arguments.ir:
        shutil.rmtree(out / "ir", ignore_errors=True)
        ir_faults(Path(arguments.ir), out / "ir")
    if arguments.timing:
        shutil.rmtree(out / "timing", ignore_errors=True)
        timing_faults(Path(arguments.timing), Path(arguments.root), out / "timing")


if __name__ == "__main__":
    main()
