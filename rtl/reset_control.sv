module reset_control
  import gudja_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic ports_open,
  output logic port_reset_n
);

  // pin synchronizer
  logic synchronized_reset_n;

  reset_synchronizer core_synchronizer (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (synchronized_reset_n)
  );

  // asynchronous half of the port gate
  // the pin is repeated so that the gate is low before any clock edge, also in simulation, and it reaches no register
  assign port_reset_n = core_rst_n & synchronized_reset_n;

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

  // port gate register, one edge after the internal reset ends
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

  // the synchronizer output rises only while the registered half is low, so only its fall reaches a port
  release_masked : assert property (@(posedge core_clk) disable iff (!checks_armed) !synchronized_reset_n || $past(synchronized_reset_n) || !ports_open);
  gate_after_reset : assert property (@(posedge core_clk) disable iff (!synchronized_reset_n || !checks_armed) !ports_open || !core_reset);

endmodule
