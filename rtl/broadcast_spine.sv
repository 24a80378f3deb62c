module broadcast_spine
  import gudja_pkg::*;
(
  input  logic                         clock,
  input  logic                         core_rst_n,
  input  logic                         test_mode,
  input  logic                         reset,
  input  logic                         ports_open,
  input  logic                         record_valid,
  input  record_t                      record_data,
  input  logic [TILE_COUNT-1:0]        config_valid,
  input  logic                         config_write,
  input  logic [CONFIG_ADDR_WIDTH-1:0] config_addr,
  input  logic [CONFIG_DATA_WIDTH-1:0] config_wdata,
  input  logic                         config_override,
  output logic [TILE_COUNT-1:0]        credit_free,
  output logic [TILE_COUNT-1:0]        credit_drop,
  output logic                         config_rvalid,
  output logic [CONFIG_DATA_WIDTH-1:0] config_rdata,
  output logic [TILE_COUNT-1:0]        tile_reset,
  output logic [TILE_COUNT-1:0]        tile_ports_open,
  output logic [TILE_COUNT-1:0]        tile_record_valid,
  output record_t                      tile_record_data [TILE_COUNT],
  output logic [TILE_COUNT-1:0]        tile_config_valid,
  output logic [TILE_COUNT-1:0]        tile_config_write,
  output logic [CONFIG_ADDR_WIDTH-1:0] tile_config_addr [TILE_COUNT],
  output logic [CONFIG_DATA_WIDTH-1:0] tile_config_wdata [TILE_COUNT],
  output logic [TILE_COUNT-1:0]        tile_config_override,
  input  logic [TILE_COUNT-1:0]        tile_credit_free,
  input  logic [TILE_COUNT-1:0]        tile_credit_drop,
  input  logic [TILE_COUNT-1:0]        tile_config_rvalid,
  input  logic [CONFIG_DATA_WIDTH-1:0] tile_config_rdata [TILE_COUNT]
);

  // stage a, for tile_0, tile_1 and stage b
  logic a_reset;
  logic a_open;
  logic a_record_valid;
  record_t a_record_data;
  logic [TILE_COUNT-1:0] a_config_valid;
  logic a_config_write;
  logic [CONFIG_ADDR_WIDTH-1:0] a_config_addr;
  logic [CONFIG_DATA_WIDTH-1:0] a_config_wdata;
  logic a_config_override;

  always_ff @(posedge clock) begin
    a_reset <= reset;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      a_record_valid <= 1'b0;
      a_config_valid <= '0;
    end else begin
      a_record_valid <= record_valid;
      a_config_valid <= config_valid;
    end
  end

  always_ff @(posedge clock) begin
    a_record_data <= record_data;
    a_config_write <= config_write;
    a_config_addr <= config_addr;
    a_config_wdata <= config_wdata;
    a_config_override <= config_override;
  end

  // stage b, for tile_2 to tile_5 and stage c
  logic b_reset;
  logic b_open;
  logic b_record_valid;
  record_t b_record_data;
  logic [TILE_COUNT-1:2] b_config_valid;
  logic b_config_write;
  logic [CONFIG_ADDR_WIDTH-1:0] b_config_addr;
  logic [CONFIG_DATA_WIDTH-1:0] b_config_wdata;
  logic b_config_override;

  always_ff @(posedge clock) begin
    b_reset <= a_reset;
  end

  always_ff @(posedge clock) begin
    if (a_reset) begin
      b_record_valid <= 1'b0;
      b_config_valid <= '0;
    end else begin
      b_record_valid <= a_record_valid;
      b_config_valid <= a_config_valid[TILE_COUNT-1:2];
    end
  end

  always_ff @(posedge clock) begin
    b_record_data <= a_record_data;
    b_config_write <= a_config_write;
    b_config_addr <= a_config_addr;
    b_config_wdata <= a_config_wdata;
    b_config_override <= a_config_override;
  end

  // stage c, for tile_6 and tile_7
  logic c_reset;
  logic c_open;
  logic c_record_valid;
  record_t c_record_data;
  logic [TILE_COUNT-1:6] c_config_valid;
  logic c_config_write;
  logic [CONFIG_ADDR_WIDTH-1:0] c_config_addr;
  logic [CONFIG_DATA_WIDTH-1:0] c_config_wdata;
  logic c_config_override;

  always_ff @(posedge clock) begin
    c_reset <= b_reset;
  end

  always_ff @(posedge clock) begin
    if (b_reset) begin
      c_record_valid <= 1'b0;
      c_config_valid <= '0;
    end else begin
      c_record_valid <= b_record_valid;
      c_config_valid <= b_config_valid[TILE_COUNT-1:6];
    end
  end

  always_ff @(posedge clock) begin
    c_record_data <= b_record_data;
    c_config_write <= b_config_write;
    c_config_addr <= b_config_addr;
    c_config_wdata <= b_config_wdata;
    c_config_override <= b_config_override;
  end

  // stage reset synchronizers
  // each stage samples the pin itself, so that its engine port enables close within four edges
  // of the fall, before its tiles enter reset, and stay local to the stage
  logic a_reset_n;
  logic b_reset_n;
  logic c_reset_n;

  reset_synchronizer a_synchronizer (
    .clock       (clock),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (a_reset_n)
  );

  reset_synchronizer b_synchronizer (
    .clock       (clock),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (b_reset_n)
  );

  reset_synchronizer c_synchronizer (
    .clock       (clock),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (c_reset_n)
  );

  // engine port enables
  // they close at the first edge with the stage's synchronizer low and open stage by stage after the root
  always_ff @(posedge clock) begin
    if (!a_reset_n) begin
      a_open <= 1'b0;
    end else begin
      a_open <= ports_open;
    end
  end

  always_ff @(posedge clock) begin
    if (!b_reset_n) begin
      b_open <= 1'b0;
    end else begin
      b_open <= a_open;
    end
  end

  always_ff @(posedge clock) begin
    if (!c_reset_n) begin
      c_open <= 1'b0;
    end else begin
      c_open <= b_open;
    end
  end

  // checks start after eight cycles of reset, because registers power up at random
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // every enable is closed before its tiles enter reset and opens only after they leave it
  a_closed_before_tiles : assert property (@(posedge clock) disable iff (!checks_armed) !a_reset || !a_open);
  b_closed_before_tiles : assert property (@(posedge clock) disable iff (!checks_armed) !b_reset || !b_open);
  c_closed_before_tiles : assert property (@(posedge clock) disable iff (!checks_armed) !c_reset || !c_open);

  // tiles on their stages
  localparam int STAGE_A_TILES = 2;
  localparam int STAGE_B_TILES = 6;

  for (genvar k = 0; k < TILE_COUNT; k++) begin : tile_side
    if (k < STAGE_A_TILES) begin : from_a
      assign tile_reset[k] = a_reset;
      assign tile_ports_open[k] = a_open;
      assign tile_record_valid[k] = a_record_valid;
      assign tile_record_data[k] = a_record_data;
      assign tile_config_valid[k] = a_config_valid[k];
      assign tile_config_write[k] = a_config_write;
      assign tile_config_addr[k] = a_config_addr;
      assign tile_config_wdata[k] = a_config_wdata;
      assign tile_config_override[k] = a_config_override;
    end else if (k < STAGE_B_TILES) begin : from_b
      assign tile_reset[k] = b_reset;
      assign tile_ports_open[k] = b_open;
      assign tile_record_valid[k] = b_record_valid;
      assign tile_record_data[k] = b_record_data;
      assign tile_config_valid[k] = b_config_valid[k];
      assign tile_config_write[k] = b_config_write;
      assign tile_config_addr[k] = b_config_addr;
      assign tile_config_wdata[k] = b_config_wdata;
      assign tile_config_override[k] = b_config_override;
    end else begin : from_c
      assign tile_reset[k] = c_reset;
      assign tile_ports_open[k] = c_open;
      assign tile_record_valid[k] = c_record_valid;
      assign tile_record_data[k] = c_record_data;
      assign tile_config_valid[k] = c_config_valid[k];
      assign tile_config_write[k] = c_config_write;
      assign tile_config_addr[k] = c_config_addr;
      assign tile_config_wdata[k] = c_config_wdata;
      assign tile_config_override[k] = c_config_override;
    end
  end

  // return stage c
  logic [TILE_COUNT-1:6] c_free;
  logic [TILE_COUNT-1:6] c_drop;
  logic c_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] c_rdata;

  always_ff @(posedge clock) begin
    if (b_reset) begin
      c_free <= '0;
      c_drop <= '0;
      c_rvalid <= 1'b0;
    end else begin
      c_free <= tile_credit_free[7:6];
      c_drop <= tile_credit_drop[7:6];
      c_rvalid <= |tile_config_rvalid[7:6];
    end
  end

  always_ff @(posedge clock) begin
    c_rdata <= tile_config_rdata[6] | tile_config_rdata[7];
  end

  // return stage b
  logic [TILE_COUNT-1:2] b_free;
  logic [TILE_COUNT-1:2] b_drop;
  logic b_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] b_rdata;

  always_ff @(posedge clock) begin
    if (a_reset) begin
      b_free <= '0;
      b_drop <= '0;
      b_rvalid <= 1'b0;
    end else begin
      b_free <= {c_free, tile_credit_free[5:2]};
      b_drop <= {c_drop, tile_credit_drop[5:2]};
      b_rvalid <= c_rvalid | (|tile_config_rvalid[5:2]);
    end
  end

  always_ff @(posedge clock) begin
    b_rdata <= c_rdata | tile_config_rdata[2] | tile_config_rdata[3] | tile_config_rdata[4] | tile_config_rdata[5];
  end

  // return stage a
  logic [TILE_COUNT-1:0] a_free;
  logic [TILE_COUNT-1:0] a_drop;
  logic a_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] a_rdata;

  always_ff @(posedge clock) begin
    if (reset) begin
      a_free <= '0;
      a_drop <= '0;
      a_rvalid <= 1'b0;
    end else begin
      a_free <= {b_free, tile_credit_free[1:0]};
      a_drop <= {b_drop, tile_credit_drop[1:0]};
      a_rvalid <= b_rvalid | (|tile_config_rvalid[1:0]);
    end
  end

  always_ff @(posedge clock) begin
    a_rdata <= b_rdata | tile_config_rdata[0] | tile_config_rdata[1];
  end

  // root return register
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_free <= '0;
      credit_drop <= '0;
      config_rvalid <= 1'b0;
    end else begin
      credit_free <= a_free;
      credit_drop <= a_drop;
      config_rvalid <= a_rvalid;
    end
  end

  always_ff @(posedge clock) begin
    config_rdata <= a_rdata;
  end

  // credit return latency
  // edges from the tile credit pin to the root return register, and the counter takes one more
  return_a_free : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_free[1:0] == $past(tile_credit_free[1:0], 2));
  return_b_free : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_free[5:2] == $past(tile_credit_free[5:2], 3));
  return_c_free : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_free[7:6] == $past(tile_credit_free[7:6], 4));
  return_a_drop : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_drop[1:0] == $past(tile_credit_drop[1:0], 2));
  return_b_drop : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_drop[5:2] == $past(tile_credit_drop[5:2], 3));
  return_c_drop : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_drop[7:6] == $past(tile_credit_drop[7:6], 4));

endmodule
