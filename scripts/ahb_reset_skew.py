#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SOURCES = [
    "rtl/gudja_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_crossing.sv",
    "rtl/config_registers.sv",
]

# The skew bench forces the synchronizer's input apart from the slave's hresetn port. Icarus
# joins a port to the net above it, so the force would reach both, and only Verilator is used.
TOOLS = ["verilator", "make"]

SETUP_DATA = 0x33333333
FIRST_DATA = 0x11111111
LATER_DATA = 0x22222222

WRITE = re.compile(r"core write (\d+) word (\d+) data 0x([0-9a-f]{8}) at [\d.]+ ns$")
SIMULATOR_LINES = (
    re.compile(r"- \S+:\d+: Verilog \$finish$"),
    re.compile(r"- S i m u l a t i o n   R e p o r t: Verilator .*$"),
    re.compile(r"- Verilator: .*$"),
)
SKEW_LINES = (
    WRITE,
    re.compile(r"core read \d+ word \d+ at [\d.]+ ns$"),
    re.compile(r"hresetn pulse at the synchronizer from [\d.]+ to [\d.]+ ns, at the data-phase registers "
               r"from [\d.]+ to [\d.]+ ns, edge k at [\d.]+ ns$"),
    re.compile(r"ahb_readyout [01xz] ahb_resp [01xz] at the hclk edge at [\d.]+ ns, [\d.]+ cycles after edge k$"),
    re.compile(r"after the pulse: \d+ core writes, ahb_readyout low or ERROR at \d+ of \d+ hclk edges$"),
    re.compile(r"read after the pulse: 0x[0-9a-f]{8}$"),
    re.compile(r"FAIL .+$"),
    re.compile(r"SKEW SIM (PASS|FAIL.*)$"),
) + SIMULATOR_LINES
WITHDRAW_LINES = (
    WRITE,
    re.compile(r"core read \d+ word \d+ at [\d.]+ ns$"),
    re.compile(r"edge a\+1 at [\d.]+ ns, core_clk \d+ ps later: request [01xz], access fields word \d+ write [01xz] data 0x[0-9a-fxz]{8}$"),
    re.compile(r"hresetn falls at [\d.]+ ns, -?\d+ ps from edge a\+1, rises at [\d.]+ ns; "
               r"core_clk samples of the request before the fall: \d+$"),
    re.compile(r"after the pulse: START_SEQUENCE 0x[0-9a-fxz]{8}, \d+ writes of the withdrawn access$"),
    re.compile(r"read after the pulse: 0x[0-9a-fxz]{8}$"),
    re.compile(r"FAIL .+$"),
    re.compile(r"WITHDRAW SIM (PASS|FAIL.*)$"),
) + SIMULATOR_LINES

BENCHES = {
    "skew": {
        "file": ROOT / "tests" / "ahb_reset_skew_tb.sv",
        "top": "ahb_reset_skew_tb",
        "work": "design",
        "check": "AHB RESET SKEW CHECK",
    },
    "withdraw": {
        "file": ROOT / "tests" / "ahb_reset_withdraw_tb.sv",
        "top": "ahb_reset_withdraw_tb",
        "work": "withdraw",
        "check": "AHB RESET WITHDRAW CHECK",
    },
}

# hresetn falls after the raising edge, before the synchronized request can rise
WITHDRAW_FALLS_PS = [50, 200, 500, 900]


def run(command, log_path, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log_path.write_text(f"timed out after {timeout} s: {' '.join(map(str, command))}\n")
        return None, None
    log_path.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def prepare_sources(work, patches):
    if not patches:
        return ROOT
    source = work / "source"
    if source.exists():
        shutil.rmtree(source)
    for name in SOURCES:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)

    # patches in the order given, each on the result of the one before
    log = ""
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(source), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        log += f"{patch}\n{result.stdout}{result.stderr}"
        (work / "patch.log").write_text(log)
        if result.returncode != 0:
            print(f"patch {patch} does not apply, see {work / 'patch.log'}")
            return None
    return source


def build(sources, work, jobs, timeout, bench):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    binary = bench["top"].removesuffix("_tb")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-j", str(jobs), "--top-module", bench["top"],
               "--Mdir", str(objects), "-o", binary]
    command += [str(sources / name) for name in SOURCES] + [str(bench["file"])]
    code, _ = run(command, work / "build.log", timeout)
    if code != 0:
        print(f"verilator build failed, see {work / 'build.log'}")
        return None
    return objects / binary


def read_lines(output, known_lines, verdict_prefix, failures):
    writes = []
    verdict = None
    for line in output.splitlines():
        if not any(pattern.match(line) for pattern in known_lines):
            failures.append(f"unparsed line: {line}")
            continue
        match = WRITE.match(line)
        if match:
            writes.append((int(match.group(2)), int(match.group(3), 16)))
            print(line)
        elif line.startswith(verdict_prefix):
            verdict = line
        elif not line.startswith("- "):
            print(line)
    return writes, verdict


def describe(writes):
    return ", ".join(f"word {word} 0x{data:08x}" for word, data in writes) or "none"


def judge_skew(output, code):
    failures = []
    writes, verdict = read_lines(output, SKEW_LINES, "SKEW SIM", failures)
    if code != 0:
        failures.append(f"simulation exit code {code}")
    if verdict != "SKEW SIM PASS":
        failures.append(f"bench verdict: {verdict or 'missing'}")
    # the write taken before the pulse, then the write made after it
    if writes != [(1, FIRST_DATA), (1, LATER_DATA)]:
        failures.append(f"core_clk side writes: {describe(writes)}; expected word 1 0x{FIRST_DATA:08x}, word 1 0x{LATER_DATA:08x}")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def judge_withdraw(output, code, fall):
    failures = []
    writes, verdict = read_lines(output, WITHDRAW_LINES, "WITHDRAW SIM", failures)
    if code != 0:
        failures.append(f"simulation exit code {code}")
    if verdict != "WITHDRAW SIM PASS":
        failures.append(f"bench verdict: {verdict or 'missing'}")
    # the setup write, then the write made after the pulse and nothing of the withdrawn one
    if writes != [(1, SETUP_DATA), (1, LATER_DATA)]:
        failures.append(f"core_clk side writes: {describe(writes)}; expected word 1 0x{SETUP_DATA:08x}, word 1 0x{LATER_DATA:08x}")
    for failure in failures:
        print(f"FAIL fall {fall} ps: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="hresetn pulses at the AHB slave: a pulse that reaches its synchronizer "
                                                 "and its data-phase registers at different times (skew), and a pulse "
                                                 "while a write waits for the core_clk side (withdraw)")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="skew")
    parser.add_argument("--work", type=pathlib.Path, help="work folder, build/ahb_reset_sim/design or withdraw by default")
    parser.add_argument("--patch", type=pathlib.Path, action="append", default=[],
                        help="patch applied to a copy of the RTL first, more than one in the order given")
    parser.add_argument("--fall-ps", type=int, nargs="+",
                        help="withdraw bench: hresetn fall from the edge that raises the request, in ps, negative before "
                             f"it; {' '.join(map(str, WITHDRAW_FALLS_PS))} by default")
    parser.add_argument("--jobs", type=int, default=2, help="threads for the Verilator build")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    arguments = parser.parse_args()

    bench = BENCHES[arguments.bench]
    check = bench["check"]
    if arguments.fall_ps is not None and arguments.bench != "withdraw":
        parser.error("--fall-ps is for the withdraw bench")
    falls = arguments.fall_ps or WITHDRAW_FALLS_PS
    # between the data phase's first drive, 50 ps after edge a, and edge a+2
    if any(not -1950 < fall < 2000 for fall in falls):
        parser.error("--fall-ps must lie between -1950 and 2000")

    work = (arguments.work or ROOT / "build" / "ahb_reset_sim" / bench["work"]).resolve()
    work.mkdir(parents=True, exist_ok=True)

    tools = TOOLS + (["patch"] if arguments.patch else [])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {' '.join(missing)}")
        print(f"{check} FAIL")
        return 1

    sources = prepare_sources(work, arguments.patch)
    if sources is None:
        print(f"{check} FAIL")
        return 1

    binary = build(sources, work, arguments.jobs, arguments.timeout, bench)
    if binary is None:
        print(f"{check} FAIL")
        return 1

    if arguments.bench == "skew":
        log_path = work / "sim.log"
        code, output = run([str(binary)], log_path, arguments.timeout, cwd=work)
        if output is None:
            print(f"simulation did not finish, see {log_path}")
            print(f"{check} FAIL")
            return 1
        passed = judge_skew(output, code)
    else:
        # one build, one run for each fall
        passed = True
        for fall in falls:
            log_path = work / f"sim_fall_{fall}.log"
            code, output = run([str(binary), f"+fall_ps={fall}"], log_path, arguments.timeout, cwd=work)
            if output is None:
                print(f"FAIL fall {fall} ps: simulation did not finish, see {log_path}")
                passed = False
                continue
            passed = judge_withdraw(output, code, fall) and passed
    print(f"{check} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
