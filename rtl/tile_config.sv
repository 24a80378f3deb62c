module tile_config
  import gudja_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [CONFIG_ADDR_WIDTH-1:0] access_addr,
  input  logic [CONFIG_DATA_WIDTH-1:0] rectangle_word [2*REGION_COUNT],
  input  logic [REGION_COUNT-1:0]      region_enable,
  input  logic                         record_written,
  input  logic                         record_dropped,
  output logic [2*REGION_COUNT-1:0]    rectangle_write,
  output logic                         region_enable_write,
  output logic                         config_rvalid,
  output logic [CONFIG_DATA_WIDTH-1:0] config_rdata
);

  // word addresses in the tile window
  localparam int RECTANGLE_WORDS = 2 * REGION_COUNT;
  localparam logic [CONFIG_ADDR_WIDTH-1:0] REGION_ENABLE_WORD = CONFIG_ADDR_WIDTH'(RECTANGLE_WORDS);
  localparam logic [CONFIG_ADDR_WIDTH-1:0] RECORDS_WRITTEN_WORD = CONFIG_ADDR_WIDTH'(RECTANGLE_WORDS + 1);

  // write decode
  logic write_request;

  assign write_request = access_valid & access_write;

  for (genvar w = 0; w < RECTANGLE_WORDS; w++) begin : rectangle_decode
    assign rectangle_write[w] = write_request & (access_addr == CONFIG_ADDR_WIDTH'(w));
  end

  assign region_enable_write = write_request & (access_addr == REGION_ENABLE_WORD);

  // tile counters
  logic [CONFIG_DATA_WIDTH-1:0] records_written;
  logic [CONFIG_DATA_WIDTH-1:0] records_dropped;

  always_ff @(posedge clock) begin
    if (reset) begin
      records_written <= '0;
      records_dropped <= '0;
    end else begin
      records_written <= records_written + CONFIG_DATA_WIDTH'(record_written);
      records_dropped <= records_dropped + CONFIG_DATA_WIDTH'(record_dropped);
    end
  end

  // read-back select
  logic read_request;
  logic [$clog2(RECTANGLE_WORDS)-1:0] rectangle_index;
  logic [CONFIG_DATA_WIDTH-1:0] read_word;

  assign read_request = access_valid & ~access_write;
  assign rectangle_index = access_addr[$clog2(RECTANGLE_WORDS)-1:0];

  // words past the map are refused at the root, so they alias the last word here
  always_comb begin
    if (access_addr < CONFIG_ADDR_WIDTH'(RECTANGLE_WORDS)) begin
      read_word = rectangle_word[rectangle_index];
    end else if (access_addr == REGION_ENABLE_WORD) begin
      read_word = CONFIG_DATA_WIDTH'(region_enable);
    end else if (access_addr == RECORDS_WRITTEN_WORD) begin
      read_word = records_written;
    end else begin
      read_word = records_dropped;
    end
  end

  // read stage and answer register
  logic read_valid;
  logic [CONFIG_DATA_WIDTH-1:0] read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_data <= '0;
      config_rvalid <= 1'b0;
      config_rdata <= '0;
    end else begin
      read_valid <= read_request;
      read_data <= read_request ? read_word : '0;
      config_rvalid <= read_valid;
      config_rdata <= read_data;
    end
  end

endmodule
