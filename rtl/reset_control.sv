module reset_control
  import gudja_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic ports_open
);

  // pin synchronizer
  logic synchronized_reset_n;

  reset_synchronizer core_synchronizer (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (synchronized_reset_n)
  );

  // reset stretch
  // a short pulse must still drain the tiles and the flit layer and be seen on hclk
  localparam int STRETCH_WIDTH = $clog2(RESET_STRETCH_CYCLES + 1);

  logic [STRETCH_WIDTH-1:0] stretch_count;
  logic stretch_done;

  assign stretch_done = stretch_count == STRETCH_WIDTH'(RESET_STRETCH_CYCLES);

  always_ff @(posedge core_clk) begin
    if (!synchronized_reset_n) begin
      stretch_count <= '0;
      core_reset <= 1'b1;
    end else begin
      if (!stretch_done) begin
        stretch_count <= stretch_count + 1'b1;
      end
      core_reset <= !stretch_done;
    end
  end

  // port enable
  // it closes at the edge at which the internal reset rises and opens one edge after that reset ends
  always_ff @(posedge core_clk) begin
    if (!synchronized_reset_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= !core_reset;
    end
  end

  // checks start after eight cycles of reset, because registers power up at random
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (synchronized_reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  closed_with_reset : assert property (@(posedge core_clk) disable iff (!checks_armed) $past(synchronized_reset_n) || !ports_open && core_reset);
  closed_in_reset : assert property (@(posedge core_clk) disable iff (!checks_armed) !ports_open || !core_reset);

endmodule
