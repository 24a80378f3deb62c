import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
GOOD_DEF = (CASES / "floorplan_tile_good.def").read_text()
GOOD_CONFIG = (CASES / "floorplan_tile_config.mk").read_text()


def run_check(tmp_path, def_text=GOOD_DEF, config_text=GOOD_CONFIG):
    def_path = tmp_path / "tile.def"
    config_path = tmp_path / "config.mk"
    def_path.write_text(def_text)
    config_path.write_text(config_text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "binning_tile", str(def_path), str(config_path),
         str(CASES / "floorplan_cells.lef")],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_tile_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "floorplan binning_tile: PASS" in output


def test_engine_pin_on_west_edge_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("PLACED ( 67000 40000 )", "PLACED ( 0 30000 )"))
    assert code == 1
    assert "pin eng_data[5] on side W, wanted E" in output


def test_pin_on_wrong_layer_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("LAYER M6 ( -12 0 )", "LAYER M3 ( -12 0 )"))
    assert code == 1
    assert "on layer M3" in output


def test_square_outline_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("( 67000 107000 )", "( 85000 85000 )"))
    assert code == 1
    assert "aspect" in output


def test_crowded_rows_fail(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("DO 463 BY 1", "DO 300 BY 1"))
    assert code == 1
    assert "utilization" in output


def test_flop_without_scan_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("flop_3 SDFHx1_ASAP7_75t_L", "flop_3 DFFHQNx1_ASAP7_75t_L"))
    assert code == 1
    assert "without scan" in output


def test_routing_layer_setting_fails(tmp_path):
    code, output = run_check(tmp_path, config_text=GOOD_CONFIG.replace("M6", "M7"))
    assert code == 1
    assert "MAX_ROUTING_LAYER is M7" in output


def test_unplaced_cell_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 12636 1080 ) N", "flop_9 SDFHx1_ASAP7_75t_L"))
    assert code == 1
    assert "unplaced" in output


def test_missing_section_fails(tmp_path):
    code, output = run_check(tmp_path, GOOD_DEF.replace("END PINS", "").replace("PINS 4 ;", ""))
    assert code != 0
