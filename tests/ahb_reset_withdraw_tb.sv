module ahb_reset_withdraw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gudja_pkg::*;

  localparam logic [11:0] START_SEQUENCE = 12'h004;
  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [31:0] SETUP_DATA = 32'h3333_3333;
  localparam logic [31:0] WAITING_DATA = 32'h1111_1111;
  localparam logic [31:0] RESET_DATA = 32'hdead_beef;
  localparam logic [31:0] LATER_DATA = 32'h2222_2222;

  localparam realtime HCLK_PERIOD = 2.0;
  localparam int      CORE_FIRST_EDGE_PS = 472;
  localparam int      CORE_PERIOD_PS = 943;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime RISE_AFTER_EDGE = 0.05;
  localparam int      IDLE_CYCLES = 24;
  localparam int      TRANSFER_CYCLES = 32;

  // hresetn falls this far from edge a+1, the edge at which the slave raises the request
  int fall_ps = 200;

  // Edge a is chosen so that the first core_clk edge after a+1 lies in this window. A fall
  // at 50 or 200 ps then comes before core_clk samples the request, and one at 500 or
  // 900 ps after one sample. The phase moves by 114 ps an hclk cycle.
  localparam int PHASE_MIN_PS = 300;
  localparam int PHASE_MAX_PS = 414;

  // clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #0.317;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    forever begin
      #(CORE_FIRST_EDGE_PS / 1000.0);
      core_clk = 1'b1;
      #((CORE_PERIOD_PS - CORE_FIRST_EDGE_PS) / 1000.0);
      core_clk = 1'b0;
    end
  end

  function automatic int core_phase_ps(input realtime moment);
    longint edge_ps;
    edge_ps = longint'(moment * 1000.0);
    return (CORE_PERIOD_PS - int'((edge_ps - CORE_FIRST_EDGE_PS) % CORE_PERIOD_PS)) % CORE_PERIOD_PS;
  endfunction

  function automatic logic phase_in_window(input realtime moment);
    return core_phase_ps(moment) >= PHASE_MIN_PS && core_phase_ps(moment) < PHASE_MAX_PS;
  endfunction

  // resets, both pins low from time zero
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_reset = 1'b1;

  // bus
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = IDLE;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  // crossing
  logic        request;
  logic [8:0]  request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_synchronized;
  logic        busy_synchronized;
  logic        core_reset_synchronized;
  logic [31:0] response_data;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        merge_enable;
  logic        clock_gate_override;
  logic [31:0] start_sequence;
  logic [TILE_COUNT-1:0] tile_valid;
  logic        tile_write;
  logic [CONFIG_ADDR_WIDTH-1:0] tile_addr;
  logic [31:0] tile_wdata;

  ahb_slave slave (
    .hclk                     (hclk),
    .hresetn                  (hresetn),
    .test_mode                (1'b0),
    .ahb_sel                  (ahb_sel),
    .ahb_addr                 (ahb_addr),
    .ahb_trans                (ahb_trans),
    .ahb_write                (ahb_write),
    .ahb_size                 (ahb_size),
    .ahb_wdata                (ahb_wdata),
    .ahb_ready                (ahb_readyout),
    .ahb_readyout             (ahb_readyout),
    .ahb_rdata                (ahb_rdata),
    .ahb_resp                 (ahb_resp),
    .request                  (request),
    .request_word             (request_word),
    .request_write            (request_write),
    .request_wdata            (request_wdata),
    .acknowledge_synchronized (acknowledge_synchronized),
    .busy_synchronized        (busy_synchronized),
    .core_reset_synchronized  (core_reset_synchronized),
    .response_data            (response_data)
  );

  config_crossing crossing (
    .hclk                     (hclk),
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .core_reset               (core_reset),
    .request                  (request),
    .request_word             (request_word),
    .request_write            (request_write),
    .request_wdata            (request_wdata),
    .acknowledge_synchronized (acknowledge_synchronized),
    .busy_synchronized        (busy_synchronized),
    .core_reset_synchronized  (core_reset_synchronized),
    .response_data            (response_data),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_word              (access_word),
    .access_wdata             (access_wdata),
    .access_done              (access_done),
    .access_rdata             (access_rdata)
  );

  config_registers registers (
    .clock                (core_clk),
    .reset                (core_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_word          (access_word),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .merge_enable         (merge_enable),
    .clock_gate_override  (clock_gate_override),
    .start_sequence       (start_sequence),
    .sequence_error_event (1'b0),
    .next_sequence        ('0),
    .records_issued       ('0),
    .records_local        ('0),
    .records_peer         ('0),
    .stall_order          ('0),
    .stall_credit         ('0),
    .sequence_errors      ('0),
    .heads_discarded      ('0),
    .tile_valid           (tile_valid),
    .tile_write           (tile_write),
    .tile_addr            (tile_addr),
    .tile_wdata           (tile_wdata),
    .tile_rvalid          (1'b0),
    .tile_rdata           ('0)
  );

  int errors = 0;

  function void fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endfunction

  // accesses that the core_clk side makes
  int writes = 0;
  int reads = 0;

  always @(posedge core_clk) begin
    if (!core_reset && access_valid === 1'b1) begin
      if (access_write) begin
        writes++;
        $display("core write %0d word %0d data 0x%08h at %0.3f ns", writes, access_word, access_wdata, $realtime);
      end else begin
        reads++;
        $display("core read %0d word %0d at %0.3f ns", reads, access_word, $realtime);
      end
    end
  end

  // core_clk samples of the raised request before the fall
  logic counting = 1'b0;
  int   samples = 0;

  always @(posedge core_clk) begin
    if (counting && request === 1'b1) samples++;
  end

  // while the pin is low the slave answers OKAY without wait states
  logic pulse = 1'b0;
  int   low_edges = 0;

  always @(posedge hclk) begin
    if (pulse) begin
      low_edges++;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail($sformatf("ahb_readyout %b ahb_resp %b at the hclk edge at %0.3f ns with hresetn low", ahb_readyout,
                       ahb_resp, $realtime));
      end
    end
  end

  // after the pulse the bus is idle and the slave answers OKAY without wait states
  int   busy_edges = 0;
  logic watching = 1'b0;

  always @(posedge hclk) begin
    if (watching && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) busy_edges++;
  end

  // single transfer, driven just after an edge and ended by ahb_readyout
  task automatic transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int cycles;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_trans = NONSEQ;
    ahb_write = is_write;
    ahb_addr = address;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    #(DRIVE_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_wdata = data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_readyout !== 1'b1 && cycles < TRANSFER_CYCLES + 8);
    if (cycles > TRANSFER_CYCLES) fail($sformatf("transfer to 0x%03h ended after %0d hclk cycles", address, cycles));
    read_data = ahb_rdata;
    response = ahb_resp;
  endtask

  // edge a is the address phase of the waiting write
  realtime edge_a;
  realtime edge_raise;
  realtime fall_time;
  realtime rise_time;

  initial begin
    logic [31:0] data;
    logic response;
    int setup_writes;

    void'($value$plusargs("fall_ps=%d", fall_ps));

    // both resets at power-up, hresetn released just after an hclk edge
    repeat (12) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_reset = 1'b0;
    repeat (12) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    if (core_reset_synchronized !== 1'b0) fail("core reset status still set before the first access");

    // a known value in START_SEQUENCE
    transfer(1'b1, START_SEQUENCE, SETUP_DATA, data, response);
    if (response !== 1'b0) fail("setup write answered ERROR");
    repeat (8) @(posedge hclk);
    if (start_sequence !== SETUP_DATA) fail($sformatf("START_SEQUENCE 0x%08h after the setup write", start_sequence));
    if (busy_synchronized !== 1'b0 || acknowledge_synchronized !== 1'b0 || request !== 1'b0) begin
      fail("crossing not idle before the waiting write");
    end
    setup_writes = writes;

    // the waiting write, address phase at edge a
    do @(posedge hclk); while (!phase_in_window($realtime + 2 * HCLK_PERIOD));
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_trans = NONSEQ;
    ahb_write = 1'b1;
    ahb_addr = START_SEQUENCE;
    @(posedge hclk);
    edge_a = $realtime;
    edge_raise = edge_a + HCLK_PERIOD;
    fall_time = edge_raise + fall_ps / 1000.0;
    rise_time = edge_a + 3 * HCLK_PERIOD + RISE_AFTER_EDGE;
    #(DRIVE_DELAY);
    if (slave.pending !== 1'b1 || ahb_readyout !== 1'b0) fail("write not taken at edge a");
    if (request_wdata !== SETUP_DATA) fail($sformatf("access fields hold 0x%08h before edge a+1", request_wdata));
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_wdata = WAITING_DATA;

    fork
      begin
        @(posedge hclk);
        #0.01;
        $display("edge a+1 at %0.3f ns, core_clk %0d ps later: request %b, access fields word %0d write %b data 0x%08h",
                 edge_raise, core_phase_ps(edge_raise), request, request_word, request_write, request_wdata);

        // Only the D inputs show a raise that a fall before the edge withdraws. Where the
        // fields were not loaded, the fall did not meet the raising edge's setup window.
        if (fall_ps < 0 && request_wdata === SETUP_DATA) begin
          fail("access fields not loaded at edge a+1, so the fall missed its setup window");
        end
      end
      begin
        if (fall_ps >= 0) begin
          @(posedge hclk);
          counting = 1'b1;
        end
        #(fall_time - $realtime);
        counting = 1'b0;
        $display("hresetn falls at %0.3f ns, %0d ps from edge a+1, rises at %0.3f ns; core_clk samples of the request before the fall: %0d",
                 $realtime, fall_ps, rise_time, samples);
        if (fall_ps >= 0 && request !== 1'b1) fail("request not raised before the fall");
        if (fall_ps < 0 && (request !== 1'b0 || slave.pending !== 1'b1)) fail("write not waiting for its raise at the fall");
        if (crossing.request_synchronized !== 1'b0) fail("synchronized request already high at the fall");

        // the master, reset with the slave
        hresetn = 1'b0;
        pulse = 1'b1;
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
        ahb_wdata = RESET_DATA;
        #0.01;
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) fail("slave not answering OKAY without wait states after the fall");
      end
    join

    #(rise_time - $realtime);
    hresetn = 1'b1;
    pulse = 1'b0;
    if (low_edges != (fall_ps < 0 ? 3 : 2)) fail($sformatf("%0d hclk edges with hresetn low", low_edges));

    // nothing of the withdrawn write is made
    @(posedge hclk);
    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge hclk);
    watching = 1'b0;
    $display("after the pulse: START_SEQUENCE 0x%08h, %0d writes of the withdrawn access", start_sequence, writes - setup_writes);
    if (writes != setup_writes) fail($sformatf("%0d writes of the withdrawn access reached the core_clk side", writes - setup_writes));
    if (start_sequence !== SETUP_DATA) fail($sformatf("START_SEQUENCE 0x%08h after the pulse, expected 0x%08h", start_sequence, SETUP_DATA));
    if (busy_edges != 0) fail("slave not idle with ahb_readyout high and OKAY after the pulse");

    // the next write and a read are served
    transfer(1'b1, START_SEQUENCE, LATER_DATA, data, response);
    if (response !== 1'b0) fail("write after the pulse answered ERROR");
    transfer(1'b0, START_SEQUENCE, '0, data, response);
    if (response !== 1'b0) fail("read after the pulse answered ERROR");
    $display("read after the pulse: 0x%08h", data);
    if (data !== LATER_DATA) fail($sformatf("read of START_SEQUENCE returned 0x%08h, expected 0x%08h", data, LATER_DATA));
    if (writes != setup_writes + 1 || reads != 1) begin
      fail($sformatf("%0d writes and %0d reads at the core_clk side after the pulse, expected 1 and 1", writes - setup_writes,
                     reads));
    end

    if (errors == 0) $display("WITHDRAW SIM PASS");
    else $display("WITHDRAW SIM FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("WITHDRAW SIM FAIL watchdog");
    $finish;
  end

endmodule
