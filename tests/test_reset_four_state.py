import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_four_state.py"
CASES = ROOT / "tests" / "cases"
WORK = ROOT / "build" / "reset_sim"


def run_check(name, patch=None, env=None):
    command = [sys.executable, str(SCRIPT), "--work", str(WORK / name)]
    if patch is not None:
        command += ["--patch", str(CASES / patch)]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=600)
    return result.returncode, result.stdout


def failed_outputs(output):
    failed = set()
    for line in output.splitlines():
        fields = line.split()
        if len(fields) > 3 and fields[0] in ("rtl", "mux") and fields[3] == "FAIL":
            failed.add(fields[2])
    return failed


def test_design_passes():
    code, output = run_check("test_design")
    assert code == 0, output
    assert output.splitlines()[-1] == "RESET FOUR-STATE CHECK PASS"
    assert output.count(" fe_ready ") == 4


def test_fifo_count_without_reset_fails_on_eng_valid():
    code, output = run_check("test_fifo_count", "reset_sim_fifo_count_no_reset.patch")
    assert code == 1
    assert output.splitlines()[-1] == "RESET FOUR-STATE CHECK FAIL"
    assert failed_outputs(output) == {"eng_valid"}
    assert output.count("eng_valid      FAIL") == 4


def test_queue_count_without_reset_fails_on_fe_ready():
    code, output = run_check("test_queue_count", "reset_sim_queue_count_no_reset.patch")
    assert code == 1
    assert failed_outputs(output) == {"fe_ready"}
    assert output.count("fe_ready       FAIL") == 4


def test_missing_simulator_fails(tmp_path):
    code, output = run_check("test_no_tools", env={"PATH": str(tmp_path)})
    assert code == 1
    assert "missing tools: iverilog vvp yosys patch" in output
    assert output.splitlines()[-1] == "RESET FOUR-STATE CHECK FAIL"
