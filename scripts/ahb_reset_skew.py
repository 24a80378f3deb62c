#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "ahb_reset_skew_tb.sv"
SOURCES = [
    "rtl/gudja_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_crossing.sv",
    "rtl/config_registers.sv",
]

# The bench forces the synchronizer's input apart from the slave's hresetn port. Icarus joins
# a port to the net above it, so the force would reach both, and only Verilator is used.
TOOLS = ["verilator", "make"]

FIRST_DATA = 0x11111111
LATER_DATA = 0x22222222

WRITE = re.compile(r"core write (\d+) word (\d+) data 0x([0-9a-f]{8}) at [\d.]+ ns$")
KNOWN_LINES = (
    WRITE,
    re.compile(r"core read \d+ word \d+ at [\d.]+ ns$"),
    re.compile(r"hresetn pulse at the synchronizer from [\d.]+ to [\d.]+ ns, at the data-phase registers "
               r"from [\d.]+ to [\d.]+ ns, edge k at [\d.]+ ns$"),
    re.compile(r"ahb_readyout [01xz] ahb_resp [01xz] at the hclk edge at [\d.]+ ns, [\d.]+ cycles after edge k$"),
    re.compile(r"after the pulse: \d+ core writes, ahb_readyout low or ERROR at \d+ of \d+ hclk edges$"),
    re.compile(r"read after the pulse: 0x[0-9a-f]{8}$"),
    re.compile(r"FAIL .+$"),
    re.compile(r"SKEW SIM (PASS|FAIL.*)$"),
    re.compile(r"- \S+:\d+: Verilog \$finish$"),
    re.compile(r"- S i m u l a t i o n   R e p o r t: Verilator .*$"),
    re.compile(r"- Verilator: .*$"),
)


def run(command, log_path, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log_path.write_text(f"timed out after {timeout} s: {' '.join(map(str, command))}\n")
        return None, None
    log_path.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def prepare_sources(work, patch):
    if patch is None:
        return ROOT
    source = work / "source"
    if source.exists():
        shutil.rmtree(source)
    for name in SOURCES:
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


def build(sources, work, jobs, timeout):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-j", str(jobs), "--top-module", "ahb_reset_skew_tb",
               "--Mdir", str(objects), "-o", "ahb_reset_skew"]
    command += [str(sources / name) for name in SOURCES] + [str(BENCH)]
    code, _ = run(command, work / "build.log", timeout)
    if code != 0:
        print(f"verilator build failed, see {work / 'build.log'}")
        return None
    return objects / "ahb_reset_skew"


def judge(output, code):
    failures = []
    writes = []
    verdict = None
    for line in output.splitlines():
        if not any(pattern.match(line) for pattern in KNOWN_LINES):
            failures.append(f"unparsed line: {line}")
            continue
        match = WRITE.match(line)
        if match:
            writes.append((int(match.group(2)), int(match.group(3), 16)))
            print(line)
        elif line.startswith("SKEW SIM"):
            verdict = line
        elif not line.startswith("- "):
            print(line)
    if code != 0:
        failures.append(f"simulation exit code {code}")
    if verdict != "SKEW SIM PASS":
        failures.append(f"bench verdict: {verdict or 'missing'}")
    # the write taken before the pulse, then the write made after it
    if writes != [(1, FIRST_DATA), (1, LATER_DATA)]:
        described = ", ".join(f"word {word} 0x{data:08x}" for word, data in writes) or "none"
        failures.append(f"core_clk side writes: {described}; expected word 1 0x{FIRST_DATA:08x}, word 1 0x{LATER_DATA:08x}")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="hresetn pulse that reaches the AHB slave's synchronizer and its "
                                                 "data-phase registers at different times")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "ahb_reset_sim" / "design")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--jobs", type=int, default=2, help="threads for the Verilator build")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    tools = TOOLS + (["patch"] if arguments.patch is not None else [])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {' '.join(missing)}")
        print("AHB RESET SKEW CHECK FAIL")
        return 1

    sources = prepare_sources(work, arguments.patch)
    if sources is None:
        print("AHB RESET SKEW CHECK FAIL")
        return 1

    binary = build(sources, work, arguments.jobs, arguments.timeout)
    if binary is None:
        print("AHB RESET SKEW CHECK FAIL")
        return 1

    log_path = work / "sim.log"
    code, output = run([str(binary)], log_path, arguments.timeout, cwd=work)
    if output is None:
        print(f"simulation did not finish, see {log_path}")
        print("AHB RESET SKEW CHECK FAIL")
        return 1
    passed = judge(output, code)
    print(f"AHB RESET SKEW CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
