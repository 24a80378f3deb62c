module binning_tile_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic reset = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic record_valid = 1'b0;
  logic [127:0] record_data = '0;
  logic config_valid = 1'b0;
  logic config_write = 1'b0;
  logic [4:0] config_addr = '0;
  logic [31:0] config_wdata = '0;
  logic config_override = 1'b0;
  logic config_rvalid;
  logic [31:0] config_rdata;
  logic credit_free;
  logic credit_drop;
  logic eng_valid;
  logic [127:0] eng_data;
  logic eng_ready;
  logic eng_credit = 1'b0;

  // Only the ports that the netlist has are connected, so a reduced netlist also builds.
  binning_tile dut (.*);

  // shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  // one pattern word a cycle in, scan_out sampled before each rising edge
  initial begin
    string pattern_file;
    string observed_file;
    int pattern;
    int observed;
    int cycles;
    logic [1:0] word;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan flush needs +pattern= and +observed=");
    end
    pattern = $fopen(pattern_file, "r");
    observed = $fopen(observed_file, "w");
    if (pattern == 0 || observed == 0) begin
      $fatal(1, "cannot open %s or %s", pattern_file, observed_file);
    end

    cycles = 0;
    while ($fscanf(pattern, "%b\n", word) == 1) begin
      @(negedge core_clk);
      $fdisplay(observed, "%b", scan_out);
      scan_in = word;
      cycles++;
    end
    @(negedge core_clk);
    $fdisplay(observed, "%b", scan_out);

    $fclose(pattern);
    $fclose(observed);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
