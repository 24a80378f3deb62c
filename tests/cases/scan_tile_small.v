module binning_tile (core_clk, reset, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input reset;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clock_leaf;
  wire clock_gated;
  wire chain_0_in;
  wire chain_0_a;
  wire chain_0_b;
  wire chain_0_c;
  wire chain_1_a;
  wire chain_1_b;
  wire chain_1_b_buffered;
  wire chain_1_c;
  wire chain_1_d;

  BUFx4_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clock_leaf));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clock_leaf), .ENA(reset), .SE(scan_en), .GCLK(clock_gated));

  BUFx2_ASAP7_75t_L chain_0_input (.A(scan_in[0]), .Y(chain_0_in));
  SDFHx1_ASAP7_75t_L chain_0_flop_a (.CLK(clock_leaf), .D(reset), .SE(scan_en), .SI(chain_0_in), .QN(chain_0_a));
  SDFHx1_ASAP7_75t_L chain_0_flop_b (.CLK(clock_leaf), .D(chain_0_a), .SE(scan_en), .SI(chain_0_a), .QN(chain_0_b));
  SDFHx1_ASAP7_75t_L chain_0_flop_c (.CLK(clock_gated), .D(chain_0_b), .SE(scan_en), .SI(chain_0_b), .QN(chain_0_c));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain_0_c), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain_1_flop_a (.CLK(clock_gated), .D(reset), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_a));
  SDFHx1_ASAP7_75t_L chain_1_flop_b (.CLK(clock_leaf), .D(chain_1_a), .SE(scan_en), .SI(chain_1_a), .QN(chain_1_b));
  HB1xp67_ASAP7_75t_L chain_1_hold (.A(chain_1_b), .Y(chain_1_b_buffered));
  SDFHx1_ASAP7_75t_L chain_1_flop_c (.CLK(clock_leaf), .D(chain_1_b), .SE(scan_en), .SI(chain_1_b_buffered), .QN(chain_1_c));
  SDFHx1_ASAP7_75t_L chain_1_flop_d (.CLK(clock_gated), .D(chain_1_c), .SE(scan_en), .SI(chain_1_c), .QN(chain_1_d));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain_1_d), .Y(scan_out[1]));
endmodule
