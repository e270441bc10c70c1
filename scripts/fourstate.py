#!/usr/bin/env python3
# Four-state check after reset

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = ROOT / "build" / "fourstate"
BENCH_DIR = ROOT / "tests" / "fourstate"
MODEL_DIR = ROOT / "models"
LEVELS = ["ibuf_slice", "ibuf_top"]
TOOL_SECONDS = 900

# Payload buses, which may stay unknown while their valid is low
DATA_OUTPUTS = {
    "ibuf_slice": {
        "ro_data": "read-out payload, qualified by ro_valid",
        "offer_length": "offer payload, qualified by offer_valid and loaded only with an offer",
        "offer_port": "offer payload, qualified by offer_valid and loaded only with an offer",
        "offer_class": "offer payload, qualified by offer_valid and loaded only with an offer",
        "offer_next_length": "next-offer payload, qualified by offer_next_valid and never reset",
        "cfg_rdata": "configuration read data, qualified by cfg_ack",
        "pt_out_data": "egress bus payload, qualified by pt_out_valid and never reset",
    },
    "ibuf_top": {
        "up_data": "uplink payload, qualified by up_valid",
        "pt_out_data": "egress bus payload, qualified by pt_out_valid and never reset",
        "s_axi_rdata": "AXI read data, qualified by s_axi_rvalid",
    },
}

# Handshakes, flags, qualifiers and test outputs, which must be known
CONTROL_OUTPUTS = {
    "ibuf_slice": {
        "scan_out": "scan chain outputs",
        "in_ready": "ingress handshake",
        "offer_valid": "offer handshake",
        "offer_next_valid": "next-offer qualifier",
        "ro_valid": "read-out handshake",
        "ro_sop": "packet framing",
        "ro_eop": "packet framing",
        "ro_bytes": "sideband of the last word",
        "ro_port": "sideband of the packet",
        "ro_class": "sideband of the packet",
        "ro_error": "packet flag",
        "ro_uplink": "selects the uplink for the word",
        "cfg_ack": "configuration handshake",
        "cfg_error": "configuration flag",
        "pt_out_valid": "egress bus handshake",
    },
    "ibuf_top": {
        "scan_out": "scan chain outputs",
        "mac_ready": "ingress handshakes",
        "up_valid": "uplink handshakes",
        "up_sop": "packet framing",
        "up_eop": "packet framing",
        "up_bytes": "sideband of the last word",
        "up_slice": "sideband of the packet",
        "up_port": "sideband of the packet",
        "up_class": "sideband of the packet",
        "up_error": "packet flags",
        "up_link_ready": "link status seen by the fabric",
        "pt_out_valid": "egress bus handshakes",
        "s_axi_awready": "AXI handshake",
        "s_axi_wready": "AXI handshake",
        "s_axi_bvalid": "AXI handshake",
        "s_axi_bresp": "AXI response code",
        "s_axi_arready": "AXI handshake",
        "s_axi_rvalid": "AXI handshake",
        "s_axi_rresp": "AXI response code",
    },
}

# Registers whose reset is removed for the injected run: module, register, reset net, output
INJECTIONS = {
    "ibuf_slice": ("\\readout$ibuf_slice.u_readout", "offer_valid", "reset_n", "offer_valid"),
    "ibuf_top": ("\\axi_lite_slave$ibuf_top.axi", "b_valid_q", "reset_n", "s_axi_bvalid"),
}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def run_tool(command, log, cwd):
    started = time.time()
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(str(part) for part in command) + "\n")
            handle.flush()
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TOOL_SECONDS} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - started


def design_sources(level):
    config_path = ROOT / "designs" / f"{level}.json"
    if not config_path.exists():
        raise CheckError(f"missing {config_path}")
    config = json.loads(config_path.read_text())

    # Expand the level's RTL file list
    sources = []
    for pattern in config["files"]:
        matches = sorted(ROOT.glob(pattern))
        if not matches:
            raise CheckError(f"{config_path.name}: {pattern} matches no file")
        sources.extend(matches)

    # Model each macro, or take its RTL where the level contains it
    models = []
    for macro in config.get("macros", []):
        model = MODEL_DIR / f"{macro}.sv"
        if model.exists():
            models.append(model)
        elif not any(source.stem == macro for source in sources):
            raise CheckError(f"macro {macro} has neither a model nor RTL")
    return sources, models


def elaborate(level, sources, models, folder):
    netlist = folder / f"{level}_rtl.v"
    script = folder / f"{level}_elaborate.ys"
    blackboxes = " ".join(f"--blackboxed-module {model.stem}" for model in models)
    files = " ".join(str(path) for path in sources + models)

    # Keep $mux and $dff cells as they are, so that unknown values propagate as in the RTL.
    # Immediate assertions are dropped because they fire on unknown values before the reset.
    # The hierarchy is kept because Icarus takes over ten times longer on the flat top.
    script.write_text(
        f"read_slang --best-effort-hierarchy --top {level} {blackboxes} {files}\n"
        f"hierarchy -top {level}\n"
        "proc\n"
        "delete t:$check\n"
        "bwmuxmap\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n"
    )
    seconds = run_tool(["yosys", "-q", "-s", script], folder / f"{level}_yosys.log", folder)
    return netlist, seconds


def netlist_outputs(netlist, level):
    text = netlist.read_text()
    start = text.find(f"\nmodule {level}(")
    if start < 0:
        raise CheckError(f"module {level} not found in {netlist}")
    end = text.find("\nendmodule", start)
    outputs = {}
    for match in re.finditer(r"^\s+output (?:\[(\d+):(\d+)\] )?(\w+);", text[start:end], re.M):
        width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
        outputs[match.group(3)] = width
    if not outputs:
        raise CheckError(f"no outputs found for {level} in {netlist}")

    # Count what is simulated from models
    macros = {}
    for match in re.finditer(r"^\s+(fake\w+) \\?\S+\s*\(", text, re.M):
        macros[match.group(1)] = macros.get(match.group(1), 0) + 1
    latches = len(re.findall(r"^\s+always @\*$", text, re.M))
    flops = len(re.findall(r"^\s+always @\(posedge", text, re.M))
    return outputs, macros, latches, flops


def classify(level, outputs):
    control = CONTROL_OUTPUTS[level]
    data = DATA_OUTPUTS[level]
    unknown = sorted(set(outputs) - set(control) - set(data))
    if unknown:
        raise CheckError("outputs without a class: " + ", ".join(unknown))
    stale = sorted((set(control) | set(data)) - set(outputs))
    if stale:
        raise CheckError("classified names that are not outputs: " + ", ".join(stale))
    return sorted(name for name in outputs if name in control), sorted(name for name in outputs if name in data)


def inject(level, netlist, folder):
    module, register, reset_net, output = INJECTIONS[level]
    text = netlist.read_text()
    start = text.find(f"\nmodule {module} (")
    end = text.find("\nendmodule", start)
    if start < 0:
        raise CheckError(f"inject: module {module} not found")
    body = text[start:end]

    # Find the register's next-state net
    updates = re.findall(rf"^\s+{re.escape(register)} <= (_\d+_);$", body, re.M)
    if len(updates) != 1:
        raise CheckError(f"inject: expected one update of {register}, found {len(updates)}")

    # Bypass its reset multiplexer
    pattern = re.compile(rf"^(\s+assign {updates[0]} = ){re.escape(reset_net)} \? (.+) : \d+'h0;$", re.M)
    body, count = pattern.subn(r"\1\2;", body)
    if count != 1:
        raise CheckError(f"inject: expected one reset multiplexer {reset_net} on {updates[0]}, found {count}")

    injected = folder / f"{level}_rtl_injected.v"
    injected.write_text(text[:start] + body + text[end:])
    return injected, f"{module.lstrip(chr(92))} {register}", output


def simulate(level, netlist, models, folder):
    bench = BENCH_DIR / f"{level}_fourstate.v"
    watch = BENCH_DIR / "fourstate_watch.v"
    for path in (bench, watch):
        if not path.exists():
            raise CheckError(f"missing {path}")
    image = folder / f"{netlist.stem}.vvp"
    compile_seconds = run_tool(["iverilog", "-g2012", "-o", image, "-s", f"{level}_fourstate",
                                watch, bench, netlist] + models, folder / f"{netlist.stem}_iverilog.log", folder)
    log = folder / f"{netlist.stem}_vvp.log"
    run_seconds = run_tool(["vvp", "-n", image], log, folder)
    return log.read_text().splitlines(), compile_seconds + run_seconds


def read_results(lines, outputs):
    if "fourstate: done" not in lines:
        raise CheckError("the testbench did not finish")
    window = [re.search(r"\((\d+) cycles", line) for line in lines if line.startswith("fourstate: checked")]
    if len(window) != 1 or not window[0]:
        raise CheckError("the testbench reported no check window")
    results = {}
    for line in lines:
        match = re.match(r"fourstate: output (\w+) width (\d+) unknown (\d+)(?: first (\d+))?(?: value (\S+))?", line)
        if not match:
            continue
        name = match.group(1)
        if name in results:
            raise CheckError(f"output {name} reported twice")
        if outputs.get(name) != int(match.group(2)):
            raise CheckError(f"output {name} has width {match.group(2)} in the testbench, {outputs.get(name)} in the netlist")
        results[name] = (int(match.group(3)), match.group(4), match.group(5))
    missing = sorted(set(outputs) - set(results))
    if missing:
        raise CheckError("outputs not watched by the testbench: " + ", ".join(missing))
    return results, int(window[0].group(1))


def check_level(level, injected_run):
    folder = BUILD_DIR / (f"{level}_inject" if injected_run else level)
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Elaborate the RTL
    sources, models = design_sources(level)
    say(f"{level}: elaborating {len(sources)} RTL files with Yosys read_slang and proc, without synthesis to cells")
    netlist, seconds = elaborate(level, sources, models, folder)
    outputs, macros, latches, flops = netlist_outputs(netlist, level)
    macro_text = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
    say(f"{level}: netlist {netlist.relative_to(ROOT)} in {seconds:.0f} s, "
        f"{flops} register processes, {latches} clock-gate latches, macros from models/ ({macro_text})")

    # Classify every output
    control, data = classify(level, outputs)
    say(f"{level}: {len(control)} control outputs must be known: {', '.join(control)}")
    say(f"{level}: {len(data)} data outputs may be unknown: {', '.join(data)}")

    # Remove one reset for the injected run
    expected = None
    if injected_run:
        netlist, register, expected = inject(level, netlist, folder)
        say(f"{level}: injected fault, reset of register {register} removed in {netlist.relative_to(ROOT)}, "
            f"expecting {expected} to be reported")

    # Simulate with every register and memory starting unknown
    say(f"{level}: simulating the netlist with Icarus Verilog, registers and macro memories start unknown")
    lines, seconds = simulate(level, netlist, models, folder)
    for line in lines:
        if line.startswith("fourstate:") and " output " not in line and not line.endswith("done"):
            say(f"{level}: {line.removeprefix('fourstate: ')}")
    results, cycles_checked = read_results(lines, outputs)
    say(f"{level}: simulation took {seconds:.0f} s")

    # Judge the outputs
    failures = []
    for name in control + data:
        cycles, first, value = results[name]
        if cycles == 0:
            say(f"{level}:   {name:<14} known")
            continue
        detail = f"unknown in {cycles} cycles from cycle {first}" + (f", value {value}" if value else "")
        if name in control:
            failures.append(name)
            say(f"{level}:   {name:<14} {detail}  <- control output, {CONTROL_OUTPUTS[level][name]}")
        else:
            say(f"{level}:   {name:<14} {detail}  (data, allowed)")

    total = time.time() - started
    if failures:
        verdict = f"{level}: FAIL, unknown control outputs: {', '.join(failures)} ({total:.0f} s)"
    else:
        verdict = f"{level}: PASS, {len(control)} control outputs known in all {cycles_checked} checked cycles ({total:.0f} s)"
    if expected:
        found = "reported" if expected in failures else "NOT reported"
        say(f"{level}: injected fault on {expected} {found}")
        if expected not in failures:
            verdict = f"{level}: FAIL, injected fault on {expected} not detected ({total:.0f} s)"
    say(verdict)
    return not failures and not expected, verdict


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of each level after reset")
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to check, repeatable (default: both)")
    parser.add_argument("--inject", action="store_true",
                        help="remove one control register's reset in a copy of the netlist, which must fail")
    arguments = parser.parse_args()

    say("fourstate: simulating the elaborated RTL netlist written by Yosys, not the gate netlist")
    verdicts = []
    passed = True
    for level in arguments.level or LEVELS:
        try:
            level_passed, verdict = check_level(level, arguments.inject)
        except CheckError as error:
            level_passed, verdict = False, f"{level}: FAIL, {error}"
            say(verdict)
        passed = passed and level_passed
        verdicts.append(verdict)

    say("fourstate: summary")
    for verdict in verdicts:
        say(f"  {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
