import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_summary.py"

NETLIST = """module gudja_pd (hclk, core_clk, scan_en, scan_in, scan_out);
  input hclk;
  input core_clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire hclk_leaf;
  wire core_leaf;
  wire gated;
  BUFx2_ASAP7_75t_L hclk_buffer (.A(hclk), .Y(hclk_leaf));
  INVx2_ASAP7_75t_L core_inverter (.A(core_clk), .Y(core_inverted));
  INVx2_ASAP7_75t_L core_inverter_2 (.A(core_inverted), .Y(core_leaf));
  ICGx1_ASAP7_75t_L gate (.CLK(core_leaf), .ENA(scan_en), .SE(scan_en), .GCLK(gated));
  binning_tile tile_0 (.core_clk(core_leaf), .scan_in({scan_in[2]}), .scan_out({scan_out[2]}));
endmodule
"""

TILE_MAP = "chain,position,flop,scan_in_inverted\n0,0,a,0\n0,1,b,0\n1,0,c,0\n"

HEADER = "scan_in,position,instance,cell,clock_net,inverted,scan_out\n"
CHAIN_1 = "scan_in[1],1,top_c,SDFHx1_ASAP7_75t_L,gated,0,\nscan_in[1],2,,,,0,scan_out[1]\n"
CHAIN_2 = "scan_in[2],1,tile_0,binning_tile,,0,\nscan_in[2],2,gate_2,AND2x2_ASAP7_75t_R,,0,\nscan_in[2],3,,,,0,scan_out[2]\n"
GOOD_CHAIN_0 = ("scan_in[0],1,top_a,SDFHx1_ASAP7_75t_L,hclk_leaf,0,\n"
                "scan_in[0],2,scan_lockup_0,DLLx1_ASAP7_75t_L,hclk_leaf,0,\n"
                "scan_in[0],3,top_b,SDFHx1_ASAP7_75t_L,gated,0,\n"
                "scan_in[0],4,,,,0,scan_out[0]\n")
BAD_CHAIN_0 = ("scan_in[0],1,top_a,SDFHx1_ASAP7_75t_L,hclk_leaf,0,\n"
               "scan_in[0],2,top_b,SDFHx1_ASAP7_75t_L,gated,0,\n"
               "scan_in[0],3,,,,0,scan_out[0]\n")


def run_summary(tmp_path, chain_0):
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "top.csv").write_text(HEADER + chain_0 + CHAIN_1 + CHAIN_2)
    (tmp_path / "tile.csv").write_text(TILE_MAP)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-map", str(tmp_path / "top.csv"), "--top-netlist", str(tmp_path / "top.v"),
         "--tile-map", str(tmp_path / "tile.csv"), "--chains", "3"],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_chains_with_lockup_latch_pass(tmp_path):
    code, output = run_summary(tmp_path, GOOD_CHAIN_0)
    assert code == 0, output
    assert "hclk 1 > latch (hclk) > core_clk 1" in output
    assert "core_clk 2 (tile_0 chain 0)" in output
    assert "3 chains, 5 flops, longest 2" in output


def test_crossing_without_lockup_latch_fails(tmp_path):
    code, output = run_summary(tmp_path, BAD_CHAIN_0)
    assert code == 1
    assert "FAIL: scan_in[0]: hclk to core_clk without a lockup latch" in output


def test_missing_chain_fails(tmp_path):
    code, output = run_summary(tmp_path, "")
    assert code == 1
    assert "chains [1, 2], expected scan_in[2:0]" in output
