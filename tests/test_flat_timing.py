import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
TOP = CASES / "flat_timing_top.v"
TILE = CASES / "flat_timing_tile.v"
LATE_TILE_SDC = CASES / "flat_timing_late_tile.sdc"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

# the hand-written pair uses LVT cells only
LVT_LIBERTY = {
    corner: " ".join(str(path) for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_LVT_{corner.upper()}_nldm_2*.lib*")))
    for corner in ("ss", "ff")
}

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);")
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")


def ports(text):
    found = {}
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            found[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                found[f"{name}[{bit}]"] = direction
    return found


def spef(text, tile_outputs):
    """A lumped SPEF of the netlist: every net, every pin, 1 fF and 10 ohm a branch."""
    nets = {name: [(name, "I" if direction == "input" else "O")] for name, direction in ports(text).items()}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, instance, body = match.groups()
        if instance.startswith("\\"):
            # an escaped Verilog name keeps its dots and dollars, which SPEF escapes one by one
            instance = re.sub(r"([^\w])", r"\\\1", instance[1:])
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            driver = pin in ("Y", "QN", "GCLK") or (cell == "binning_tile" and pin in tile_outputs)
            nets.setdefault(net, []).append((f"{instance}:{pin}", "O" if driver else "I"))
    lines = [
        '*SPEF "IEEE 1481-1998"', '*DESIGN "flat_timing_case"', '*DATE "0"', '*VENDOR "gudja_pd"',
        '*PROGRAM "test_flat_timing"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    lines += [f"{name} {'I' if direction == 'input' else 'O'}" for name, direction in ports(text).items()]
    for net, nodes in nets.items():
        lines += ["", f"*D_NET {net} {len(nodes)}", "*CONN"]
        lines += [f"{'*P' if ':' not in node else '*I'} {node} {direction}" for node, direction in nodes]
        lines += ["*CAP"] + [f"{index + 1} {node} 1" for index, (node, _) in enumerate(nodes)]
        driver = next((node for node, direction in nodes if direction == ("I" if ":" not in node else "O")), nodes[0][0])
        lines += ["*RES"] + [f"{index + 1} {driver} {node} 10" for index, (node, _) in enumerate(n for n in nodes if n[0] != driver)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def run_flat_timing(tmp_path, corners="ss", modes="func", drop_tile_net=None, **overrides):
    tile_text = TILE.read_text()
    tile_outputs = {name for name, direction in ports(tile_text).items() if direction == "output"}
    tile_spef = spef(tile_text, set())
    if drop_tile_net:
        tile_spef = re.sub(rf"\n\*D_NET {drop_tile_net} .*?\*END\n", "\n", tile_spef, flags=re.DOTALL)
    (tmp_path / "top.spef").write_text(spef(TOP.read_text(), tile_outputs))
    (tmp_path / "tile.spef").write_text(tile_spef)
    variables = {
        "FLAT_OUT": tmp_path / "out",
        "FLAT_TOP_NETLIST": TOP,
        "FLAT_TILE_NETLIST": TILE,
        "FLAT_TOP_SPEF": tmp_path / "top.spef",
        "FLAT_TILE_SPEF": tmp_path / "tile.spef",
        "FLAT_CORNERS": corners,
        "FLAT_MODES": modes,
        "FLAT_LIBERTY_ss": LVT_LIBERTY["ss"],
        "FLAT_LIBERTY_ff": LVT_LIBERTY["ff"],
    }
    variables.update(overrides)
    command = ["make", "--no-print-directory", "-C", str(ROOT), "flat-timing"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    summary = tmp_path / "out" / "summary.txt"
    return result.returncode, summary.read_text() if summary.exists() else result.stdout + result.stderr


def test_matching_pair_passes_at_both_corners_and_modes(tmp_path):
    code, summary = run_flat_timing(tmp_path, corners="ss ff", modes="func shift")
    assert code == 0, summary
    assert len(re.findall(r" PASS$", summary, re.MULTILINE)) == 4, summary


def test_late_tile_fails_the_hierarchy_skew(tmp_path):
    code, summary = run_flat_timing(tmp_path, FLAT_EXTRA_SDC=LATE_TILE_SDC)
    assert code != 0
    assert re.search(r"ss_func: core_clk spreads over 1\d\d\.\d ps across the hierarchy, limit 100", summary), summary
    assert "the mean arrival of tile_3" in summary, summary


@pytest.mark.parametrize("overrides, reason", [
    ({"drop_tile_net": "input_valid"}, "parasitics do not cover every net (8 drivers without, 0 in part)"),
    ({"FLAT_TILE_NETLIST": TOP}, "the top does not link with the tile netlist"),
    ({"FLAT_TOP_SPEF": "/nonexistent/6_final.spef"}, "missing input /nonexistent/6_final.spef"),
    ({"FLAT_TOP_SPEF": "none", "FLAT_TILE_SPEF": "none"}, "run without parasitics"),
])
def test_unusable_inputs_fail(tmp_path, overrides, reason):
    code, summary = run_flat_timing(tmp_path, **overrides)
    assert code != 0
    assert reason in summary, summary
