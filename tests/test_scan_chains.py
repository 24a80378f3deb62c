import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "scan_chains.py"
CUT = CASES / "break_scan_path.py"
TILE = CASES / "scan_tile_small.v"

# the small top through OpenROAD, so that the flush reads the map and netlist as the flow writes them
DATABASE_SCRIPT = """
set lefs [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lefs asap7_tech_1x_201209.lef]
read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
read_lef $::env(TILE_LEF)
read_verilog $::env(TOP)
link_design gudja_pd
write_db $::env(ODB)
write_verilog $::env(NETLIST)
"""


@pytest.fixture(scope="module")
def top(tmp_path_factory):
    work = tmp_path_factory.mktemp("scan_top")
    script = work / "database.tcl"
    script.write_text(DATABASE_SCRIPT)
    environment = dict(os.environ, TILE_LEF=str(CASES / "scan_tile_small.lef"), TOP=str(CASES / "scan_top_small.v"),
                       ODB=str(work / "top.odb"), NETLIST=str(work / "top.v"), MAP=str(work / "map.csv"))
    for tcl in (script, ROOT / "flow" / "gudja_pd" / "scan_map.tcl"):
        subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(tcl)], env=environment,
                       check=True, capture_output=True)
    return work


def flush(netlist, work, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "flush", str(netlist), "--work", str(work), *options],
                            capture_output=True, text=True)
    verdicts = dict(re.findall(r"^scan_in\[(\d+)\] to scan_out\[\d+\]\s+.*?\s(PASS|FAIL)\s", result.stdout, re.M))
    return result.returncode, result.stdout, {int(chain): verdict for chain, verdict in verdicts.items()}


def cut(netlist, out, *pins):
    options = [argument for pin in pins for argument in ("--cut", pin)]
    subprocess.run([sys.executable, str(CUT), str(netlist), str(out), *options], check=True, capture_output=True)
    return out


def test_top_passes(top, tmp_path):
    code, output, verdicts = flush(top / "top.v", tmp_path, "--tile", str(TILE), "--map", str(top / "map.csv"))
    assert code == 0, output
    assert verdicts == {chain: "PASS" for chain in range(18)}
    assert "1 instances named like nets renamed" in output
    assert re.search(r"scan_in\[0\] to scan_out\[0\]\s+5\s+1\s.*2 flops, lockup latch, 3 flops", output)
    assert re.search(r"scan_in\[1\] to scan_out\[1\]\s+7\s+0\s", output)
    assert re.search(r"scan_in\[17\] to scan_out\[17\]\s+4\s+0\s.*tile_7 chain 1", output)


def test_top_fails_on_cut_lockup_latch_and_tile_input(top, tmp_path):
    netlist = cut(top / "top.v", tmp_path / "cut.v", "scan_lockup_0:D", "tile_3:scan_in[1]")
    code, output, verdicts = flush(netlist, tmp_path, "--tile", str(TILE), "--map", str(top / "map.csv"))
    assert code == 1
    assert {chain for chain, verdict in verdicts.items() if verdict == "FAIL"} == {0, 9}
    assert len(verdicts) == 18
    assert "scan flush gudja_pd: FAIL (2 of 18 chains" in output


def test_top_fails_on_wrong_polarity_in_map(top, tmp_path):
    lines = (top / "map.csv").read_text().splitlines()
    lines = [re.sub(r",1,scan_out\[0\]$", ",0,scan_out[0]", line) for line in lines]
    (tmp_path / "map.csv").write_text("\n".join(lines) + "\n")
    code, output, verdicts = flush(top / "top.v", tmp_path, "--tile", str(TILE), "--map", str(tmp_path / "map.csv"))
    assert code == 1
    assert verdicts[0] == "FAIL"
    assert "5 cycles later, inverted (100.0% of bits)" in output


def test_top_fails_without_map(top, tmp_path):
    code, output, _ = flush(top / "top.v", tmp_path, "--tile", str(TILE), "--map", str(tmp_path / "missing.csv"))
    assert code == 1
    assert "scan flush: FAIL" in output


def test_tile_passes(tmp_path):
    code, output, verdicts = flush(TILE, tmp_path)
    assert code == 0, output
    assert verdicts == {0: "PASS", 1: "PASS"}
    assert re.search(r"scan_in\[0\] to scan_out\[0\]\s+3\s+1\s", output)


def test_tile_fails_on_cut_scan_input(tmp_path):
    code, output, _ = flush(cut(TILE, tmp_path / "cut.v", "chain_1_flop_c:SI"), tmp_path)
    assert code == 1
    assert "after chain_1_flop_b, the scan path reaches nothing" in output
