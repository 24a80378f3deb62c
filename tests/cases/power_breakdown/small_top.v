module small_top (core_clk,
    credit,
    record);
 input core_clk;
 output credit;
 input [1:0] record;

 wire trunk;
 wire core_clk_tile_0;
 wire credit_0;
 wire net5;
 wire net6;
 wire _30_;
 wire _31_;

 BUFx12f_ASAP7_75t_L core_clk_trunk_port_0 (.A(core_clk),
    .Y(trunk));
 BUFx4f_ASAP7_75t_L core_clk_leaf_tile_0_1 (.A(trunk),
    .Y(core_clk_tile_0));
 SDFHx1_ASAP7_75t_L \spine.a_record[0]$_DFF_P_  (.CLK(trunk),
    .D(record[0]),
    .QN(\spine.a_record[0] ));
 SDFHx1_ASAP7_75t_L \spine.a_record[1]$_DFF_P_  (.CLK(trunk),
    .D(record[1]),
    .QN(\spine.a_record[1] ));
 BUFx24_ASAP7_75t_L wire1 (.A(\spine.a_record[0] ),
    .Y(net5));
 SDFHx1_ASAP7_75t_L \spine.b_record[0]$_DFF_P_  (.CLK(trunk),
    .D(net5),
    .QN(_30_));
 BUFx2_ASAP7_75t_R load_slew1 (.A(\spine.a_record[1] ),
    .Y(net6));
 binning_tile tile_0 (.core_clk(core_clk_tile_0),
    .credit_free(credit_0),
    .record_data({net6,
    net5}));
 SDFHx1_ASAP7_75t_L \root.credit$_DFF_P_  (.CLK(core_clk),
    .D(credit_0),
    .SI(_30_),
    .QN(_31_));
 BUFx2_ASAP7_75t_R output1 (.A(_31_),
    .Y(credit));
endmodule
