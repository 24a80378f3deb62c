module binning_tile_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int FLOPS = 2;
  localparam int LENGTH [2] = '{FLOPS / 2, FLOPS - FLOPS / 2};
  localparam int CYCLES = 2 * (FLOPS - FLOPS / 2) + 16;

  logic core_clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic [1:0] applied [CYCLES];
  logic [1:0] observed [CYCLES];

  binning_tile dut (
    .core_clk        (core_clk),
    .reset           (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .record_valid    (1'b0),
    .record_data     ('0),
    .config_valid    (1'b0),
    .config_write    (1'b0),
    .config_addr     ('0),
    .config_wdata    ('0),
    .config_override (1'b0),
    .config_rvalid   (),
    .config_rdata    (),
    .credit_free     (),
    .credit_drop     (),
    .eng_valid       (),
    .eng_data        (),
    .eng_ready       (),
    .eng_credit      (1'b0)
  );

  // shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  // random pattern in, both chains sampled before each rising edge
  initial begin
    int seed;
    int errors;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      applied[cycle] = 2'($urandom);
      scan_in = applied[cycle];
    end

    // a bit applied before edge c leaves chain k before edge c + LENGTH[k], inverted once a flop
    for (int chain = 0; chain < 2; chain++) begin
      for (int cycle = 0; cycle + LENGTH[chain] < CYCLES; cycle++) begin
        logic expected;
        expected = applied[cycle][chain] ^ 1'(LENGTH[chain] % 2);
        if (observed[cycle + LENGTH[chain]][chain] !== expected) begin
          if (errors < 5) begin
            $display("chain %0d: bit %0d came out as %b, expected %b", chain, cycle,
                     observed[cycle + LENGTH[chain]][chain], expected);
          end
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits flushed", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
