module record_fifo
  import gudja_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  clock_override,
  input  logic                  scan_enable,
  input  logic                  write_valid,
  input  logic [FIFO_DEPTH-1:0] write_select,
  input  record_t               write_data,
  input  logic                  read,
  output logic                  not_empty,
  output record_t               read_data
);

  // entry k of the order sits in bank k mod 4
  record_t storage [FIFO_DEPTH];

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank
    for (genvar e = 0; e < ENTRIES_PER_BANK; e++) begin : entry
      logic entry_clock;
      record_t word;

      // entries hold no state that needs a reset
      clock_gate gate (
        .clock       (clock),
        .enable      (write_select[BANK_COUNT*e+b]),
        .reset       (1'b0),
        .override    (clock_override),
        .scan_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (write_select[BANK_COUNT*e+b]) begin
          word <= write_data;
        end
      end

      assign storage[BANK_COUNT*e+b] = word;
    end
  end

  // read order
  logic [FIFO_DEPTH-1:0] read_position;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_position <= FIFO_DEPTH'(1);
    end else if (read) begin
      read_position <= {read_position[FIFO_DEPTH-2:0], read_position[FIFO_DEPTH-1]};
    end
  end

  always_comb begin
    read_data = '0;
    for (int p = 0; p < FIFO_DEPTH; p++) begin
      read_data |= {RECORD_WIDTH{read_position[p]}} & storage[p];
    end
  end

  // occupancy
  logic [TILE_CREDIT_WIDTH-1:0] count;
  logic [TILE_CREDIT_WIDTH-1:0] count_next;

  assign count_next = count + TILE_CREDIT_WIDTH'(write_valid) - TILE_CREDIT_WIDTH'(read);

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      count <= count_next;
      not_empty <= count_next != '0;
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

  // the root's credits keep these from happening
  write_when_full : assert property (@(posedge clock) disable iff (reset || !checks_armed) !write_valid || count != TILE_CREDIT_WIDTH'(FIFO_DEPTH));
  read_when_empty : assert property (@(posedge clock) disable iff (reset || !checks_armed) !read || count != '0);

endmodule
