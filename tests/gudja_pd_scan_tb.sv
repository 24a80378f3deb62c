module gudja_pd_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic fe_valid = 1'b0;
  logic [127:0] fe_data = '0;
  logic fe_ready;
  logic d2d_rx_valid = 1'b0;
  logic [127:0] d2d_rx_data = '0;
  logic d2d_rx_ready = 1'b0;
  logic d2d_rx_credit;
  logic d2d_tx_valid;
  logic [127:0] d2d_tx_data;
  logic d2d_tx_ready;
  logic d2d_tx_credit = 1'b0;
  logic [7:0] eng_valid;
  logic [1023:0] eng_data;
  logic [7:0] eng_ready;
  logic [7:0] eng_credit = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  // Only the ports that the netlist has are connected, so a reduced netlist also builds.
  gudja_pd dut (.*);

  // shift clocks, 100 MHz and in phase
  always #5 begin
    core_clk = ~core_clk;
    hclk = ~hclk;
  end

  // one pattern word a cycle in, scan_out sampled before each rising edge
  initial begin
    string pattern_file;
    string observed_file;
    int pattern;
    int observed;
    int cycles;
    logic [17:0] word;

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
