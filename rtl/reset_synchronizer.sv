module reset_synchronizer #(
  parameter bit ASYNCHRONOUS_ASSERT = 1'b0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // the core_clk synchronizers sample the pin at assertion too, so that every
  // handshake output falls just after an edge while the receivers run
  if (ASYNCHRONOUS_ASSERT) begin : clear_at_once
    always_ff @(posedge clock or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end else begin : sampled
    always_ff @(posedge clock) begin
      first_stage <= reset_in_n;
      second_stage <= first_stage;
    end
  end

  // scan controls the reset from the pin
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
