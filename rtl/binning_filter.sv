module binning_filter
  import gudja_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         clock_override,
  input  logic                         scan_enable,
  input  logic                         record_valid,
  input  record_t                      record_data,
  input  logic [2*REGION_COUNT-1:0]    rectangle_write,
  input  logic                         region_enable_write,
  input  logic [CONFIG_DATA_WIDTH-1:0] write_word,
  output logic [CONFIG_DATA_WIDTH-1:0] rectangle_word [2*REGION_COUNT],
  output logic [REGION_COUNT-1:0]      region_enable,
  output logic                         fifo_write_valid,
  output logic [FIFO_DEPTH-1:0]        fifo_write_select,
  output record_t                      fifo_write_data,
  output logic                         drop,
  output logic                         credit_drop
);

  // rectangle words, even minimum and odd maximum
  for (genvar w = 0; w < 2 * REGION_COUNT; w++) begin : rectangle
    logic word_clock;
    logic [CONFIG_DATA_WIDTH-1:0] word;

    clock_gate gate (
      .clock       (clock),
      .enable      (rectangle_write[w]),
      .reset       (reset),
      .override    (clock_override),
      .scan_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        word <= '0;
      end else if (rectangle_write[w]) begin
        word <= write_word;
      end
    end

    assign rectangle_word[w] = word;
  end

  // region enable mask
  logic enable_clock;

  clock_gate enable_gate (
    .clock       (clock),
    .enable      (region_enable_write),
    .reset       (reset),
    .override    (clock_override),
    .scan_enable (scan_enable),
    .gated_clock (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (reset) begin
      region_enable <= '0;
    end else if (region_enable_write) begin
      region_enable <= write_word[REGION_COUNT-1:0];
    end
  end

  // overlap test
  logic [COORD_WIDTH-1:0] box_x_min;
  logic [COORD_WIDTH-1:0] box_y_min;
  logic [COORD_WIDTH-1:0] box_x_max;
  logic [COORD_WIDTH-1:0] box_y_max;
  logic [REGION_COUNT-1:0] overlap;

  assign box_x_min = record_data[X_MIN_LSB +: COORD_WIDTH];
  assign box_y_min = record_data[Y_MIN_LSB +: COORD_WIDTH];
  assign box_x_max = record_data[X_MAX_LSB +: COORD_WIDTH];
  assign box_y_max = record_data[Y_MAX_LSB +: COORD_WIDTH];

  for (genvar r = 0; r < REGION_COUNT; r++) begin : region
    logic [COORD_WIDTH-1:0] x_min;
    logic [COORD_WIDTH-1:0] y_min;
    logic [COORD_WIDTH-1:0] x_max;
    logic [COORD_WIDTH-1:0] y_max;

    assign x_min = rectangle_word[2*r][COORD_WIDTH-1:0];
    assign y_min = rectangle_word[2*r][2*COORD_WIDTH-1:COORD_WIDTH];
    assign x_max = rectangle_word[2*r+1][COORD_WIDTH-1:0];
    assign y_max = rectangle_word[2*r+1][2*COORD_WIDTH-1:COORD_WIDTH];

    assign overlap[r] = (box_x_min <= x_max) & (box_x_max >= x_min) & (box_y_min <= y_max) & (box_y_max >= y_min);
  end

  // compare stage
  logic compare_valid;
  logic [REGION_COUNT-1:0] compare_overlap;
  record_t compare_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= record_valid;
    end
  end

  always_ff @(posedge clock) begin
    compare_overlap <= overlap;
    compare_data <= record_data;
  end

  // hit over enabled regions
  logic keep;
  logic miss;

  assign keep = compare_valid & |(compare_overlap & region_enable);
  assign miss = compare_valid & ~|(compare_overlap & region_enable);

  // entry select, write k goes to bank k mod 4
  logic [BANK_COUNT-1:0] write_bank;
  logic [ENTRIES_PER_BANK-1:0] write_entry;
  logic [FIFO_DEPTH-1:0] entry_select;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_bank <= BANK_COUNT'(1);
      write_entry <= ENTRIES_PER_BANK'(1);
    end else if (keep) begin
      write_bank <= {write_bank[BANK_COUNT-2:0], write_bank[BANK_COUNT-1]};
      if (write_bank[BANK_COUNT-1]) begin
        write_entry <= {write_entry[ENTRIES_PER_BANK-2:0], write_entry[ENTRIES_PER_BANK-1]};
      end
    end
  end

  for (genvar e = 0; e < ENTRIES_PER_BANK; e++) begin : select_entry
    for (genvar b = 0; b < BANK_COUNT; b++) begin : select_bank
      assign entry_select[BANK_COUNT*e+b] = keep & write_entry[e] & write_bank[b];
    end
  end

  // select stage
  always_ff @(posedge clock) begin
    if (reset) begin
      fifo_write_valid <= 1'b0;
      fifo_write_select <= '0;
      drop <= 1'b0;
    end else begin
      fifo_write_valid <= keep;
      fifo_write_select <= entry_select;
      drop <= miss;
    end
  end

  always_ff @(posedge clock) begin
    fifo_write_data <= compare_data;
  end

  // drop credit
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_drop <= 1'b0;
    end else begin
      credit_drop <= drop;
    end
  end

endmodule
