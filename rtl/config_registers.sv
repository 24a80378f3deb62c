module config_registers
  import gudja_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [8:0]                   access_word,
  input  logic [CONFIG_DATA_WIDTH-1:0] access_wdata,
  output logic                         access_done,
  output logic [CONFIG_DATA_WIDTH-1:0] access_rdata,
  output logic                         merge_enable,
  output logic                         clock_gate_override,
  output logic [SEQUENCE_WIDTH-1:0]    start_sequence,
  input  logic                         sequence_error_event,
  input  logic [SEQUENCE_WIDTH-1:0]    next_sequence,
  input  logic [31:0]                  records_issued,
  input  logic [31:0]                  records_local,
  input  logic [31:0]                  records_peer,
  input  logic [31:0]                  stall_order,
  input  logic [31:0]                  stall_credit,
  input  logic [31:0]                  sequence_errors,
  input  logic [31:0]                  heads_discarded,
  output logic [TILE_COUNT-1:0]        tile_valid,
  output logic                         tile_write,
  output logic [CONFIG_ADDR_WIDTH-1:0] tile_addr,
  output logic [CONFIG_DATA_WIDTH-1:0] tile_wdata,
  input  logic                         tile_rvalid,
  input  logic [CONFIG_DATA_WIDTH-1:0] tile_rdata
);

  // word addresses of the top registers
  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] START_SEQUENCE = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] NEXT_SEQUENCE = 4'h3;
  localparam logic [3:0] RECORDS_ISSUED = 4'h4;
  localparam logic [3:0] RECORDS_LOCAL = 4'h5;
  localparam logic [3:0] RECORDS_PEER = 4'h6;
  localparam logic [3:0] STALL_ORDER = 4'h7;
  localparam logic [3:0] STALL_CREDIT = 4'h8;
  localparam logic [3:0] SEQUENCE_ERRORS = 4'h9;
  localparam logic [3:0] HEADS_DISCARDED = 4'hA;
  localparam logic [3:0] PARAMETERS = 4'hB;

  localparam logic [31:0] PARAMETERS_VALUE = {8'(LOCAL_QUEUE_DEPTH), 8'(RECEIVE_DEPTH), 8'(TILE_COUNT), 8'(ENTRIES_PER_BANK)};

  // decode
  // the hclk side refuses every address outside the map
  logic tile_access;
  logic [2:0] tile_index;
  logic [3:0] top_index;
  logic top_write;
  logic tile_read;

  assign tile_access = access_word[8];
  assign tile_index = access_word[7:5];
  assign top_index = access_word[3:0];
  assign top_write = access_valid & !tile_access & access_write;
  assign tile_read = access_valid & tile_access & !access_write;

  // control, start sequence and status
  logic sequence_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      merge_enable <= 1'b0;
      clock_gate_override <= 1'b0;
      start_sequence <= '0;
    end else if (top_write) begin
      if (top_index == CONTROL) begin
        merge_enable <= access_wdata[0];
        clock_gate_override <= access_wdata[1];
      end
      if (top_index == START_SEQUENCE) begin
        start_sequence <= access_wdata;
      end
    end
  end

  // a new error wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      sequence_error <= 1'b0;
    end else if (sequence_error_event) begin
      sequence_error <= 1'b1;
    end else if (top_write & (top_index == STATUS) & access_wdata[0]) begin
      sequence_error <= 1'b0;
    end
  end

  // top read select
  logic [CONFIG_DATA_WIDTH-1:0] top_word;

  always_comb begin
    case (top_index)
      CONTROL: top_word = {30'd0, clock_gate_override, merge_enable};
      START_SEQUENCE: top_word = start_sequence;
      STATUS: top_word = {31'd0, sequence_error};
      NEXT_SEQUENCE: top_word = next_sequence;
      RECORDS_ISSUED: top_word = records_issued;
      RECORDS_LOCAL: top_word = records_local;
      RECORDS_PEER: top_word = records_peer;
      STALL_ORDER: top_word = stall_order;
      STALL_CREDIT: top_word = stall_credit;
      SEQUENCE_ERRORS: top_word = sequence_errors;
      HEADS_DISCARDED: top_word = heads_discarded;
      PARAMETERS: top_word = PARAMETERS_VALUE;
      default: top_word = '0;
    endcase
  end

  // tile access, one read outstanding
  logic waiting;

  always_ff @(posedge clock) begin
    if (reset) begin
      tile_valid <= '0;
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      tile_valid <= (access_valid & tile_access) ? TILE_COUNT'(1) << tile_index : '0;
      waiting <= tile_read | (waiting & !tile_rvalid);
      access_done <= (access_valid & !tile_read) | (waiting & tile_rvalid);
    end
  end

  always_ff @(posedge clock) begin
    if (access_valid) begin
      tile_write <= access_write;
      tile_addr <= access_word[4:0];
      tile_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clock) begin
    if (waiting) begin
      access_rdata <= tile_rdata;
    end else if (access_valid) begin
      access_rdata <= access_write ? '0 : top_word;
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

  one_outstanding : assert property (@(posedge clock) disable iff (reset || !checks_armed) !access_valid || !waiting);

endmodule
