import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASES = ROOT / "tests" / "cases" / "power_breakdown"

spec = importlib.util.spec_from_file_location("power_breakdown", SCRIPT)
power_breakdown = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_breakdown)


def run(tmp_path, instances, netlist=CASES / "small_tile.v", level="tile", extra=()):
    out = tmp_path / "breakdown.rst"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--instances", str(instances), "--netlist", str(netlist),
         "--level", level, "--out", str(out), *extra],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def table_rows(text):
    rows, current = {}, None
    for line in text.splitlines():
        if line.startswith("   * - "):
            current = rows.setdefault(line[7:], [])
        elif line.startswith("     - ") and current is not None:
            current.append(line[7:])
    return rows


def placement(netlist, instances, with_def):
    netlist = power_breakdown.Netlist(str(CASES / netlist))
    power = power_breakdown.read_power(str(CASES / instances))
    components = power_breakdown.read_components(str(CASES / "small_tile.def")) if with_def else {}
    return power_breakdown.classify(netlist, power, {name: cell for name, cell in components.items()
                                                      if name not in netlist.cells})


def test_tile_tracing():
    shared = power_breakdown.SHARED
    assert placement("small_tile.v", "small_tile.tsv", True) == {
        "clkbuf_0_core_clk": (shared, "clock buffers"),
        "fifo.entry[0].gate.gate": ("fifo", "clock gates"),
        "clkbuf_0_fifo.entry[0].entry_clock": ("fifo", "clock buffers"),
        "fifo.entry[0].word[0]$_DFFE_PP_": ("fifo", "registers"),
        "fifo.entry[0].word[1]$_DFFE_PP_": ("fifo", "registers"),
        "filter.hit$_DFF_P_": ("filter", "registers"),
        "clkload0": ("fifo", "clock dummy loads"),
        "clkload1": (shared, "clock dummy loads"),
        "input1": (shared, "logic"),
        "_10_": (shared, "logic"),
        "_11_": ("fifo", "logic"),
        "_12_": ("fifo", "logic"),
        "_13_": ("fifo", "logic"),
        "output1": ("ports", "logic"),
        "FILLER_0_1": ("physical only", None),
    }


def test_top_tracing_with_hardened_tile():
    # the trunk buffer and the repeater both reach spine registers and tile pins
    assert placement("small_top.v", "small_top.tsv", False) == {
        "core_clk_trunk_port_0": (power_breakdown.SHARED, "clock buffers"),
        "core_clk_leaf_tile_0_1": ("tile pins", "clock buffers"),
        "spine.a_record[0]$_DFF_P_": ("spine", "registers"),
        "spine.a_record[1]$_DFF_P_": ("spine", "registers"),
        "spine.b_record[0]$_DFF_P_": ("spine", "registers"),
        "root.credit$_DFF_P_": ("root", "registers"),
        "wire1": ("spine", "logic"),
        "load_slew1": ("tile pins", "logic"),
        "output1": ("ports", "logic"),
        "tile_0": ("tiles (hardened)", None),
    }


def test_tile_report(tmp_path):
    code, output, out = run(tmp_path, CASES / "small_tile.tsv")
    assert code == 0, output
    rows = table_rows(out.read_text())
    assert rows["record_fifo (fifo)"] == ["2.000", "0.200", "0.500", "1.500", "0.600", "4.800", "0.0480"]
    assert rows["binning_filter (filter)"] == ["0.000", "0.000", "0.000", "0.900", "0.000", "0.900", "0.0090"]
    assert rows["clock root and shared"] == ["0.300", "0.100", "0.000", "0.000", "1.000", "1.400", "0.0140"]
    assert rows["ports"][-2] == "1.000"
    assert rows["total"] == ["2.300", "0.300", "0.500", "2.400", "2.600", "8.100", "0.0810"]
    assert rows["clock buffers"] == ["2", "2.30", "1 BUFx8 2.00 mW, 1 BUFx4f 0.30 mW"]
    assert "The DEF gives 1 physical-only cells" in out.read_text()


def test_top_report_keeps_tiles_apart(tmp_path):
    code, output, out = run(tmp_path, CASES / "small_top.tsv", CASES / "small_top.v", "top")
    assert code == 0, output
    rows = table_rows(out.read_text())
    assert rows["tiles (hardened)"] == ["", "", "", "", "", "0.000", "0.0000"]
    assert rows["broadcast_spine (spine)"][-2] == "1.400"
    assert rows["total"][-2] == "2.900"


def test_instance_missing_from_netlist_fails(tmp_path):
    code, output, out = run(tmp_path, CASES / "bad_missing_instance.tsv")
    assert code == 1
    assert "instance ghost_1 of the power file is not in" in output
    assert not out.exists()


def test_instance_missing_from_power_file_fails(tmp_path):
    lines = (CASES / "small_tile.tsv").read_text().splitlines(keepends=True)
    short = tmp_path / "short.tsv"
    short.write_text("".join(line for line in lines if not line.startswith("_12_")))
    code, output, out = run(tmp_path, short)
    assert code == 1
    assert "instance _12_ of the layout has no line in the power file" in output


def test_row_that_does_not_add_up_fails(tmp_path):
    code, output, out = run(tmp_path, CASES / "bad_total.tsv")
    assert code == 1
    assert "_12_: internal, switching and leakage do not add up to total_w" in output


def test_breakdown_that_misses_the_file_total_fails():
    table, cells = power_breakdown.tabulate({"word": ("fifo", "registers")}, {"word": ("SDFHx1_ASAP7_75t_L", 1e-3, 0.0)})
    assert power_breakdown.check_total(table, 1.00005e-3) == pytest.approx(1.0e-3)
    with pytest.raises(power_breakdown.InputError, match="within 0.01%"):
        power_breakdown.check_total(table, 1.001e-3)


def test_netlist_parse_error_fails(tmp_path):
    broken = tmp_path / "small_tile.v"
    broken.write_text((CASES / "small_tile.v").read_text().replace(".B(data[1]),", ".B(data[1],"))
    code, output, out = run(tmp_path, CASES / "small_tile.tsv", broken, extra=["--def", str(CASES / "small_tile.def")])
    assert code == 1
    assert "_10_: unread connection" in output


@pytest.mark.parametrize("old, new, message", [
    (".Y(n11)", ".Y(n10)", "net n10 has 2 drivers"),
    (".B(net1),\n    .Y(n12)", ".B(n12),\n    .Y(n12)", "combinational loop through net n12"),
    (".Y(\\fifo.entry[0].open )", ".Z(\\fifo.entry[0].open )", "net fifo.entry[0].open has 0 drivers"),
])
def test_netlist_fault_fails(tmp_path, old, new, message):
    faulty = tmp_path / "small_tile.v"
    text = (CASES / "small_tile.v").read_text()
    assert old in text
    faulty.write_text(text.replace(old, new))
    code, output, out = run(tmp_path, CASES / "small_tile.tsv", faulty, extra=["--def", str(CASES / "small_tile.def")])
    assert code == 1
    assert message in output
