module engine_port
  import gudja_pkg::*;
#(
  parameter int CREDIT_WIDTH = 8
) (
  input  logic    clock,
  input  logic    reset,
  input  logic    fifo_not_empty,
  input  record_t fifo_read_data,
  output logic    fifo_read,
  output logic    credit_free,
  output logic    eng_valid,
  output record_t eng_data,
  output logic    eng_ready,
  input  logic    eng_credit
);

  // credit input, cleared in reset
  logic credit_pulse;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= eng_credit;
    end
  end

  // engine credits, held at the counter's largest value, so that no engine depth wraps it:
  // a grant beyond that value only leaves an engine entry unused
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic credit_held;
  logic credit_counted;

  assign fifo_read = fifo_not_empty & credit_held;
  assign credit_counted = credit_pulse & (fifo_read | ~&credits);
  assign credits_next = credits + CREDIT_WIDTH'(credit_counted) - CREDIT_WIDTH'(fifo_read);

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= '0;
      credit_held <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_held <= credits_next != '0;
    end
  end

  // engine output register
  always_ff @(posedge clock) begin
    if (reset) begin
      eng_valid <= 1'b0;
    end else begin
      eng_valid <= fifo_read;
    end
  end

  // loaded without an enable, because the word at the read position changes only when it is written
  always_ff @(posedge clock) begin
    eng_data <= fifo_read_data;
  end

  // freed entry, one edge after the read
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_free <= 1'b0;
    end else begin
      credit_free <= eng_valid;
    end
  end

  // ready level
  always_ff @(posedge clock) begin
    eng_ready <= ~reset;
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

  // a read loads the engine register at the next edge, and its credit leaves one edge later
  credit_after_read : assert property (@(posedge clock) disable iff (reset || !checks_armed) credit_free == $past(fifo_read, 2));
  // the count never wraps from its largest value to zero
  credit_no_wrap : assert property (@(posedge clock) disable iff (reset || !checks_armed) !$past(&credits) || credits != '0);

endmodule
