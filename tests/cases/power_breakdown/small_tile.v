module small_tile (core_clk,
    d_in,
    scan_en,
    q_out,
    q_copy,
    data);
 input core_clk;
 input d_in;
 input scan_en;
 output q_out;
 output q_copy;
 input [1:0] data;

 wire clknet_0;
 wire clknet_1;
 wire net1;
 wire n10;
 wire n11;
 wire n12;
 wire _20_;
 wire _21_;
 wire _22_;
 wire \fifo.entry[0].open ;
 wire \fifo.entry[0].entry_clock ;

 BUFx4f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_L \fifo.entry[0].gate.gate  (.ENA(\fifo.entry[0].open ),
    .GCLK(\fifo.entry[0].entry_clock ),
    .SE(scan_en),
    .CLK(clknet_0));
 BUFx8_ASAP7_75t_L \clkbuf_0_fifo.entry[0].entry_clock  (.A(\fifo.entry[0].entry_clock ),
    .Y(clknet_1));
 SDFHx1_ASAP7_75t_L \fifo.entry[0].word[0]$_DFFE_PP_  (.CLK(clknet_1),
    .D(n11),
    .QN(_20_),
    .SE(scan_en),
    .SI(data[0]));
 SDFHx1_ASAP7_75t_L \fifo.entry[0].word[1]$_DFFE_PP_  (.CLK(clknet_1),
    .D(n12),
    .QN(_21_),
    .SE(scan_en),
    .SI(_20_));
 SDFHx1_ASAP7_75t_L \filter.hit$_DFF_P_  (.CLK(clknet_0),
    .D(n10),
    .QN(_22_),
    .SE(scan_en),
    .SI(_21_));
 INVx2_ASAP7_75t_L clkload0 (.A(clknet_1));
 INVx1_ASAP7_75t_L clkload1 (.A(clknet_0));
 BUFx2_ASAP7_75t_R input1 (.A(d_in),
    .Y(net1));
 AND2x2_ASAP7_75t_R _10_ (.A(net1),
    .B(data[1]),
    .Y(n10));
 INVx1_ASAP7_75t_R _11_ (.A(n10),
    .Y(n11));
 NAND2x1_ASAP7_75t_R _12_ (.A(_22_),
    .B(net1),
    .Y(n12));
 AND2x2_ASAP7_75t_R _13_ (.A(data[0]),
    .B(d_in),
    .Y(\fifo.entry[0].open ));
 BUFx2_ASAP7_75t_R output1 (.A(_22_),
    .Y(q_out));
 assign q_copy = q_out;
endmodule
