module reset_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gudja_pkg::*;

  localparam int CHECKED = 9;
  localparam int FE_READY = 0;
  localparam int D2D_TX_VALID = 1;
  localparam int D2D_TX_READY = 2;
  localparam int D2D_RX_CREDIT = 3;
  localparam int ENG_VALID = 4;
  localparam int ENG_READY = 5;
  localparam int SCAN_OUT = 6;
  localparam int AHB_READYOUT = 7;
  localparam int AHB_RESP = 8;

  localparam int RELEASE_CYCLES = 40;
  localparam int SYSTEM_RESET_EDGES = 8;
  localparam int AFTER_RELEASE_CYCLES = 120;
  localparam int GRANTS = 4;
  localparam int ENGINE_DATA_WIDTH = TILE_COUNT * RECORD_WIDTH;

  // both resets low from time zero, every other input at its idle value
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2*TILE_COUNT+1:0] scan_in = '0;
  logic fe_valid = 1'b0;
  logic [RECORD_WIDTH-1:0] fe_data = '0;
  logic d2d_rx_valid = 1'b0;
  logic [RECORD_WIDTH-1:0] d2d_rx_data = '0;
  logic d2d_rx_ready = 1'b0;
  logic d2d_tx_credit = 1'b0;
  logic [TILE_COUNT-1:0] eng_credit = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [2:0] ahb_burst = 3'b000;
  logic [3:0] ahb_prot = 4'b0011;
  logic [CONFIG_DATA_WIDTH-1:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;

  logic [2*TILE_COUNT+1:0] scan_out;
  logic fe_ready;
  logic d2d_rx_credit;
  logic d2d_tx_valid;
  logic [RECORD_WIDTH-1:0] d2d_tx_data;
  logic d2d_tx_ready;
  logic [TILE_COUNT-1:0] eng_valid;
  logic [TILE_COUNT*RECORD_WIDTH-1:0] eng_data;
  logic [TILE_COUNT-1:0] eng_ready;
  logic ahb_readyout;
  logic [CONFIG_DATA_WIDTH-1:0] ahb_rdata;
  logic ahb_resp;

  gudja_pd dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_valid      (fe_valid),
    .fe_data       (fe_data),
    .fe_ready      (fe_ready),
    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_data   (d2d_rx_data),
    .d2d_rx_ready  (d2d_rx_ready),
    .d2d_rx_credit (d2d_rx_credit),
    .d2d_tx_valid  (d2d_tx_valid),
    .d2d_tx_data   (d2d_tx_data),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_tx_credit (d2d_tx_credit),
    .eng_valid     (eng_valid),
    .eng_data      (eng_data),
    .eng_ready     (eng_ready),
    .eng_credit    (eng_credit),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp)
  );

  // clocks from time zero
  initial begin
    forever begin
      #0.472 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  // idle receivers
  // the engines and the peer grant a few credits once they see the ready level, as an idle
  // receiver does after a reset, so that the credit counters behind eng_valid and fe_ready act
  logic peer_released = 1'b0;
  int engine_grants [TILE_COUNT];
  int peer_grants = GRANTS;

  initial begin
    for (int k = 0; k < TILE_COUNT; k++) begin
      engine_grants[k] = GRANTS;
    end
  end

  always @(posedge core_clk) begin
    for (int k = 0; k < TILE_COUNT; k++) begin
      if (eng_ready[k] === 1'b1 && engine_grants[k] > 0 && eng_credit[k] == 1'b0) begin
        eng_credit[k] <= 1'b1;
        engine_grants[k] = engine_grants[k] - 1;
      end else begin
        eng_credit[k] <= 1'b0;
      end
    end
    if (peer_released && d2d_tx_ready === 1'b1 && peer_grants > 0 && d2d_tx_credit == 1'b0) begin
      d2d_tx_credit <= 1'b1;
      peer_grants = peer_grants - 1;
    end else begin
      d2d_tx_credit <= 1'b0;
    end
    d2d_rx_ready <= peer_released;
  end

  // output records
  string names [CHECKED];
  int widths [CHECKED];
  int samples [CHECKED];
  int unknown_samples [CHECKED];
  int wrong_in_reset [CHECKED];
  int high_samples [CHECKED];
  realtime first_unknown [CHECKED];
  realtime first_wrong [CHECKED];
  logic [17:0] unknown_bits [CHECKED];
  logic [17:0] last_value [CHECKED];

  initial begin
    names[FE_READY] = "fe_ready";
    names[D2D_TX_VALID] = "d2d_tx_valid";
    names[D2D_TX_READY] = "d2d_tx_ready";
    names[D2D_RX_CREDIT] = "d2d_rx_credit";
    names[ENG_VALID] = "eng_valid";
    names[ENG_READY] = "eng_ready";
    names[SCAN_OUT] = "scan_out";
    names[AHB_READYOUT] = "ahb_readyout";
    names[AHB_RESP] = "ahb_resp";
    for (int i = 0; i < CHECKED; i++) begin
      widths[i] = 1;
      samples[i] = 0;
      unknown_samples[i] = 0;
      wrong_in_reset[i] = 0;
      high_samples[i] = 0;
      unknown_bits[i] = '0;
    end
    widths[ENG_VALID] = TILE_COUNT;
    widths[ENG_READY] = TILE_COUNT;
    widths[SCAN_OUT] = 2 * TILE_COUNT + 2;
  end

  // check windows
  // The handshake outputs come from registers without an asynchronous clear, and the system
  // keeps their receivers in reset for the first 8 core_clk edges with core_rst_n low, so they
  // are judged from the eighth edge. ahb_readyout and ahb_resp are registers that hresetn sets
  // only at an hclk edge, so they are judged from the first hclk edge with the pin low.
  // scan_out is the chain end ANDed with scan_en and is judged from time zero.
  logic scan_checks = 1'b0;
  logic core_checks = 1'b0;
  logic ahb_checks = 1'b0;
  logic core_pin_low = 1'b1;
  logic ahb_pin_low = 1'b1;
  int core_edges = 0;
  int known_from_edge = -1;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges == SYSTEM_RESET_EDGES) begin
      core_checks = 1'b1;
      $display("core outputs judged from core_clk edge %0d at %0.3f ns", core_edges, $realtime);
    end
  end

  // first edge after which every handshake output stays known
  always @(posedge core_clk) begin
    #0.1;
    // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit is known
    if ((^{fe_ready, d2d_tx_valid, d2d_tx_ready, d2d_rx_credit, eng_valid, eng_ready}) === 1'bx) begin
      known_from_edge = -1;
    end else if (known_from_edge < 0) begin
      known_from_edge = core_edges;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      #0.05 ahb_checks = 1'b1;
    end
  end

  task automatic judge(input int index, input logic [17:0] value, input logic [17:0] in_reset_value, input logic in_reset);
    logic unknown;
    unknown = 1'b0;
    for (int b = 0; b < widths[index]; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknown = 1'b1;
        unknown_bits[index][b] = 1'b1;
      end
    end
    samples[index] = samples[index] + 1;
    if (value !== '0 && !unknown) begin
      high_samples[index] = high_samples[index] + 1;
    end
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index] = unknown_samples[index] + 1;
    end
    if (in_reset) begin
      for (int b = 0; b < widths[index]; b++) begin
        if (value[b] !== in_reset_value[b]) begin
          if (wrong_in_reset[index] == 0) begin
            first_wrong[index] = $realtime;
          end
          wrong_in_reset[index] = wrong_in_reset[index] + 1;
          break;
        end
      end
    end
    last_value[index] = value;
  endtask

  task automatic sample_outputs();
    if (scan_checks) begin
      judge(SCAN_OUT, 18'(scan_out), '0, core_pin_low);
    end
    if (core_checks) begin
      judge(FE_READY, 18'(fe_ready), '0, core_pin_low);
      judge(D2D_TX_VALID, 18'(d2d_tx_valid), '0, core_pin_low);
      judge(D2D_TX_READY, 18'(d2d_tx_ready), '0, core_pin_low);
      judge(D2D_RX_CREDIT, 18'(d2d_rx_credit), '0, core_pin_low);
      judge(ENG_VALID, 18'(eng_valid), '0, core_pin_low);
      judge(ENG_READY, 18'(eng_ready), '0, core_pin_low);
    end
    if (ahb_checks) begin
      judge(AHB_READYOUT, 18'(ahb_readyout), 18'd1, ahb_pin_low);
      judge(AHB_RESP, 18'(ahb_resp), '0, ahb_pin_low);
    end
  endtask

  // outputs change only at clock edges and at the reset pins, so each steady interval is
  // sampled once, 100 ps after the edge that starts it
  always @(core_clk) begin
    #0.1 sample_outputs();
  end

  always @(hclk) begin
    #0.1 sample_outputs();
  end

  function automatic string bit_text(input logic [17:0] value, input int width);
    string text;
    text = "";
    for (int b = width - 1; b >= 0; b--) begin
      text = {text, value[b] === 1'b1 ? "1" : value[b] === 1'b0 ? "0" : value[b] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  function automatic int unknown_count(input logic [ENGINE_DATA_WIDTH-1:0] value, input int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // sequence
  initial begin
    int core_reset_cycles;
    int ahb_reset_cycles;
    int failures;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 16;
    end
    if (!$value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles)) begin
      ahb_reset_cycles = 4;
    end
    $display("core_rst_n low for %0d core_clk cycles, hresetn low for %0d hclk cycles", core_reset_cycles, ahb_reset_cycles);

    // power-up, both pins low from time zero with no falling edge
    #0.01;
    scan_checks = 1'b1;
    sample_outputs();

    // hresetn rises just after an hclk edge, as AMBA releases it
    fork
      begin
        repeat (ahb_reset_cycles) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        ahb_pin_low = 1'b0;
      end
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        core_pin_low = 1'b0;
        $display("core_rst_n released at %0.3f ns", $realtime);
      end
    join
    sample_outputs();

    // the peer die leaves reset with this one, and its ready level arrives through the flit layer
    repeat (RELEASE_CYCLES) @(posedge core_clk);
    peer_released = 1'b1;
    repeat (AFTER_RELEASE_CYCLES - RELEASE_CYCLES) @(posedge core_clk);
    #0.2;

    // results
    failures = 0;
    for (int i = 0; i < CHECKED; i++) begin
      string verdict;
      string detail;
      verdict = "pass";
      detail = "";
      if (samples[i] == 0) begin
        verdict = "FAIL";
        detail = ", never sampled";
      end
      if (unknown_samples[i] > 0) begin
        verdict = "FAIL";
        detail = $sformatf("%s, unknown in %0d samples from %0.3f ns, bits ever unknown %s", detail, unknown_samples[i], first_unknown[i], bit_text(unknown_bits[i], widths[i]));
      end
      if (wrong_in_reset[i] > 0) begin
        verdict = "FAIL";
        detail = $sformatf("%s, off its reset value in %0d samples from %0.3f ns", detail, wrong_in_reset[i], first_wrong[i]);
      end
      if (verdict != "pass") begin
        failures++;
      end
      $display("output %s %s %0d samples, %0d with a bit high, last %s%s", names[i], verdict, samples[i], high_samples[i], bit_text(last_value[i], widths[i]), detail);
    end

    if (known_from_edge < 0) begin
      $display("handshake outputs unknown at the end");
    end else begin
      $display("handshake outputs known from core_clk edge %0d", known_from_edge);
    end
    $display("data d2d_tx_data unchecked, %0d of %0d bits unknown at the end", unknown_count(ENGINE_DATA_WIDTH'(d2d_tx_data), RECORD_WIDTH), RECORD_WIDTH);
    $display("data eng_data unchecked, %0d of %0d bits unknown at the end", unknown_count(eng_data, ENGINE_DATA_WIDTH), ENGINE_DATA_WIDTH);
    $display("data ahb_rdata unchecked, %0d of %0d bits unknown at the end", unknown_count(ENGINE_DATA_WIDTH'(ahb_rdata), CONFIG_DATA_WIDTH), CONFIG_DATA_WIDTH);

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL %0d outputs", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000;
    $display("RESET CHECK FAIL watchdog");
    $finish;
  end

endmodule
