#!/usr/bin/env python3
# Reference model against the slice RTL

import argparse
import subprocess
import sys
import time
import unittest
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.case_file import case_classes, design_classes, read_case, replay  # noqa: E402

BUILD_DIR = ROOT / "build" / "model"
CASES_DIR = ROOT / "tests" / "cases"
BENCH = ROOT / "tests" / "compare" / "compare_slice_tb.sv"
SLICE_SOURCES = ["rtl/common/*.sv", "models/*.sv", "rtl/slice/*.sv"]
CASE_SECONDS = 120
SHOWN_MISMATCHES = 8


def say(text):
    print(text, flush=True)


def run_model_checks():
    suite = unittest.defaultTestLoader.loadTestsFromName("model.test_model")
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=0).run(suite)
    return result.wasSuccessful(), result.testsRun


def gather_sources(patterns):
    sources = []
    for pattern in patterns:
        path = Path(pattern)
        if not path.is_absolute():
            matches = sorted(ROOT.glob(pattern))
        else:
            matches = sorted(path.parent.glob(path.name))
        sources.extend(matches)
    return sources


def build(patterns, classes=None):
    sources = gather_sources(patterns)
    if not any(source.stem == "ibuf_slice" for source in sources):
        return None, "no ibuf_slice source found"
    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    log = BUILD_DIR / "build.log"

    # Warnings go to the log only, because the lint of the RTL is not this test's job.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "compare_slice_tb",
               "--build-jobs", "8", "-Mdir", str(BUILD_DIR / "obj"), "-o", "compare_slice_tb",
               f"-GCLASSES={classes or 0}", str(BENCH)] + [str(source) for source in sources]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = BUILD_DIR / "obj" / "compare_slice_tb"
    if status.returncode != 0 or not binary.exists():
        return None, f"verilator failed, see {log.relative_to(ROOT)}"
    return binary, f"{len(sources)} sources"


def run_bench(binary, case_path):
    try:
        result = subprocess.run([str(binary), f"+case={case_path}"], capture_output=True,
                                text=True, timeout=CASE_SECONDS, cwd=BUILD_DIR)
    except subprocess.TimeoutExpired:
        return None, [f"no end after {CASE_SECONDS} s"]
    lines = result.stdout.splitlines()
    problems = [line for line in lines
                if line.startswith(("TIMEOUT", "ERROR", "UNFINISHED", "%Error", "%Warning"))]
    if result.returncode != 0:
        problems.append(f"exit status {result.returncode}")
    if not any(line.startswith("DONE") for line in lines):
        problems.append("no DONE line")
    return lines, problems


def split(lines):
    packets = [line for line in lines if line.startswith("PACKET")]
    controls = [line for line in lines if line.startswith(("READ", "WRITE", "QUIET", "INGRESS"))]
    return packets, controls


def compare(expected, seen):
    """Return the differences between two lists of printed lines."""
    differences = []
    for index in range(max(len(expected), len(seen))):
        want = expected[index] if index < len(expected) else "(nothing)"
        got = seen[index] if index < len(seen) else "(nothing)"
        if want != got:
            differences.append(f"expected {want}\n      seen {got}")
    if len(expected) != len(seen):
        differences.append(f"expected {len(expected)} lines, seen {len(seen)}")
    return differences


@dataclass
class CaseResult:
    ok: bool
    differences: list
    summary: str = ""
    model: object = None
    lines: list = field(default_factory=list)


def check_case(binary, case_path, classes):
    started = time.time()
    made_for = case_classes(case_path)
    if made_for != classes:
        return CaseResult(False, [f"case made for CLASSES={made_for}, the slice has {classes}: "
                                  "run tests/gen_cases.py"])
    model = replay(read_case(case_path), classes)
    summary = f"{len(model.packet_lines)} packets, {len(model.control_lines)} control lines"
    if model.hazards:
        return CaseResult(False, [f"SOP words too close to a decision at {model.hazards}"])
    if binary is None:
        return CaseResult(False, ["not run, the testbench did not build"], summary, model)
    lines, problems = run_bench(binary, case_path)
    if lines is None:
        return CaseResult(False, problems, summary, model)
    packets, controls = split(lines)
    differences = problems + compare(model.packet_lines, packets) + \
        compare(model.control_lines, controls)
    summary += f", {time.time() - started:.1f} s"
    return CaseResult(not differences, differences, summary, model, lines)


def self_check(model, seen_lines):
    """Swap two different packets of the expected order and make sure the comparison notices."""
    expected = list(model.packet_lines)
    for index in range(1, len(expected)):
        if expected[index].split(" ", 2)[2] != expected[0].split(" ", 2)[2]:
            break
    else:
        return False, "no two different packets to swap"
    expected[0], expected[index] = expected[index], expected[0]
    seen = split(seen_lines)[0] if seen_lines else model.packet_lines
    differences = compare(expected, seen)
    if not differences:
        return False, f"swap of packets 0 and {index} went unnoticed"
    return True, f"swap of packets 0 and {index} gave {len(differences)} differences"


def main():
    parser = argparse.ArgumentParser(description="Compare the slice RTL with the reference model.")
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    parser.add_argument("--sources", nargs="+", default=SLICE_SOURCES,
                        help="slice source globs, relative to the repository")
    parser.add_argument("--self-check", action="store_true",
                        help="also show that a perturbed expectation is reported")
    parser.add_argument("--classes", type=int,
                        help="build the slice with this CLASSES (default: the RTL's own)")
    parser.add_argument("--cases-dir", type=Path, default=CASES_DIR,
                        help="folder of the cases (default: tests/cases)")
    arguments = parser.parse_args()
    started = time.time()
    passed = failed = 0

    # Model checks
    say("== model checks")
    ok, count = run_model_checks()
    say(f"model checks: {'pass' if ok else 'FAIL'} ({count} checks)")
    passed, failed = passed + ok, failed + (not ok)

    # Build the testbench
    say("== build")
    classes = arguments.classes or design_classes()
    say(f"CLASSES {classes}{'' if arguments.classes else ', the RTL default'}")
    binary, note = build(arguments.sources, arguments.classes)
    say(f"build: {'ok' if binary else 'FAIL'} ({note}, {time.time() - started:.0f} s)")

    # Run each case
    say("== cases")
    paths = sorted(arguments.cases_dir.glob("*.hex"))
    if arguments.cases:
        paths = [path for path in paths if path.stem in arguments.cases]
    if not paths:
        say("no cases found")
        failed += 1
    ran = None
    for number, path in enumerate(paths, 1):
        result = check_case(binary, path, classes)
        say(f"[{number}/{len(paths)}] {path.stem}: {'pass' if result.ok else 'FAIL'}"
            f" ({result.summary})")
        for line in result.differences[:SHOWN_MISMATCHES]:
            say(f"    {line}")
        if len(result.differences) > SHOWN_MISMATCHES:
            say(f"    ... {len(result.differences) - SHOWN_MISMATCHES} more")
        passed, failed = passed + result.ok, failed + (not result.ok)
        if ran is None and result.lines:
            ran = result

    # Perturb the model once
    if arguments.self_check:
        say("== self-check")
        if ran is not None:
            ok, note = self_check(ran.model, ran.lines)
        elif paths:
            ok, note = self_check(replay(read_case(paths[0]), classes), None)
            note += ", against the model alone because no case ran"
        else:
            ok, note = False, "no case to perturb"
        say(f"self-check: {'pass' if ok else 'FAIL'} ({note})")
        passed, failed = passed + ok, failed + (not ok)

    say(f"time {time.time() - started:.0f} s")
    say(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
