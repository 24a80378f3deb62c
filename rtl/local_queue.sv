module local_queue
  import gudja_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      clock_override,
  input  logic                      scan_enable,
  input  logic                      write_valid,
  input  record_t                   write_data,
  input  logic                      pop,
  input  logic [1:0]                reserved,
  output logic                      room,
  output logic                      head_valid,
  output record_t                   head_data,
  output logic                      hold_valid,
  output logic [SEQUENCE_WIDTH-1:0] hold_sequence,
  output logic                      advance_valid,
  output logic [SEQUENCE_WIDTH-1:0] advance_sequence
);

  // storage behind the head register
  localparam int STORAGE_DEPTH = LOCAL_QUEUE_DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(STORAGE_DEPTH + 1);

  logic [STORAGE_DEPTH-1:0] write_pointer;
  logic [STORAGE_DEPTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] stored;
  logic [STORAGE_DEPTH-1:0] entry_write;
  record_t entry [STORAGE_DEPTH];

  // every arriving record is written to storage, so that the write enable never waits for the pop, and one that goes straight to the head is read out at the same edge
  assign entry_write = write_valid ? write_pointer : '0;

  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : storage
    logic entry_clock;
    record_t word;

    clock_gate gate (
      .clock       (clock),
      .enable      (entry_write[i]),
      .reset       (1'b0),
      .override    (clock_override),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write[i]) begin
        word <= write_data;
      end
    end

    assign entry[i] = word;
  end

  // oldest stored record
  record_t oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < STORAGE_DEPTH; i++) begin
      oldest |= {RECORD_WIDTH{read_pointer[i]}} & entry[i];
    end
  end

  // head candidates for the merge
  logic stored_any;
  record_t advance_data;

  assign stored_any = stored != '0;
  assign advance_data = stored_any ? oldest : write_data;
  assign advance_valid = stored_any | write_valid;
  assign advance_sequence = record_sequence(advance_data);
  assign hold_valid = head_valid | write_valid;
  assign hold_sequence = head_valid ? record_sequence(head_data) : record_sequence(write_data);

  // head register
  logic take;
  logic taken;
  logic head_clock;

  assign take = pop | !head_valid;
  assign taken = take & advance_valid;

  clock_gate head_gate (
    .clock       (clock),
    .enable      (taken),
    .reset       (1'b0),
    .override    (clock_override),
    .scan_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (taken) begin
      head_data <= advance_data;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= STORAGE_DEPTH'(1);
      read_pointer <= STORAGE_DEPTH'(1);
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[STORAGE_DEPTH-2:0], write_pointer[STORAGE_DEPTH-1]};
      end
      if (taken) begin
        read_pointer <= {read_pointer[STORAGE_DEPTH-2:0], read_pointer[STORAGE_DEPTH-1]};
      end
      stored <= stored + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(taken);
      head_valid <= !take | advance_valid;
    end
  end

  // room for reserved records
  logic [COUNT_WIDTH:0] occupancy;

  assign occupancy = (COUNT_WIDTH + 1)'(stored) + (COUNT_WIDTH + 1)'(head_valid) + (COUNT_WIDTH + 1)'(reserved);
  assign room = occupancy < (COUNT_WIDTH + 1)'(LOCAL_QUEUE_DEPTH);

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

  pop_needs_head : assert property (@(posedge clock) disable iff (reset || !checks_armed) !pop || head_valid);
  write_finds_slot : assert property (@(posedge clock) disable iff (reset || !checks_armed) !write_valid || stored < COUNT_WIDTH'(STORAGE_DEPTH));
  depth_limit : assert property (@(posedge clock) disable iff (reset || !checks_armed) stored + COUNT_WIDTH'(head_valid) <= COUNT_WIDTH'(LOCAL_QUEUE_DEPTH));

endmodule
