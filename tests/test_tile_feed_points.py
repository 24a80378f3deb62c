import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "tile_feed_points"
SCRIPT = ROOT / "scripts" / "tile_feed_points.py"


def run(tmp_path, landings, instances=("tile_0", "tile_1")):
    config = tmp_path / "config.toml"
    shutil.copy(CASES / "config.toml", config)
    result = subprocess.run([sys.executable, str(SCRIPT), "--landings", str(CASES / landings),
                             "--config", str(config), "--instances", *instances],
                            capture_output=True, text=True)
    return result, config.read_text()


def test_same_landings_write_the_power_table(tmp_path):
    result, text = run(tmp_path, "same.csv")
    assert result.returncode == 0, result.stderr
    assert text.startswith('include = "signoff/x.limits.toml"')
    assert '[[allow]]\nwhat = "unread_input"' in text
    assert 'sources.VDD = [\n  ["M6", 5.000, 6.000],\n]' in text
    assert 'sources.VSS = [\n  ["M6", 5.000, 16.000],\n]' in text


def test_written_twice_gives_the_same_file(tmp_path):
    run(tmp_path, "same.csv")
    config = tmp_path / "config.toml"
    once = config.read_text()
    subprocess.run([sys.executable, str(SCRIPT), "--landings", str(CASES / "same.csv"), "--config", str(config),
                    "--instances", "tile_0", "tile_1"], check=True, capture_output=True)
    assert config.read_text() == once


def test_placements_that_differ_fail(tmp_path):
    result, text = run(tmp_path, "differ.csv")
    assert result.returncode == 1
    assert "differ" in result.stderr
    assert "[power]" not in text


def test_missing_rail_fails(tmp_path):
    result, _ = run(tmp_path, "one_rail.csv")
    assert result.returncode == 1
    assert "no landing on VSS" in result.stderr


def test_missing_placement_fails(tmp_path):
    result, _ = run(tmp_path, "same.csv", instances=("tile_0", "tile_1", "tile_2"))
    assert result.returncode == 1
    assert "expected" in result.stderr


def test_check_passes_on_its_own_output_and_fails_on_other_points(tmp_path):
    run(tmp_path, "same.csv")
    config = tmp_path / "config.toml"
    command = [sys.executable, str(SCRIPT), "--config", str(config), "--instances", "tile_0", "tile_1", "--check"]
    same = subprocess.run(command + ["--landings", str(CASES / "same.csv")], capture_output=True, text=True)
    assert same.returncode == 0, same.stderr
    moved = CASES / "moved.csv"
    other = subprocess.run(command + ["--landings", str(moved)], capture_output=True, text=True)
    assert other.returncode == 1
    assert "other feed points" in other.stderr
