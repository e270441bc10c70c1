#!/usr/bin/env python3
# Testbench runs with RTL assertions

import argparse
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_JOBS = 6
BUILD_SECONDS = 3600

# Allow three times the bench's own time limit, because the model is compiled at -O0
RUN_SLOWDOWN = 3

# Lines that mark a failed run in the simulator's output
FAILURE = re.compile(r"%Error|%Fatal|Assertion failed|BENCH FAIL|^FAIL")


class BenchError(Exception):
    pass


def say(text):
    print(text, flush=True)


def simulation_limits():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (50_000_000, 50_000_000))

    # Give the -O0 model a large stack for its deep evaluation calls
    soft, hard = resource.getrlimit(resource.RLIMIT_STACK)
    wanted = 1_000_000_000
    if hard != resource.RLIM_INFINITY:
        wanted = min(wanted, hard)
    resource.setrlimit(resource.RLIMIT_STACK, (wanted, hard))


def run(command, log, seconds, limits=None):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=handle,
                                       stderr=subprocess.STDOUT, preexec_fn=limits,
                                       start_new_session=True)
        except FileNotFoundError:
            raise BenchError(f"{command[0]} not found")
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.time() - started


def expand(patterns, rtl):
    files = []
    for pattern in patterns:
        if pattern.startswith("rtl/"):
            matches = sorted(rtl.glob(pattern[len("rtl/"):]))
        else:
            matches = sorted(ROOT.glob(pattern))
        if not matches:
            raise BenchError(f"no file matches {pattern}")
        files += matches
    return files


def module_defined(name, files):
    declaration = re.compile(rf"^\s*module\s+{name}\b", re.MULTILINE)
    return any(declaration.search(path.read_text()) for path in files)


def bench_sources(config, rtl):
    bench = config["bench"]
    design = expand(config["files"], rtl)
    testbench = expand(bench["files"], rtl)

    # Use the project's memory models for macros that the RTL does not contain
    models = []
    for macro in config.get("macros", []):
        model = ROOT / "models" / f"{macro}.sv"
        if model.exists():
            models.append(model)
        elif not module_defined(macro, design):
            raise BenchError(f"macro {macro} has neither a model nor an RTL module")

    folders = []
    for path in models + design + testbench:
        if path.parent not in folders:
            folders.append(path.parent)
    folders += [ROOT / folder for folder in config.get("inc", []) + bench.get("inc", [])]
    return models + design + testbench, folders


def build(name, config, rtl, folder):
    sources, folders = bench_sources(config, rtl)
    objects = folder / "obj"

    # Start from an empty object folder, so that no stale header or object survives an earlier failure
    shutil.rmtree(objects, ignore_errors=True)

    # Verilate with assertions enabled
    say(f"{name}: verilating {len(sources)} files with --assert")
    command = ["verilator", "--assert", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000",
               "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
               "--top-module", config["bench"]["top"], "--Mdir", objects]
    command += [f"-I{path}" for path in folders] + sources
    code, seconds = run(command, folder / "verilate.log", BUILD_SECONDS)
    if code != 0:
        raise BenchError(f"verilator failed ({code}), see {folder / 'verilate.log'}")
    say(f"{name}: verilated in {seconds:.0f} s")

    # Compile at -O0, since the largest generated file takes over half an hour at -Os
    command = ["make", "-C", objects, "-f", "Vbench.mk", f"-j{BUILD_JOBS}",
               "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    code, seconds = run(command, folder / "compile.log", BUILD_SECONDS)
    if code != 0 or not (objects / "bench").exists():
        raise BenchError(f"compile failed ({code}), see {folder / 'compile.log'}")
    say(f"{name}: compiled in {seconds:.0f} s")
    return objects / "bench"


def test_name(plusarg):
    match = re.fullmatch(r"\+test=(\S+)", plusarg)
    if match:
        return match.group(1)
    return re.sub(r"\W+", "_", plusarg).strip("_")


def run_tests(name, config, binary, folder):
    bench = config["bench"]
    period = config["clocks"][0]["period_ns"]
    seconds = bench["seconds"] * RUN_SLOWDOWN
    plusargs = bench.get("plusargs", [])
    if not plusargs:
        raise BenchError(f"{name}: the bench lists no tests")

    failed = []
    for plusarg in plusargs:
        test = test_name(plusarg)
        log = folder / f"{test}.log"
        say(f"{name}: {test} running")
        code, elapsed = run([binary, "+verilator+seed+1", plusarg, f"+period_ns={period}"], log, seconds,
                            simulation_limits)
        lines = log.read_text(errors="replace").splitlines()[1:]
        problems = [line for line in lines if FAILURE.search(line)]
        cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles")]

        # Judge the run by its exit, its failure lines and its pass line
        if code is None:
            problems.insert(0, f"killed after {seconds} s")
        elif code != 0:
            problems.insert(0, f"exit code {code}")
        if "BENCH PASS" not in lines and not problems:
            problems.append("no BENCH PASS line")
        if problems:
            failed.append(test)
            say(f"{name}: {test} FAIL in {elapsed:.1f} s, see {log}")

            # Name the core clock cycle of the first message that carries a time (in ps)
            stamp = next((re.match(r"\[(\d+)\]", line) for line in problems if line.startswith("[")), None)
            if stamp:
                nanoseconds = int(stamp.group(1)) / 1000
                say(f"    first message at {nanoseconds:.3f} ns, core cycle {int(nanoseconds / period)}")
            for line in problems[:6]:
                say(f"    {line}")
        else:
            say(f"{name}: {test} pass in {elapsed:.1f} s, {cycles[-1] if cycles else '?'} cycles")
    return len(plusargs), failed


def main():
    parser = argparse.ArgumentParser(description="Run a level's testbench with the RTL assertions enabled")
    parser.add_argument("design", help="design name, as in designs/NAME.json")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to build from, in place of rtl/")
    parser.add_argument("--build", help="build folder (default build/assertions/NAME)")
    args = parser.parse_args()

    name = args.design
    rtl = (ROOT / args.rtl).resolve()
    folder = (ROOT / (args.build or f"build/assertions/{name}")).resolve()
    try:
        config_path = ROOT / "designs" / f"{name}.json"
        if not config_path.exists():
            raise BenchError(f"missing {config_path}")
        config = json.loads(config_path.read_text())
        if "bench" not in config:
            raise BenchError(f"{config_path} has no bench entry")
        folder.mkdir(parents=True, exist_ok=True)

        binary = build(name, config, rtl, folder)
        count, failed = run_tests(name, config, binary, folder)
    except (BenchError, KeyError, json.JSONDecodeError) as error:
        say(f"{name}: ERROR {error}")
        return 1

    if failed:
        say(f"{name}: FAIL, {len(failed)} of {count} tests failed: {' '.join(failed)}")
        return 1
    say(f"{name}: PASS, {count} tests with assertions enabled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
