module ahb_reset_skew_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gudja_pkg::*;

  localparam logic [11:0] START_SEQUENCE = 12'h004;
  localparam logic [8:0]  START_SEQUENCE_WORD = 9'd1;
  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [31:0] FIRST_DATA = 32'h1111_1111;
  localparam logic [31:0] RESET_DATA = 32'hdead_beef;
  localparam logic [31:0] LATER_DATA = 32'h2222_2222;

  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime DRIVE_DELAY = 0.05;

  // pulse of hresetn at the hclk reset synchronizer around edge k, and the same pulse
  // at the four data-phase registers later by the skew
  localparam realtime FALL_BEFORE_EDGE = 0.25;
  localparam realtime RISE_AFTER_EDGE = 0.05;
  localparam realtime SKEW = 0.3;
  localparam int      IDLE_CYCLES = 40;

  // clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #0.317;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    forever begin
      #0.472;
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
    end
  end

  // resets, both pins low from time zero
  logic hresetn_synchronizer = 1'b0;
  logic hresetn_registers = 1'b0;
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
    .hresetn                  (hresetn_registers),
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

  // The synchronizer takes the early pin. Icarus joins a port to the net above it,
  // so that a force here would move the data-phase registers' pin too.
  initial force slave.hclk_synchronizer.reset_in_n = hresetn_synchronizer;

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
  int          writes = 0;
  int          reads = 0;
  logic [31:0] first_write_data = '0;
  logic        first_write_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset && access_valid === 1'b1) begin
      if (access_write) begin
        writes++;
        $display("core write %0d word %0d data 0x%08h at %0.3f ns", writes, access_word, access_wdata, $realtime);
        if (!first_write_seen) begin
          first_write_seen = 1'b1;
          first_write_data = access_wdata;
        end
      end else begin
        reads++;
        $display("core read %0d word %0d at %0.3f ns", reads, access_word, $realtime);
      end
    end
  end

  // single transfer, driven just after an edge and ended by ahb_readyout
  task automatic transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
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
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    read_data = ahb_rdata;
    response = ahb_resp;
  endtask

  // the pulse, with the bus idle after it
  realtime edge_k;
  int      busy_edges = 0;
  logic    watching = 1'b0;

  always @(posedge hclk) begin
    if (watching && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      busy_edges++;
      if (busy_edges == 1) begin
        $display("ahb_readyout %b ahb_resp %b at the hclk edge at %0.3f ns, %0.1f cycles after edge k",
                 ahb_readyout, ahb_resp, $realtime, ($realtime - edge_k) / HCLK_PERIOD);
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic response;

    // both resets at power-up, hresetn released just after an hclk edge as AMBA does
    repeat (12) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_reset = 1'b0;
    repeat (12) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn_synchronizer = 1'b1;
    hresetn_registers = 1'b1;
    repeat (8) @(posedge hclk);
    if (core_reset_synchronized !== 1'b0) fail("core reset status still set before the first access");

    // a write to START_SEQUENCE, taken by the core_clk side
    fork
      transfer(1'b1, START_SEQUENCE, FIRST_DATA, data, response);
    join_none
    wait (first_write_seen);

    // edge k is the next hclk edge but one, before the acknowledge returns
    @(posedge hclk);
    edge_k = $realtime + HCLK_PERIOD;
    #(HCLK_PERIOD - FALL_BEFORE_EDGE);
    if (slave.pending !== 1'b1 || request !== 1'b1 || acknowledge_synchronized !== 1'b0) begin
      fail($sformatf("write not waiting before edge k (pending %b request %b acknowledge %b)", slave.pending, request,
                     acknowledge_synchronized));
    end
    disable fork;
    $display("hresetn pulse at the synchronizer from %0.3f to %0.3f ns, at the data-phase registers from %0.3f to %0.3f ns, edge k at %0.3f ns",
             $realtime, edge_k + RISE_AFTER_EDGE, $realtime + SKEW, edge_k + RISE_AFTER_EDGE + SKEW, edge_k);
    fork
      begin
        hresetn_synchronizer = 1'b0;
        #(FALL_BEFORE_EDGE + RISE_AFTER_EDGE);
        hresetn_synchronizer = 1'b1;
      end
      begin
        #(SKEW);
        hresetn_registers = 1'b0;
        #(FALL_BEFORE_EDGE + RISE_AFTER_EDGE);
        hresetn_registers = 1'b1;
      end
      begin
        #(SKEW / 2.0);
        if (slave.hresetn !== 1'b1 || slave.hclk_synchronizer.reset_in_n !== 1'b0) fail("the two pins are not apart");
      end
    join
    if (request !== 1'b0) fail("request still high after the pulse, which the synchronizer missed");

    // the master, reset with the slave, leaves other data on the bus
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_wdata = RESET_DATA;
    @(posedge hclk);
    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge hclk);
    watching = 1'b0;
    $display("after the pulse: %0d core writes, ahb_readyout low or ERROR at %0d of %0d hclk edges", writes, busy_edges,
             IDLE_CYCLES);
    if (writes != 1) fail($sformatf("%0d writes reached the core_clk side, expected the one already taken", writes));
    if (first_write_data !== FIRST_DATA) fail($sformatf("first write carried 0x%08h, expected 0x%08h", first_write_data, FIRST_DATA));
    if (start_sequence !== FIRST_DATA) fail($sformatf("START_SEQUENCE 0x%08h after the pulse, expected 0x%08h", start_sequence, FIRST_DATA));
    if (busy_edges != 0) fail("slave not idle with ahb_readyout high and OKAY after the pulse");

    // the next write and a read are served
    transfer(1'b1, START_SEQUENCE, LATER_DATA, data, response);
    if (response !== 1'b0) fail("write after the pulse answered ERROR");
    transfer(1'b0, START_SEQUENCE, '0, data, response);
    if (response !== 1'b0) fail("read after the pulse answered ERROR");
    if (data !== LATER_DATA) fail($sformatf("read of START_SEQUENCE returned 0x%08h, expected 0x%08h", data, LATER_DATA));
    $display("read after the pulse: 0x%08h", data);
    if (writes != 2 || reads != 1) fail($sformatf("%0d writes and %0d reads at the core_clk side, expected 2 and 1", writes, reads));

    if (errors == 0) $display("SKEW SIM PASS");
    else $display("SKEW SIM FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("SKEW SIM FAIL watchdog");
    $finish;
  end

endmodule
