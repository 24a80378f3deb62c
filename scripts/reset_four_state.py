#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "reset_four_state_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "asap7_clock_gate_model.sv"
DESIGN = json.loads((ROOT / "designs" / "gudja_pd.json").read_text())

# outputs judged for unknowns, and the reason
CHECKED = {
    "fe_ready": "handshake behind the root's port enable, low from the eighth core_clk edge",
    "d2d_tx_valid": "handshake behind the root's port enable, low from the eighth core_clk edge",
    "d2d_tx_ready": "ready level to the peer behind the root's port enable, low from the eighth core_clk edge",
    "d2d_rx_credit": "credit pulse to the peer behind the root's port enable, low from the eighth core_clk edge",
    "eng_valid": "handshake of each engine port behind its stage's port enable, low from the eighth core_clk edge",
    "eng_ready": "ready level of each tile behind its stage's port enable, low from the eighth core_clk edge",
    "scan_out": "chain ends ANDed with scan_en, constant in func from time zero",
    "ahb_readyout": "AHB handshake, high from the first hclk edge with hresetn low",
    "ahb_resp": "AHB response, OKAY from the first hclk edge with hresetn low",
}

# outputs left unknown on purpose, and the reason
UNCHECKED = {
    "d2d_tx_data": "data qualified by d2d_tx_valid, register without reset",
    "eng_data": "data qualified by eng_valid, register without reset",
    "ahb_rdata": "data qualified by ahb_readyout, register without reset",
}

# pin low time in edges of each pin's own clock, both pins low from time zero
# the minimum run releases core_rst_n after the 8 edges that the system rule requires
SCENARIOS = {
    "long": ["+core_reset_cycles=16", "+ahb_reset_cycles=4"],
    "minimum": ["+core_reset_cycles=8", "+ahb_reset_cycles=1"],
}

# Icarus reads the SystemVerilog itself (rtl), where an if on an unknown condition takes its
# else branch and can hide an unknown. The mux view is the same RTL written by Yosys as
# multiplexers, which Icarus resolves pessimistically. Neither view gets init values or
# setundef, so every register starts unknown in both.
VIEWS = ["rtl", "mux"]

KNOWN_LINES = (
    re.compile(r"core_rst_n low for \d+ core_clk cycles, hresetn low for \d+ hclk cycles$"),
    re.compile(r"core_rst_n released at [\d.]+ ns$"),
    re.compile(r"core outputs judged from core_clk edge \d+ at [\d.]+ ns$"),
    re.compile(r"handshake outputs (known from core_clk edge \d+|unknown at the end)$"),
    re.compile(r"output \S+ (pass|FAIL) .*$"),
    re.compile(r"data \S+ unchecked, .*$"),
    re.compile(r"RESET CHECK (PASS|FAIL.*)$"),
    re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$"),
)


def run(command, log_path, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log_path.write_text(f"timed out after {timeout} s: {' '.join(map(str, command))}\n")
        return None
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return result.stdout


def top_outputs(top_file):
    text = top_file.read_text()
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.MULTILINE)


def prepare_sources(work, patch):
    if patch is None:
        return ROOT
    source = work / "source"
    if source.exists():
        shutil.rmtree(source)
    for name in DESIGN["files"]:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(source), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    (work / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"patch {patch} does not apply, see {work / 'patch.log'}")
        return None
    return source


def build(view, sources, work, timeout):
    command_file = work / "iverilog.cmd"
    command_file.write_text("+timescale+1ns/1ps\n")
    image = work / f"{view}.vvp"
    package = sources / "rtl" / "gudja_pkg.sv"

    if view == "rtl":
        design_files = [sources / name for name in DESIGN["files"]] + [CLOCK_GATE_MODEL]
    else:
        netlist = work / "gudja_pd_mux.v"
        inputs = " ".join(str(sources / name) for name in DESIGN["files"]) + f" {CLOCK_GATE_MODEL}"
        script = f"read_slang {inputs} --top gudja_pd; hierarchy -top gudja_pd; proc; opt_clean; write_verilog -noattr {netlist}"
        if run(["yosys", "-q", "-p", script], work / "yosys.log", timeout) is None:
            print(f"{view}: yosys failed, see {work / 'yosys.log'}")
            return None
        design_files = [package, netlist]

    # -gsupported-assertions drops the concurrent assertions, which Icarus cannot run
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-c", str(command_file), "-o", str(image),
               "-s", "reset_four_state_tb"] + [str(path) for path in design_files] + [str(BENCH)]
    if run(command, work / f"{view}.build.log", timeout) is None:
        print(f"{view}: iverilog failed, see {work / f'{view}.build.log'}")
        return None
    return image


def judge(view, scenario, output, log_path):
    failures = []
    seen = {}
    verdict_line = None
    for line in output.splitlines():
        if not any(pattern.match(line) for pattern in KNOWN_LINES):
            failures.append(f"unparsed line: {line}")
            continue
        fields = line.split(maxsplit=2)
        if fields[0] == "output":
            seen[fields[1]] = fields[2].split()[0]
            print(f"{view:4} {scenario:7} {fields[1]:14} {fields[2]}")
        elif fields[0] == "data":
            print(f"{view:4} {scenario:7} {fields[1]:14} {fields[2]}")
        elif fields[0] in ("handshake", "core"):
            print(f"{view:4} {scenario:7} {line}")
        elif line.startswith("RESET CHECK"):
            verdict_line = line
    for name in CHECKED:
        if name not in seen:
            failures.append(f"{name} not reported")
        elif seen[name] != "pass":
            failures.append(f"{name} failed")
    for name in seen:
        if name not in CHECKED:
            failures.append(f"{name} reported but not in the checked list")
    if verdict_line != "RESET CHECK PASS":
        failures.append(f"bench verdict: {verdict_line or 'missing'}")
    for failure in failures:
        print(f"{view:4} {scenario:7} FAIL {failure} ({log_path})")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of gudja_pd in Icarus Verilog")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "reset_sim" / "design")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    passed = True

    missing = [tool for tool in ("iverilog", "vvp", "yosys", "patch") if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {' '.join(missing)}")
        print("RESET FOUR-STATE CHECK FAIL")
        return 1

    sources = prepare_sources(work, arguments.patch)
    if sources is None:
        print("RESET FOUR-STATE CHECK FAIL")
        return 1

    # every output of the top is either judged or listed as data
    outputs = top_outputs(sources / "rtl" / "gudja_pd.sv")
    if not outputs:
        print("no outputs found in the top")
        passed = False
    for name in outputs:
        if name not in CHECKED and name not in UNCHECKED:
            print(f"output {name} is neither checked nor listed as data")
            passed = False
    for name in list(CHECKED) + list(UNCHECKED):
        if name not in outputs:
            print(f"output {name} is not a port of the top")
            passed = False

    for view in VIEWS:
        image = build(view, sources, work, arguments.timeout)
        if image is None:
            passed = False
            continue
        for scenario, plusargs in SCENARIOS.items():
            log_path = work / f"{view}_{scenario}.log"
            output = run(["vvp", "-n", str(image)] + plusargs, log_path, arguments.timeout)
            if output is None:
                print(f"{view:4} {scenario:7} FAIL simulation did not finish ({log_path})")
                passed = False
                continue
            passed = judge(view, scenario, output, log_path) and passed

    print(f"RESET FOUR-STATE CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
