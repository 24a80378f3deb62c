module d2d_transmit
  import gudja_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       record_valid,
  input  record_t    record_data,
  input  logic [1:0] reserved,
  output logic       credit_room,
  input  logic       peer_ready,
  input  logic       d2d_tx_credit,
  output logic       d2d_tx_valid,
  output record_t    d2d_tx_data,
  output logic       d2d_tx_ready
);

  // credit input register, deaf in reset
  logic credit_pulse;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= d2d_tx_credit;
    end
  end

  // peer credits, zero while the peer is in reset
  logic [LINK_CREDIT_WIDTH-1:0] credits;
  logic send;

  assign send = record_valid & (credits != '0);

  always_ff @(posedge clock) begin
    if (reset | !peer_ready) begin
      credits <= '0;
    end else begin
      credits <= credits + LINK_CREDIT_WIDTH'(credit_pulse) - LINK_CREDIT_WIDTH'(send);
    end
  end

  assign credit_room = peer_ready & (credits > LINK_CREDIT_WIDTH'(reserved));

  // output register
  always_ff @(posedge clock) begin
    if (reset) begin
      d2d_tx_valid <= 1'b0;
      d2d_tx_ready <= 1'b0;
    end else begin
      d2d_tx_valid <= send;
      d2d_tx_ready <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (record_valid) begin
      d2d_tx_data <= record_data;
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

  credit_needs_ready : assert property (@(posedge clock) disable iff (reset || !checks_armed) !credit_pulse || peer_ready);
  credit_limit : assert property (@(posedge clock) disable iff (reset || !checks_armed) credits <= LINK_CREDIT_WIDTH'(RECEIVE_DEPTH));
  reserved_credit_held : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(record_valid & peer_ready & $past(peer_ready)) || send);

endmodule
