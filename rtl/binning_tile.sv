module binning_tile
  import gudja_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out,
  input  logic                         record_valid,
  input  logic [RECORD_WIDTH-1:0]      record_data,
  input  logic                         config_valid,
  input  logic                         config_write,
  input  logic [CONFIG_ADDR_WIDTH-1:0] config_addr,
  input  logic [CONFIG_DATA_WIDTH-1:0] config_wdata,
  input  logic                         config_override,
  output logic                         config_rvalid,
  output logic [CONFIG_DATA_WIDTH-1:0] config_rdata,
  output logic                         credit_free,
  output logic                         credit_drop,
  output logic                         eng_valid,
  output logic [RECORD_WIDTH-1:0]      eng_data,
  output logic                         eng_ready,
  input  logic                         eng_credit
);

  // chains are stitched in the tile flow
  assign scan_out = 2'b00;

  // west edge register
  logic tile_reset;
  logic input_valid;
  record_t input_data;
  logic access_valid;
  logic access_write;
  logic [CONFIG_ADDR_WIDTH-1:0] access_addr;
  logic [CONFIG_DATA_WIDTH-1:0] access_wdata;
  logic clock_override;

  tile_input west_input (
    .clock                      (core_clk),
    .reset                      (reset),
    .record_valid               (record_valid),
    .record_data                (record_data),
    .config_valid               (config_valid),
    .config_write               (config_write),
    .config_addr                (config_addr),
    .config_wdata               (config_wdata),
    .config_override            (config_override),
    .reset_registered           (tile_reset),
    .record_valid_registered    (input_valid),
    .record_data_registered     (input_data),
    .config_valid_registered    (access_valid),
    .config_write_registered    (access_write),
    .config_addr_registered     (access_addr),
    .config_wdata_registered    (access_wdata),
    .config_override_registered (clock_override)
  );

  // filter
  logic [CONFIG_DATA_WIDTH-1:0] rectangle_word [2*REGION_COUNT];
  logic [REGION_COUNT-1:0] region_enable;
  logic [2*REGION_COUNT-1:0] rectangle_write;
  logic region_enable_write;
  logic fifo_write_valid;
  logic [FIFO_DEPTH-1:0] fifo_write_select;
  record_t fifo_write_data;
  logic drop;

  binning_filter filter (
    .clock               (core_clk),
    .reset               (tile_reset),
    .clock_override      (clock_override),
    .scan_enable         (scan_en),
    .record_valid        (input_valid),
    .record_data         (input_data),
    .rectangle_write     (rectangle_write),
    .region_enable_write (region_enable_write),
    .write_word          (access_wdata),
    .rectangle_word      (rectangle_word),
    .region_enable       (region_enable),
    .fifo_write_valid    (fifo_write_valid),
    .fifo_write_select   (fifo_write_select),
    .fifo_write_data     (fifo_write_data),
    .drop                (drop),
    .credit_drop         (credit_drop)
  );

  // record fifo
  logic fifo_read;
  logic fifo_not_empty;
  record_t fifo_read_data;

  record_fifo fifo (
    .clock          (core_clk),
    .reset          (tile_reset),
    .clock_override (clock_override),
    .scan_enable    (scan_en),
    .write_valid    (fifo_write_valid),
    .write_select   (fifo_write_select),
    .write_data     (fifo_write_data),
    .read           (fifo_read),
    .not_empty      (fifo_not_empty),
    .read_data      (fifo_read_data)
  );

  // engine port at the east edge
  engine_port engine (
    .clock          (core_clk),
    .reset          (tile_reset),
    .fifo_not_empty (fifo_not_empty),
    .fifo_read_data (fifo_read_data),
    .fifo_read      (fifo_read),
    .credit_free    (credit_free),
    .eng_valid      (eng_valid),
    .eng_data       (eng_data),
    .eng_ready      (eng_ready),
    .eng_credit     (eng_credit)
  );

  // configuration slave
  tile_config registers (
    .clock               (core_clk),
    .reset               (tile_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .rectangle_word      (rectangle_word),
    .region_enable       (region_enable),
    .record_written      (fifo_write_valid),
    .record_dropped      (drop),
    .rectangle_write     (rectangle_write),
    .region_enable_write (region_enable_write),
    .config_rvalid       (config_rvalid),
    .config_rdata        (config_rdata)
  );

endmodule
