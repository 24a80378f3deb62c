import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_vt_share.py"
GOOD_DEF = (ROOT / "tests" / "cases" / "floorplan_tile_good.def").read_text()


def run_check(tmp_path, def_text):
    def_path = tmp_path / "cells.def"
    def_path.write_text(def_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_lvt_only_passes(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF)
    assert code == 0, output
    assert "SLVT 0 (0.0%)" in output


def test_three_of_ten_slvt_fails(tmp_path):
    text = GOOD_DEF
    for index in range(3):
        text = text.replace(f"flop_{index} SDFHx1_ASAP7_75t_L", f"flop_{index} SDFHx1_ASAP7_75t_SL")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert "30.0%" in output


def test_two_of_ten_slvt_passes(tmp_path):
    text = GOOD_DEF
    for index in range(2):
        text = text.replace(f"flop_{index} SDFHx1_ASAP7_75t_L", f"flop_{index} SDFHx1_ASAP7_75t_SL")
    code, output = run_check(tmp_path, text)
    assert code == 0, output


def test_unknown_cell_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("flop_0 SDFHx1_ASAP7_75t_L", "flop_0 MYSTERY"))
    assert code == 1
    assert "no known flavour" in output
