module binning_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gudja_pkg::*;

  // tile window word addresses
  localparam int RECTANGLE_WORDS = 2 * REGION_COUNT;
  localparam int REGION_ENABLE_WORD = 16;
  localparam int RECORDS_WRITTEN_WORD = 17;
  localparam int RECORDS_DROPPED_WORD = 18;
  localparam int WINDOW_WORDS = 19;

  // clock
  logic core_clk = 1'b0;
  real  core_period_ns = 0.943;
  real  core_high_ns;
  real  core_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // dut ports
  logic                         reset = 1'b1;
  logic                         test_mode = 1'b0;
  logic                         scan_en = 1'b0;
  logic [1:0]                   scan_in = '0;
  logic [1:0]                   scan_out;
  logic                         record_valid = 1'b0;
  logic [RECORD_WIDTH-1:0]      record_data = '0;
  logic                         config_valid = 1'b0;
  logic                         config_write = 1'b0;
  logic [CONFIG_ADDR_WIDTH-1:0] config_addr = '0;
  logic [CONFIG_DATA_WIDTH-1:0] config_wdata = '0;
  logic                         config_override = 1'b0;
  logic                         config_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] config_rdata;
  logic                         credit_free;
  logic                         credit_drop;
  logic                         eng_valid;
  logic [RECORD_WIDTH-1:0]      eng_data;
  logic                         eng_ready;
  logic                         eng_credit = 1'b0;

  binning_tile dut (
    .core_clk        (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .config_valid    (config_valid),
    .config_write    (config_write),
    .config_addr     (config_addr),
    .config_wdata    (config_wdata),
    .config_override (config_override),
    .config_rvalid   (config_rvalid),
    .config_rdata    (config_rdata),
    .credit_free     (credit_free),
    .credit_drop     (credit_drop),
    .eng_valid       (eng_valid),
    .eng_data        (eng_data),
    .eng_ready       (eng_ready),
    .eng_credit      (eng_credit)
  );

  // run control
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 2000;

  function void fail(input string message);
    $display("BENCH FAIL [%0t] %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: binning_tile_tb still running after %0d cycles", cycle);
      $finish;
    end
  end

  // register shadow
  logic [CONFIG_DATA_WIDTH-1:0] rectangle_shadow [RECTANGLE_WORDS];
  logic [REGION_COUNT-1:0]      enable_shadow = '0;
  int                           kept = 0;
  int                           dropped = 0;

  function void clear_shadow();
    for (int w = 0; w < RECTANGLE_WORDS; w++) rectangle_shadow[w] = '0;
    enable_shadow = '0;
    kept = 0;
    dropped = 0;
  endfunction

  function automatic logic [CONFIG_DATA_WIDTH-1:0] shadow_word(input int address);
    if (address < RECTANGLE_WORDS) return rectangle_shadow[address];
    if (address == REGION_ENABLE_WORD) return CONFIG_DATA_WIDTH'(enable_shadow);
    if (address == RECORDS_WRITTEN_WORD) return CONFIG_DATA_WIDTH'(kept);
    return CONFIG_DATA_WIDTH'(dropped);
  endfunction

  function automatic logic keeps(input logic [RECORD_WIDTH-1:0] record);
    logic [31:0] low;
    logic [31:0] high;
    for (int r = 0; r < REGION_COUNT; r++) begin
      low = rectangle_shadow[2*r];
      high = rectangle_shadow[2*r+1];
      if (enable_shadow[r] &&
          record[15:0] <= high[15:0] && record[47:32] >= low[15:0] &&
          record[31:16] <= high[31:16] && record[63:48] >= low[31:16]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // port monitor, every output judged at every edge once reset has reached the tile's registers
  logic [CONFIG_DATA_WIDTH-1:0] read_expect = '0;
  logic                         read_stage [3] = '{1'b0, 1'b0, 1'b0};
  logic [CONFIG_DATA_WIDTH-1:0] answer_stage [3];
  logic [RECORD_WIDTH-1:0]      delivery_due [longint];
  bit                           free_due [longint];
  bit                           drop_due [longint];
  int                           reset_edges = 0;
  logic                         judging = 1'b0;
  int                           answers = 0;

  always @(posedge core_clk) begin
    logic delivery;
    logic free;
    logic drop;

    cycle++;
    if (reset === 1'b1) reset_edges++;
    else reset_edges = 0;

    if (judging) begin
      if (config_rvalid !== read_stage[2]) begin
        fail($sformatf("config_rvalid %b, expected %b three edges after a read was registered", config_rvalid, read_stage[2]));
      end else if (config_rvalid === 1'b1) begin
        answers++;
        if (config_rdata !== answer_stage[2]) fail($sformatf("config_rdata %h, expected %h", config_rdata, answer_stage[2]));
      end
      if (config_rvalid !== 1'b1 && config_rdata !== '0) begin
        fail($sformatf("config_rdata %h while config_rvalid is low", config_rdata));
      end

      delivery = delivery_due.exists(cycle);
      free = free_due.exists(cycle);
      drop = drop_due.exists(cycle);
      if (eng_valid !== delivery) begin
        fail($sformatf("eng_valid %b, expected %b", eng_valid, delivery));
      end else if (delivery && eng_data !== delivery_due[cycle]) begin
        fail($sformatf("eng_data %h, expected %h", eng_data, delivery_due[cycle]));
      end
      if (credit_free !== free) fail($sformatf("credit_free %b, expected %b", credit_free, free));
      if (credit_drop !== drop) fail($sformatf("credit_drop %b, expected %b", credit_drop, drop));
      if (reset_edges >= 3 && eng_ready !== 1'b0) fail($sformatf("eng_ready %b with the tile in reset", eng_ready));
    end
    if (reset_edges >= 2) judging = 1'b1;

    // a kept record reaches eng_valid 4 edges after its tile_input edge and frees its entry one edge later
    if (reset !== 1'b1 && record_valid === 1'b1) begin
      if (keeps(record_data)) begin
        delivery_due[cycle + 5] = record_data;
        free_due[cycle + 6] = 1'b1;
        kept++;
      end else begin
        drop_due[cycle + 4] = 1'b1;
        dropped++;
      end
    end

    read_stage[2] = read_stage[1];
    answer_stage[2] = answer_stage[1];
    read_stage[1] = read_stage[0];
    answer_stage[1] = answer_stage[0];
    read_stage[0] = reset !== 1'b1 && config_valid === 1'b1 && config_write === 1'b0;
    answer_stage[0] = read_expect;
  end

  // bus accesses, each started just after an edge
  task automatic write_word(input int address, input logic [CONFIG_DATA_WIDTH-1:0] data);
    config_valid <= 1'b1;
    config_write <= 1'b1;
    config_addr <= CONFIG_ADDR_WIDTH'(address);
    config_wdata <= data;
    @(posedge core_clk);
    config_valid <= 1'b0;
    config_write <= 1'b0;
    config_wdata <= '0;
    if (address < RECTANGLE_WORDS) rectangle_shadow[address] = data;
    else if (address == REGION_ENABLE_WORD) enable_shadow = data[REGION_COUNT-1:0];
    @(posedge core_clk);
  endtask

  task automatic read_word(input int address);
    config_valid <= 1'b1;
    config_write <= 1'b0;
    config_addr <= CONFIG_ADDR_WIDTH'(address);
    read_expect <= shadow_word(address);
    @(posedge core_clk);
    config_valid <= 1'b0;
    read_expect <= '0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic send_record(input logic [15:0] x_min, input logic [15:0] y_min,
                             input logic [15:0] x_max, input logic [15:0] y_max,
                             input logic [31:0] sequence_number);
    record_valid <= 1'b1;
    record_data <= {32'hA77E_0000 | sequence_number, sequence_number, y_max, x_max, y_min, x_min};
    @(posedge core_clk);
    record_valid <= 1'b0;
    record_data <= '0;
    repeat (9) @(posedge core_clk);
  endtask

  task automatic hold_reset(input int edges);
    reset <= 1'b1;
    repeat (edges) @(posedge core_clk);
    reset <= 1'b0;
    clear_shadow();
  endtask

  task automatic wait_for_ready();
    int waited = 0;
    while (eng_ready !== 1'b1 && waited < 4) begin
      @(posedge core_clk);
      waited++;
    end
    if (eng_ready !== 1'b1) fail("eng_ready still low 4 edges after reset");
  endtask

  // rectangle words: 0, 1 and 5 are used by the records, the rest only read back
  function automatic logic [CONFIG_DATA_WIDTH-1:0] rectangle_value(input int word);
    case (word)
      0: return {16'd50, 16'd100};
      1: return {16'd149, 16'd199};
      2: return {16'd3000, 16'd3000};
      3: return {16'd3100, 16'd3100};
      10: return {16'd2000, 16'd1000};
      11: return {16'd2100, 16'd1100};
      default: return 32'h5A0F_C3A5 ^ (32'h0101_1001 * CONFIG_DATA_WIDTH'(word));
    endcase
  endfunction

  initial begin
    clear_shadow();

    // reset
    @(posedge core_clk);
    hold_reset(8);
    @(posedge core_clk);
    wait_for_ready();

    // reset values
    for (int address = 0; address < WINDOW_WORDS; address++) read_word(address);

    // rectangles and enables
    for (int word = 0; word < RECTANGLE_WORDS; word++) write_word(word, rectangle_value(word));
    for (int word = 0; word < RECTANGLE_WORDS; word++) read_word(word);
    write_word(REGION_ENABLE_WORD, 32'hFFFF_FF21);
    read_word(REGION_ENABLE_WORD);

    // counters ignore writes
    write_word(RECORDS_WRITTEN_WORD, 32'hFFFF_FFFF);
    write_word(RECORDS_DROPPED_WORD, 32'h0000_0001);
    read_word(RECORDS_WRITTEN_WORD);
    read_word(RECORDS_DROPPED_WORD);

    // engine credits
    eng_credit <= 1'b1;
    repeat (4) @(posedge core_clk);
    eng_credit <= 1'b0;
    repeat (2) @(posedge core_clk);

    // records: inside region 0, outside all, touching region 5 on its corner, inside disabled region 1
    send_record(16'd120, 16'd60, 16'd130, 16'd70, 32'd1);
    send_record(16'd500, 16'd500, 16'd600, 16'd600, 32'd2);
    send_record(16'd900, 16'd1900, 16'd1000, 16'd2000, 32'd3);
    send_record(16'd3050, 16'd3050, 16'd3060, 16'd3060, 32'd4);
    read_word(RECORDS_WRITTEN_WORD);
    read_word(RECORDS_DROPPED_WORD);
    if (kept != 2 || dropped != 2) fail($sformatf("bench filter kept %0d and dropped %0d, expected 2 and 2", kept, dropped));

    // a second reset clears every register, read from the first cycle after it ends
    hold_reset(8);
    read_word(REGION_ENABLE_WORD);
    read_word(0);
    read_word(RECORDS_WRITTEN_WORD);
    read_word(RECORDS_DROPPED_WORD);
    wait_for_ready();
    repeat (8) @(posedge core_clk);

    if (answers != WINDOW_WORDS + RECTANGLE_WORDS + 9) fail($sformatf("%0d read answers seen", answers));
    $display("binning_tile_tb: %0d cycles, %0d read answers", cycle, answers);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
