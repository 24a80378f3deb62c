module binning_tile (core_clk, scan_en, record_valid, eng_credit, eng_valid, credit_free);
  input core_clk;
  input scan_en;
  input record_valid;
  input eng_credit;
  output eng_valid;
  output credit_free;

  wire clock_leaf;
  wire gated_clock;
  wire input_valid_n;
  wire input_valid;
  wire output_valid_n;
  wire credit_n;
  wire credit_delayed;

  BUFx4_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L input_register (.CLK(clock_leaf), .D(record_valid), .QN(input_valid_n));
  INVx1_ASAP7_75t_L input_inverter (.A(input_valid_n), .Y(input_valid));
  ICGx1_ASAP7_75t_L output_gate (.CLK(clock_leaf), .ENA(input_valid), .SE(scan_en), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_L output_register (.CLK(gated_clock), .D(input_valid), .QN(output_valid_n));
  INVx2_ASAP7_75t_L output_inverter (.A(output_valid_n), .Y(eng_valid));
  HB4xp67_ASAP7_75t_L credit_hold (.A(eng_credit), .Y(credit_delayed));
  DFFHQNx1_ASAP7_75t_L credit_register (.CLK(clock_leaf), .D(credit_delayed), .QN(credit_n));
  INVx2_ASAP7_75t_L credit_inverter (.A(credit_n), .Y(credit_free));
endmodule
