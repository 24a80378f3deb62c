module gudja_pd (core_clk, hclk, core_rst_n, hresetn, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input hclk;
  input core_rst_n;
  input hresetn;
  input test_mode;
  input scan_en;
  input [17:0] scan_in;
  output [17:0] scan_out;

  wire hclk_leaf;
  wire core_leaf;
  wire core_gated;
  wire chain_0_in;
  wire chain_0_h_a;
  wire chain_0_h_b;
  wire chain_0_lockup;
  wire chain_0_c_a;
  wire chain_0_c_b;
  wire chain_0_c_c;
  wire chain_1_h_a;
  wire chain_1_h_a_inverted;
  wire chain_1_h_b;
  wire chain_1_h_c;
  wire chain_1_lockup;
  wire chain_1_c_a;
  wire chain_1_c_b;
  wire chain_1_c_c;
  wire chain_1_c_d;
  wire chain_1_end;
  wire tile_0_scan_in;
  wire tile_0_scan_out_0;
  wire tile_0_scan_out_1;
  wire tile_1_scan_in;
  wire tile_1_scan_out_0;
  wire tile_1_scan_out_1;
  wire tile_2_scan_in;
  wire tile_2_scan_out_0;
  wire tile_2_scan_out_1;
  wire tile_3_scan_in;
  wire tile_3_scan_out_0;
  wire tile_3_scan_out_1;
  wire tile_4_scan_in;
  wire tile_4_scan_out_0;
  wire tile_4_scan_out_1;
  wire tile_5_scan_in;
  wire tile_5_scan_out_0;
  wire tile_5_scan_out_1;
  wire tile_6_scan_in;
  wire tile_6_scan_out_0;
  wire tile_6_scan_out_1;
  wire tile_7_scan_in;
  wire tile_7_scan_out_0;
  wire tile_7_scan_out_1;

  BUFx4_ASAP7_75t_L hclk_leaf (.A(hclk), .Y(hclk_leaf));
  BUFx4_ASAP7_75t_L core_clk_buffer (.A(core_clk), .Y(core_leaf));
  ICGx1_ASAP7_75t_L core_clk_gate (.CLK(core_leaf), .ENA(core_rst_n), .SE(scan_en), .GCLK(core_gated));

  BUFx2_ASAP7_75t_L chain_0_input (.A(scan_in[0]), .Y(chain_0_in));
  SDFHx1_ASAP7_75t_L chain_0_hclk_a (.CLK(hclk_leaf), .D(hresetn), .SE(scan_en), .SI(chain_0_in), .QN(chain_0_h_a));
  SDFHx1_ASAP7_75t_L chain_0_hclk_b (.CLK(hclk_leaf), .D(chain_0_h_a), .SE(scan_en), .SI(chain_0_h_a), .QN(chain_0_h_b));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(hclk_leaf), .D(chain_0_h_b), .Q(chain_0_lockup));
  SDFHx1_ASAP7_75t_L chain_0_core_a (.CLK(core_leaf), .D(core_rst_n), .SE(scan_en), .SI(chain_0_lockup), .QN(chain_0_c_a));
  SDFHx1_ASAP7_75t_L chain_0_core_b (.CLK(core_gated), .D(chain_0_c_a), .SE(scan_en), .SI(chain_0_c_a), .QN(chain_0_c_b));
  SDFHx1_ASAP7_75t_L chain_0_core_c (.CLK(core_leaf), .D(chain_0_c_b), .SE(scan_en), .SI(chain_0_c_b), .QN(chain_0_c_c));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(chain_0_c_c), .B(scan_en), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain_1_hclk_a (.CLK(hclk_leaf), .D(hresetn), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_h_a));
  INVx1_ASAP7_75t_L chain_1_inverter (.A(chain_1_h_a), .Y(chain_1_h_a_inverted));
  SDFHx1_ASAP7_75t_L chain_1_hclk_b (.CLK(hclk_leaf), .D(chain_1_h_a), .SE(scan_en), .SI(chain_1_h_a_inverted), .QN(chain_1_h_b));
  SDFHx1_ASAP7_75t_L chain_1_hclk_c (.CLK(hclk_leaf), .D(chain_1_h_b), .SE(scan_en), .SI(chain_1_h_b), .QN(chain_1_h_c));
  DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(hclk_leaf), .D(chain_1_h_c), .Q(chain_1_lockup));
  SDFHx1_ASAP7_75t_L chain_1_core_a (.CLK(core_gated), .D(core_rst_n), .SE(scan_en), .SI(chain_1_lockup), .QN(chain_1_c_a));
  SDFHx1_ASAP7_75t_L chain_1_core_b (.CLK(core_leaf), .D(chain_1_c_a), .SE(scan_en), .SI(chain_1_c_a), .QN(chain_1_c_b));
  SDFHx1_ASAP7_75t_L chain_1_core_c (.CLK(core_leaf), .D(chain_1_c_b), .SE(scan_en), .SI(chain_1_c_b), .QN(chain_1_c_c));
  SDFHx1_ASAP7_75t_L chain_1_core_d (.CLK(core_gated), .D(chain_1_c_c), .SE(scan_en), .SI(chain_1_c_c), .QN(chain_1_c_d));
  BUFx2_ASAP7_75t_L chain_1_output (.A(chain_1_c_d), .Y(chain_1_end));
  AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(chain_1_end), .B(scan_en), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_L tile_0_scan_buffer (.A(scan_in[2]), .Y(tile_0_scan_in));
  binning_tile tile_0 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[3], tile_0_scan_in}), .scan_out({tile_0_scan_out_1, tile_0_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(tile_0_scan_out_0), .B(scan_en), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(tile_0_scan_out_1), .B(scan_en), .Y(scan_out[3]));

  BUFx2_ASAP7_75t_L tile_1_scan_buffer (.A(scan_in[4]), .Y(tile_1_scan_in));
  binning_tile tile_1 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[5], tile_1_scan_in}), .scan_out({tile_1_scan_out_1, tile_1_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_4 (.A(tile_1_scan_out_0), .B(scan_en), .Y(scan_out[4]));
  AND2x2_ASAP7_75t_L scan_out_gate_5 (.A(tile_1_scan_out_1), .B(scan_en), .Y(scan_out[5]));

  BUFx2_ASAP7_75t_L tile_2_scan_buffer (.A(scan_in[6]), .Y(tile_2_scan_in));
  binning_tile tile_2 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[7], tile_2_scan_in}), .scan_out({tile_2_scan_out_1, tile_2_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_6 (.A(tile_2_scan_out_0), .B(scan_en), .Y(scan_out[6]));
  AND2x2_ASAP7_75t_L scan_out_gate_7 (.A(tile_2_scan_out_1), .B(scan_en), .Y(scan_out[7]));

  BUFx2_ASAP7_75t_L tile_3_scan_buffer (.A(scan_in[8]), .Y(tile_3_scan_in));
  binning_tile tile_3 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[9], tile_3_scan_in}), .scan_out({tile_3_scan_out_1, tile_3_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_8 (.A(tile_3_scan_out_0), .B(scan_en), .Y(scan_out[8]));
  AND2x2_ASAP7_75t_L scan_out_gate_9 (.A(tile_3_scan_out_1), .B(scan_en), .Y(scan_out[9]));

  BUFx2_ASAP7_75t_L tile_4_scan_buffer (.A(scan_in[10]), .Y(tile_4_scan_in));
  binning_tile tile_4 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[11], tile_4_scan_in}), .scan_out({tile_4_scan_out_1, tile_4_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_10 (.A(tile_4_scan_out_0), .B(scan_en), .Y(scan_out[10]));
  AND2x2_ASAP7_75t_L scan_out_gate_11 (.A(tile_4_scan_out_1), .B(scan_en), .Y(scan_out[11]));

  BUFx2_ASAP7_75t_L tile_5_scan_buffer (.A(scan_in[12]), .Y(tile_5_scan_in));
  binning_tile tile_5 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[13], tile_5_scan_in}), .scan_out({tile_5_scan_out_1, tile_5_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_12 (.A(tile_5_scan_out_0), .B(scan_en), .Y(scan_out[12]));
  AND2x2_ASAP7_75t_L scan_out_gate_13 (.A(tile_5_scan_out_1), .B(scan_en), .Y(scan_out[13]));

  BUFx2_ASAP7_75t_L tile_6_scan_buffer (.A(scan_in[14]), .Y(tile_6_scan_in));
  binning_tile tile_6 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[15], tile_6_scan_in}), .scan_out({tile_6_scan_out_1, tile_6_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_14 (.A(tile_6_scan_out_0), .B(scan_en), .Y(scan_out[14]));
  AND2x2_ASAP7_75t_L scan_out_gate_15 (.A(tile_6_scan_out_1), .B(scan_en), .Y(scan_out[15]));

  BUFx2_ASAP7_75t_L tile_7_scan_buffer (.A(scan_in[16]), .Y(tile_7_scan_in));
  binning_tile tile_7 (.core_clk(core_leaf), .reset(core_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in({scan_in[17], tile_7_scan_in}), .scan_out({tile_7_scan_out_1, tile_7_scan_out_0}));
  AND2x2_ASAP7_75t_L scan_out_gate_16 (.A(tile_7_scan_out_0), .B(scan_en), .Y(scan_out[16]));
  AND2x2_ASAP7_75t_L scan_out_gate_17 (.A(tile_7_scan_out_1), .B(scan_en), .Y(scan_out[17]));
endmodule
