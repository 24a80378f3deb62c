import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ahb_reset_skew.py"
CASES = ROOT / "tests" / "cases"
WORK = ROOT / "build" / "ahb_reset_sim"


def run_check(name, patch=None, env=None):
    command = [sys.executable, str(SCRIPT), "--work", str(WORK / name)]
    if patch is not None:
        command += ["--patch", str(CASES / patch)]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=600)
    return result.returncode, result.stdout


def test_design_passes():
    code, output = run_check("test_design")
    assert code == 0, output
    assert output.splitlines()[-1] == "AHB RESET SKEW CHECK PASS"
    assert "core write 1 word 1 data 0x11111111" in output
    assert "core write 2 word 1 data 0x22222222" in output
    assert "0xdeadbeef" not in output
    assert "FAIL" not in output


def test_synchronous_clear_makes_the_write_twice():
    code, output = run_check("test_synchronous_clear", "ahb_reset_skew_synchronous_clear.patch")
    assert code == 1
    assert output.splitlines()[-1] == "AHB RESET SKEW CHECK FAIL"
    assert "core write 2 word 1 data 0xdeadbeef" in output
    assert "FAIL 2 writes reached the core_clk side, expected the one already taken" in output
    assert "FAIL slave not idle with ahb_readyout high and OKAY after the pulse" in output


def test_missing_simulator_fails(tmp_path):
    code, output = run_check("test_no_tools", env={"PATH": str(tmp_path)})
    assert code == 1
    assert "missing tools: verilator make" in output
    assert output.splitlines()[-1] == "AHB RESET SKEW CHECK FAIL"
