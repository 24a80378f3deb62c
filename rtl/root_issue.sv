module root_issue
  import gudja_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  issue_request,
  input  logic                  match_local,
  input  record_t               local_head_data,
  input  record_t               peer_head_data,
  input  logic [TILE_COUNT-1:0] credit_free,
  input  logic [TILE_COUNT-1:0] credit_drop,
  output logic                  issue,
  output logic                  credits_ok,
  output logic                  record_valid,
  output record_t               record_data,
  output logic [31:0]           records_issued,
  output logic [31:0]           records_local,
  output logic [31:0]           records_peer
);

  localparam int SUM_WIDTH = TILE_CREDIT_WIDTH + 1;
  localparam logic [TILE_CREDIT_WIDTH-1:0] CREDIT_PRESET = TILE_CREDIT_WIDTH'(FIFO_DEPTH);

  // issue decision
  assign issue = issue_request & credits_ok;

  // tile credit counters
  logic [TILE_COUNT-1:0] one_left;
  logic [TILE_COUNT-1:0] two_left;
  logic [TILE_COUNT-1:0] held;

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

  for (genvar k = 0; k < TILE_COUNT; k++) begin : counter
    logic [TILE_CREDIT_WIDTH-1:0] credits;
    logic [SUM_WIDTH-1:0] credit_sum;

    assign credit_sum = SUM_WIDTH'(credits) + SUM_WIDTH'(credit_free[k]) + SUM_WIDTH'(credit_drop[k]);
    assign one_left[k] = credit_sum != '0;
    assign two_left[k] = credit_sum > SUM_WIDTH'(1);
    assign held[k] = credits != '0;

    always_ff @(posedge clock) begin
      if (reset) begin
        credits <= CREDIT_PRESET;
      end else begin
        credits <= TILE_CREDIT_WIDTH'(credit_sum - SUM_WIDTH'(issue));
      end
    end

    credit_needed : assert property (@(posedge clock) disable iff (reset || !checks_armed) !issue || held[k]);
    credit_ceiling : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_sum - SUM_WIDTH'(issue) <= SUM_WIDTH'(FIFO_DEPTH));
  end

  // all-credits flag
  // both outcomes are prepared and the issue at this edge picks one, so the decision never waits for a counter
  always_ff @(posedge clock) begin
    if (reset) begin
      credits_ok <= 1'b1;
    end else begin
      credits_ok <= issue ? &two_left : &one_left;
    end
  end

  credits_ok_exact : assert property (@(posedge clock) disable iff (reset || !checks_armed) credits_ok == &held);

  // issue register
  // data loads every cycle so that only the valid bit waits for the decision
  logic issued_local;

  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid <= 1'b0;
      issued_local <= 1'b0;
    end else begin
      record_valid <= issue;
      issued_local <= issue & match_local;
    end
  end

  always_ff @(posedge clock) begin
    record_data <= match_local ? local_head_data : peer_head_data;
  end

  // counters
  always_ff @(posedge clock) begin
    if (reset) begin
      records_issued <= '0;
      records_local <= '0;
      records_peer <= '0;
    end else begin
      records_issued <= records_issued + 32'(record_valid);
      records_local <= records_local + 32'(issued_local);
      records_peer <= records_peer + 32'(record_valid & !issued_local);
    end
  end

endmodule
