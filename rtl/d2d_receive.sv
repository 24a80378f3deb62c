module d2d_receive
  import gudja_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      clock_override,
  input  logic                      scan_enable,
  input  logic                      d2d_rx_valid,
  input  record_t                   d2d_rx_data,
  input  logic                      d2d_rx_ready,
  output logic                      d2d_rx_credit,
  output logic                      peer_ready,
  input  logic                      pop,
  output logic                      head_valid,
  output record_t                   head_data,
  output logic                      hold_valid,
  output logic [SEQUENCE_WIDTH-1:0] hold_sequence,
  output logic                      advance_valid,
  output logic [SEQUENCE_WIDTH-1:0] advance_sequence
);

  // input register
  // valid counts only while the peer is ready, which the flit layer keeps in step with the flits
  logic valid_sampled;
  record_t data_sampled;
  logic write_valid;
  logic flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_sampled <= 1'b0;
      peer_ready <= 1'b0;
    end else begin
      valid_sampled <= d2d_rx_valid;
      peer_ready <= d2d_rx_ready;
    end
  end

  always_ff @(posedge clock) begin
    data_sampled <= d2d_rx_data;
  end

  assign write_valid = valid_sampled & peer_ready;
  assign flush = reset | !peer_ready;

  // storage behind the head register
  localparam int STORAGE_DEPTH = RECEIVE_DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(STORAGE_DEPTH + 1);

  logic [STORAGE_DEPTH-1:0] write_pointer;
  logic [STORAGE_DEPTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] stored;
  logic [STORAGE_DEPTH-1:0] entry_write;
  record_t entry [STORAGE_DEPTH];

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
        word <= data_sampled;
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
  assign advance_data = stored_any ? oldest : data_sampled;
  assign advance_valid = peer_ready & stored_any | write_valid;
  assign advance_sequence = record_sequence(advance_data);
  assign hold_valid = peer_ready & head_valid | write_valid;
  assign hold_sequence = head_valid ? record_sequence(head_data) : record_sequence(data_sampled);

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
    if (flush) begin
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

  // credit grants
  // every entry is granted, in flight or occupied, so grants never exceed the depth
  logic [LINK_CREDIT_WIDTH-1:0] committed;
  logic grant;
  logic freed;

  assign grant = committed < LINK_CREDIT_WIDTH'(RECEIVE_DEPTH);
  assign freed = pop & head_valid;

  always_ff @(posedge clock) begin
    if (flush) begin
      committed <= '0;
      d2d_rx_credit <= 1'b0;
    end else begin
      committed <= committed + LINK_CREDIT_WIDTH'(grant) - LINK_CREDIT_WIDTH'(freed);
      d2d_rx_credit <= grant;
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

  flit_needs_ready : assert property (@(posedge clock) disable iff (reset || !checks_armed) !valid_sampled || peer_ready);
  receive_overflow : assert property (@(posedge clock) disable iff (flush || !checks_armed) !write_valid || stored + COUNT_WIDTH'(head_valid) < COUNT_WIDTH'(RECEIVE_DEPTH));
  pop_needs_head : assert property (@(posedge clock) disable iff (flush || !checks_armed) !pop || head_valid);
  write_finds_slot : assert property (@(posedge clock) disable iff (flush || !checks_armed) !write_valid || stored < COUNT_WIDTH'(STORAGE_DEPTH));
  write_was_credited : assert property (@(posedge clock) disable iff (flush || !checks_armed) stored + COUNT_WIDTH'(head_valid) <= committed);

endmodule
