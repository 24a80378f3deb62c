import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
TILES = [f"tile_{index}" for index in range(8)]

PASSING_LOG = """gudja_pd_tb: test random_traffic seed 1 core_clk 0.943 ns
pattern 1, fe 82%, peer send 61% drain 64%, control {control}
WINDOW start_ps 54223 cycle 57
gudja_pd_tb: 5821 cycles, 4000 records issued, 2016 local accepted, 1984 peer flits, 71 AHB transfers (longest wait 11)
BENCH PASS
WINDOW end_ps 5489367 cycle 5821 finished 1 errors 0
"""


def write_level(work, level, scopes, annotated):
    groups = ["scope,group,internal_w,switching_w,leakage_w,total_w,annotated_pct"]
    for scope in scopes:
        # two cells a scope, a flop of 2 mW and a clock buffer of 1 mW, and a filler
        parts = {"total": (2.0e-3, 0.9e-3, 0.1e-3, 3.0e-3), "sequential": (1.4e-3, 0.55e-3, 0.05e-3, 2.0e-3),
                 "combinational": (0.0, 0.0, 0.0, 0.0), "clock": (0.6e-3, 0.35e-3, 0.05e-3, 1.0e-3),
                 "macro": (0.0, 0.0, 0.0, 0.0), "pad": (0.0, 0.0, 0.0, 0.0)}
        for group, values in parts.items():
            groups.append(",".join([scope, group] + [f"{value:.6e}" for value in values] + [f"{annotated[scope]:.2f}"]))
        cells = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
                 "state_reg\tDFFHQNx1_ASAP7_75t_L\t1.4e-3\t5.5e-4\t5.0e-5\t2.0e-3",
                 "clock_buffer\tBUFx4_ASAP7_75t_L\t6.0e-4\t3.5e-4\t5.0e-5\t1.0e-3",
                 "FILLER_1\tFILLER_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0"]
        if scope == level:
            cells += [f"{tile}\tbinning_tile\t0.0\t0.0\t0.0\t0.0" for tile in TILES]
        (work / f"instances.{scope}.tsv").write_text("\n".join(cells) + "\n")
    (work / f"power.{level}.csv").write_text("\n".join(groups) + "\n")
    (work / f"notes.{level}.txt").write_text("supply_pins_connected 0\nparasitics 6_final.spef\n")


def make_work(tmp_path, control="0", tile_annotated=100.0):
    work = tmp_path / "typical_power"
    (work / "simulation").mkdir(parents=True)
    (work / "activity").mkdir()
    (work / "simulation" / "simulation.random_traffic.log").write_text(PASSING_LOG.format(control=control))
    (work / "activity" / "window.txt").write_text("54223 5489367 5764 57 5821\n")
    (work / "netlist").mkdir()
    for level in ("binning_tile", "gudja_pd"):
        (work / "netlist" / f"{level}.source").write_text(f"{tmp_path / level}.odb\n")
    annotated = {tile: 100.0 for tile in TILES}
    annotated["tile_3"] = tile_annotated
    write_level(work, "binning_tile", TILES, annotated)
    write_level(work, "gudja_pd", ["gudja_pd"], {"gudja_pd": 99.9})
    return work


def report(work, tile_odb=None):
    databases = ["--tile-odb", str(tile_odb or work.parent / "binning_tile.odb"),
                 "--top-odb", str(work.parent / "gudja_pd.odb")]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "typical_power.py"), "--work", str(work),
                           "--test", "random_traffic", "--seed", "1", "--tiles"] + TILES + databases,
                          capture_output=True, text=True)


def test_report_adds_up_the_strip(tmp_path):
    result = report(make_work(tmp_path))
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "typical_power" / "typical_power.txt").read_text()
    assert "5764 cycles" in text
    strip = [line for line in text.splitlines() if line.startswith("strip")][0].split()
    assert strip[4] == "27.000" and strip[5] == "9.000"


def test_report_fails_below_the_annotation_limit(tmp_path):
    result = report(make_work(tmp_path, tile_annotated=90.0))
    assert result.returncode == 2
    assert "tile_3: only 90.00% of the pins" in result.stderr


def test_report_fails_with_the_clock_gate_override_set(tmp_path):
    result = report(make_work(tmp_path, control="2"))
    assert result.returncode == 2
    assert "clock-gate override was set" in result.stderr


def test_activity_fails_on_an_unknown_test(tmp_path):
    # the compiled simulation is replaced by the bench's own output for a test it does not know
    work = tmp_path / "simulation"
    (work / "obj").mkdir(parents=True)
    simulation = work / "obj" / "Vtypical_power_window"
    simulation.write_text(f"#!/bin/sh\ncat {CASES / 'typical_power_unknown_test.log'}\n")
    simulation.chmod(0o755)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_report.py"), "activity", "--window", "run",
                             "--compiled", "--test", "no_such_test", "--seed", "1", "--top-netlist", "top.v",
                             "--tile-netlist", "tile.v", "--liberty", "cells.lib", "--work", str(work),
                             "--out", str(tmp_path / "activity")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "the test no_such_test did not run to its end after power-up" in result.stderr
    assert not (tmp_path / "activity" / "window.txt").exists()


def test_report_fails_when_the_cells_miss_the_total(tmp_path):
    work = make_work(tmp_path)
    table = work / "instances.tile_5.tsv"
    table.write_text(table.read_text().replace("1.0e-3\n", "0.5e-3\n"))
    result = report(work)
    assert result.returncode == 2
    assert "tile_5: groups" in result.stderr


def test_report_fails_on_a_netlist_of_another_database(tmp_path):
    result = report(make_work(tmp_path), tile_odb=tmp_path / "other.odb")
    assert result.returncode == 2
    assert "the binning_tile netlist was made from" in result.stderr
