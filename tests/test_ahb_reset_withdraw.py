import importlib.util
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ahb_reset_skew.py"
CASES = ROOT / "tests" / "cases"
WORK = ROOT / "build" / "ahb_reset_sim"

LOGIC_DELAY = "ahb_request_logic_delay.patch"
SYNCHRONOUS_CLEAR = "ahb_request_synchronous_clear.patch"

# falls after the raising edge, with the core_clk samples of the request before each
FALLS_AFTER_RAISE = {50: 0, 200: 0, 500: 1, 900: 1}

EXPECTED_WRITES = "expected word 1 0x33333333, word 1 0x22222222"


def run_check(name, patches=(), falls=None, env=None):
    command = [sys.executable, str(SCRIPT), "--bench", "withdraw", "--work", str(WORK / name)]
    for patch in patches:
        command += ["--patch", str(CASES / patch)]
    if falls is not None:
        command += ["--fall-ps"] + [str(fall) for fall in falls]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=300)
    return result.returncode, result.stdout


def samples_by_fall(output):
    samples = {}
    for line in output.splitlines():
        match = re.match(r"hresetn falls at [\d.]+ ns, (-?\d+) ps from edge a\+1, .*before the fall: (\d+)$", line)
        if match:
            samples[int(match.group(1))] = int(match.group(2))
    return samples


def test_design_withdraws_a_raised_request():
    code, output = run_check("withdraw_design")
    assert code == 0, output
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK PASS"
    assert samples_by_fall(output) == FALLS_AFTER_RAISE
    assert output.count("request 1, access fields word 1 write 1 data 0x11111111") == 4
    assert output.count("after the pulse: START_SEQUENCE 0x33333333, 0 writes of the withdrawn access") == 4
    assert output.count("read after the pulse: 0x22222222") == 4
    assert "data 0x11111111 at" not in output
    assert "0xdeadbeef" not in output
    assert "FAIL" not in output


def test_design_withdraws_a_raise_inside_the_setup_window():
    code, output = run_check("withdraw_design_logic_delay", [LOGIC_DELAY], [-50])
    assert code == 0, output
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK PASS"
    assert samples_by_fall(output) == {-50: 0}
    assert "request 0, access fields word 1 write 1 data 0x11111111" in output
    assert "after the pulse: START_SEQUENCE 0x33333333, 0 writes of the withdrawn access" in output
    assert "data 0x11111111 at" not in output
    assert "0xdeadbeef" not in output
    assert "FAIL" not in output


def test_synchronous_clear_makes_the_raised_write():
    code, output = run_check("withdraw_synchronous_clear", [SYNCHRONOUS_CLEAR])
    assert code == 1
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK FAIL"
    assert output.count("core write 2 word 1 data 0x11111111") == 4
    assert output.count("FAIL START_SEQUENCE 0x11111111 after the pulse, expected 0x33333333") == 4
    for fall in FALLS_AFTER_RAISE:
        assert (f"FAIL fall {fall} ps: core_clk side writes: word 1 0x33333333, word 1 0x11111111, word 1 0x22222222; "
                f"{EXPECTED_WRITES}") in output


def test_synchronous_clear_makes_the_write_raised_inside_the_setup_window():
    code, output = run_check("withdraw_synchronous_clear_logic_delay", [SYNCHRONOUS_CLEAR, LOGIC_DELAY], [-50])
    assert code == 1
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK FAIL"
    assert "request 1, access fields word 1 write 1 data 0x11111111" in output
    assert "core write 2 word 1 data 0x11111111" in output
    assert "FAIL 1 writes of the withdrawn access reached the core_clk side" in output
    assert ("FAIL fall -50 ps: core_clk side writes: word 1 0x33333333, word 1 0x11111111, word 1 0x22222222; "
            f"{EXPECTED_WRITES}") in output


def test_fall_before_the_edge_without_logic_delay_is_refused():
    code, output = run_check("withdraw_design_no_delay", falls=[-50])
    assert code == 1
    assert "FAIL access fields not loaded at edge a+1, so the fall missed its setup window" in output
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK FAIL"


def test_fall_after_the_synchronized_rise_is_refused():
    code, output = run_check("withdraw_design_late_fall", falls=[1500])
    assert code == 1
    assert "FAIL synchronized request already high at the fall" in output
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK FAIL"


def test_unknown_line_fails(capsys):
    specification = importlib.util.spec_from_file_location("ahb_reset_skew", SCRIPT)
    script = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(script)
    output = "\n".join([
        "core write 1 word 1 data 0x33333333 at 63.653 ns",
        "core write 2 word 1 data 0x22222222 at 159.839 ns",
        "%Warning: request_held failed",
        "WITHDRAW SIM PASS",
    ])
    assert not script.judge_withdraw(output, 0, 200)
    assert "FAIL fall 200 ps: unparsed line: %Warning: request_held failed" in capsys.readouterr().out


def test_missing_simulator_fails(tmp_path):
    code, output = run_check("withdraw_no_tools", [LOGIC_DELAY], [-50], env={"PATH": str(tmp_path)})
    assert code == 1
    assert "missing tools: verilator make patch" in output
    assert output.splitlines()[-1] == "AHB RESET WITHDRAW CHECK FAIL"
