module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic override,
  input  logic scan_enable,
  output logic gated_clock
);

  logic open;

  // open in reset, because the synchronous reset needs an edge
  assign open = enable | reset | override;

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clock),
    .ENA  (open),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
