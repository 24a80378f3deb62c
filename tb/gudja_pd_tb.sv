module gudja_pd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gudja_pkg::*;

  localparam int TILES = 8;
  localparam int CREDITS_PER_TILE = 4 * ENTRIES_PER_BANK;
  localparam int SPINE_DELAY [TILES] = '{2, 2, 3, 3, 3, 3, 4, 4};
  localparam int ENGINE_LATENCY [TILES] = '{8, 8, 9, 9, 9, 9, 10, 10};

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] START_SEQUENCE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] NEXT_SEQUENCE = 12'h00C;
  localparam logic [11:0] RECORDS_ISSUED = 12'h010;
  localparam logic [11:0] RECORDS_LOCAL = 12'h014;
  localparam logic [11:0] RECORDS_PEER = 12'h018;
  localparam logic [11:0] STALL_ORDER = 12'h01C;
  localparam logic [11:0] STALL_CREDIT = 12'h020;
  localparam logic [11:0] SEQUENCE_ERRORS = 12'h024;
  localparam logic [11:0] HEADS_DISCARDED = 12'h028;
  localparam logic [11:0] PARAMETERS = 12'h02C;

  localparam logic [31:0] MERGE_ENABLE = 32'h1;
  localparam logic [31:0] CLOCK_GATE_OVERRIDE = 32'h2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // stream patterns
  localparam int ALTERNATE = 0;
  localparam int BATCH = 1;
  localparam int RANDOM_RUNS = 2;
  localparam int LOCAL_ONLY = 3;
  localparam int PEER_ONLY = 4;

  // record kinds
  localparam int VIRUS = 0;
  localparam int RANDOM_BOX = 1;
  localparam int FULL_BOX = 2;
  localparam int MOVE_BOX = 3;

  function automatic logic [11:0] rect_min_address(input int tile, input int rect);
    return 12'h400 + 12'(tile * 'h80) + 12'(rect * 8);
  endfunction

  function automatic logic [11:0] rect_max_address(input int tile, input int rect);
    return 12'h404 + 12'(tile * 'h80) + 12'(rect * 8);
  endfunction

  function automatic logic [11:0] region_enable_address(input int tile);
    return 12'h440 + 12'(tile * 'h80);
  endfunction

  function automatic logic [11:0] records_written_address(input int tile);
    return 12'h444 + 12'(tile * 'h80);
  endfunction

  function automatic logic [11:0] records_dropped_address(input int tile);
    return 12'h448 + 12'(tile * 'h80);
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  real  core_period_ns = 0.943;
  real  core_high_ns;
  real  core_low_ns;

  // core_clk stops low before its next rising edge while core_clock_running is low
  logic core_clock_running = 1'b1;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      if (!core_clock_running) begin
        wait (core_clock_running);
        #(core_low_ns);
      end
      core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // hclk runs at 2.0 ns from an offset that is no multiple of the core period
  initial begin
    #0.317;
    forever #1.0 hclk = ~hclk;
  end

  // dut ports
  logic          core_rst_n = 1'b1;
  logic          hresetn = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [17:0]   scan_in = '0;
  logic [17:0]   scan_out;
  logic          fe_valid = 1'b0;
  logic [127:0]  fe_data = '0;
  logic          fe_ready;
  logic          d2d_rx_valid;
  logic [127:0]  d2d_rx_data;
  logic          d2d_rx_ready;
  logic          d2d_rx_credit;
  logic          d2d_tx_valid;
  logic [127:0]  d2d_tx_data;
  logic          d2d_tx_ready;
  logic          d2d_tx_credit;
  logic [7:0]    eng_valid;
  logic [1023:0] eng_data;
  logic [7:0]    eng_ready;
  logic [7:0]    eng_credit;
  logic          ahb_sel;
  logic          ahb_write;
  logic          ahb_ready;
  logic [11:0]   ahb_addr;
  logic [1:0]    ahb_trans;
  logic [2:0]    ahb_size;
  logic [2:0]    ahb_burst;
  logic [3:0]    ahb_prot;
  logic [31:0]   ahb_wdata;
  logic          ahb_readyout;
  logic [31:0]   ahb_rdata;
  logic          ahb_resp;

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
    .ahb_write     (ahb_write),
    .ahb_ready     (ahb_ready),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp)
  );

  // single slave, so the bus ready is the slave's own
  assign ahb_ready = ahb_readyout;

  ahb_master ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  // peer die
  logic         peer_reset = 1'b1;
  int           peer_send_percent = 100;
  int           peer_drain_percent = 100;
  logic [31:0]  peer_seed = 32'h1234567;
  logic         peer_received_valid;
  logic [127:0] peer_received_data;
  logic         peer_link_up;

  peer_die peer (
    .core_clk       (core_clk),
    .reset          (peer_reset),
    .d2d_tx_valid   (d2d_tx_valid),
    .d2d_tx_data    (d2d_tx_data),
    .d2d_tx_ready   (d2d_tx_ready),
    .d2d_rx_credit  (d2d_rx_credit),
    .d2d_rx_valid   (d2d_rx_valid),
    .d2d_rx_data    (d2d_rx_data),
    .d2d_rx_ready   (d2d_rx_ready),
    .d2d_tx_credit  (d2d_tx_credit),
    .send_percent   (peer_send_percent),
    .drain_percent  (peer_drain_percent),
    .seed           (peer_seed),
    .received_valid (peer_received_valid),
    .received_data  (peer_received_data),
    .link_up        (peer_link_up)
  );

  // engines
  int          engine_depth [TILES];
  int          engine_drain [TILES];
  logic [31:0] engine_seed [TILES];
  logic        stray_credits = 1'b0;
  logic        engine_reset = 1'b1;

  initial begin
    for (int k = 0; k < TILES; k++) begin
      engine_depth[k] = 16;
      engine_drain[k] = 100;
      engine_seed[k] = 32'h9e3779b9 * (k + 1);
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : engines
    engine_model engine (
      .core_clk      (core_clk),
      .reset         (engine_reset),
      .eng_valid     (eng_valid[k]),
      .eng_data      (eng_data[128*k +: 128]),
      .eng_ready     (eng_ready[k]),
      .eng_credit    (eng_credit[k]),
      .depth         (engine_depth[k]),
      .drain_percent (engine_drain[k]),
      .stray_credits (stray_credits),
      .seed          (engine_seed[k])
    );
  end

  // run control
  string       test_name = "power_virus_workload";
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 60000;
  logic [31:0] random_state = 32'h1;

  longint      hclk_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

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
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // hclk runs at about half the core_clk rate, so this fires first only when core_clk stands still
  always @(posedge hclk) begin
    if (hclk_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d hclk cycles and %0d core_clk cycles", test_name, hclk_cycle, cycle);
      $finish;
    end
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [31:0] record_sequence(input logic [127:0] record);
    return record[95:64];
  endfunction

  function automatic logic overlaps(input logic [127:0] record, input logic [31:0] rect_min, input logic [31:0] rect_max);
    return record[15:0] <= rect_max[15:0] && record[47:32] >= rect_min[15:0] &&
           record[31:16] <= rect_max[31:16] && record[63:48] >= rect_min[31:16];
  endfunction

  // shadow of the tile registers
  logic [31:0] shadow_min [TILES][8];
  logic [31:0] shadow_max [TILES][8];
  logic [7:0]  shadow_enable [TILES];

  // records of a region moving between two tiles are optional there
  logic        move_active [TILES];
  int          move_rect [TILES];
  logic [31:0] move_min;
  logic [31:0] move_max;

  function void clear_shadow();
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < 8; r++) begin
        shadow_min[k][r] = '0;
        shadow_max[k][r] = '0;
      end
      shadow_enable[k] = '0;
      move_active[k] = 1'b0;
      move_rect[k] = 0;
    end
  endfunction

  function void shadow_write(input logic [11:0] address, input logic [31:0] data);
    int tile;
    int offset;
    if (address < 12'h400 || address >= 12'h800) return;
    tile = int'((address - 12'h400) >> 7);
    offset = int'(address & 12'h07f);
    if (offset < 'h40) begin
      if (offset[2]) shadow_max[tile][offset >> 3] = data;
      else shadow_min[tile][offset >> 3] = data;
    end else if (offset == 'h40) begin
      shadow_enable[tile] = data[7:0];
    end
  endfunction

  // verdict 0 drops, 1 keeps, 2 leaves the record optional
  function automatic int filter(input int tile, input logic [127:0] record);
    for (int r = 0; r < 8; r++) begin
      if (move_active[tile] && r == move_rect[tile]) continue;
      if (shadow_enable[tile][r] && overlaps(record, shadow_min[tile][r], shadow_max[tile][r])) return 1;
    end
    if (move_active[tile] && overlaps(record, move_min, move_max)) return 2;
    return 0;
  endfunction

  // reference model of the ordered merge and the filters
  typedef struct packed {
    logic [127:0] data;
    logic         optional;
    logic [31:0]  position;
  } expected_t;

  expected_t    expected [TILES][$];
  int           mandatory_pending [TILES];
  logic [127:0] model_local [$];
  logic [127:0] model_peer [$];
  logic [127:0] tx_expected [$];
  logic [31:0]  model_next = '0;
  logic         model_merge_enable = 1'b0;
  logic         epoch_active = 1'b0;
  int           model_issued = 0;
  int           model_issued_local = 0;
  int           model_issued_peer = 0;
  int           model_errors = 0;
  int           model_discarded = 0;
  int           delivered [TILES];
  longint       delivered_total [TILES];
  longint       last_delivery_cycle [TILES];
  logic [31:0]  last_position [TILES];
  int           optional_seen [TILES][logic [31:0]];
  logic [127:0] optional_record [logic [31:0]];
  int           verdict_at [TILES][logic [31:0]];

  function void start_epoch(input logic [31:0] start);
    for (int k = 0; k < TILES; k++) begin
      expected[k].delete();
      mandatory_pending[k] = 0;
      delivered[k] = 0;
      last_position[k] = '0;
      optional_seen[k].delete();
      verdict_at[k].delete();
    end
    optional_record.delete();
    model_local.delete();
    model_peer.delete();
    tx_expected.delete();
    model_next = start;
    model_merge_enable = 1'b0;
    model_issued = 0;
    model_issued_local = 0;
    model_issued_peer = 0;
    model_errors = 0;
    model_discarded = 0;
    stream_next = start;
    stream_start = start;
    epoch_active = 1'b1;
  endfunction

  function void stop_epoch();
    epoch_active = 1'b0;
    model_merge_enable = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      expected[k].delete();
      mandatory_pending[k] = 0;
    end
    model_local.delete();
    model_peer.delete();
  endfunction

  function void model_issue(input logic [127:0] record);
    expected_t entry;
    int verdict;
    model_issued++;
    model_next++;
    for (int k = 0; k < TILES; k++) begin
      verdict = filter(k, record);
      if (move_active[k]) verdict_at[k][model_issued] = verdict;
      if (verdict == 0) continue;
      entry.data = record;
      entry.optional = (verdict == 2);
      entry.position = model_issued;
      expected[k].push_back(entry);
      if (verdict == 1) mandatory_pending[k]++;
      else optional_record[model_issued] = record;
    end
  endfunction

  function void model_step();
    logic [31:0] local_distance;
    logic [31:0] peer_distance;
    logic        local_valid;
    logic        peer_valid;
    if (!model_merge_enable) return;
    forever begin
      local_valid = model_local.size() > 0;
      peer_valid = model_peer.size() > 0;
      local_distance = local_valid ? record_sequence(model_local[0]) - model_next : '0;
      peer_distance = peer_valid ? record_sequence(model_peer[0]) - model_next : '0;
      if (local_valid && local_distance == 0) begin
        model_issue(model_local.pop_front());
        model_issued_local++;
      end else if (peer_valid && peer_distance == 0) begin
        model_issue(model_peer.pop_front());
        model_issued_peer++;
      end else if (local_valid && local_distance[31]) begin
        void'(model_local.pop_front());
        model_errors++;
        model_discarded++;
      end else if (peer_valid && peer_distance[31]) begin
        void'(model_peer.pop_front());
        model_errors++;
        model_discarded++;
      end else if (local_valid && peer_valid) begin
        model_errors++;
        model_next += (local_distance < peer_distance) ? local_distance : peer_distance;
      end else begin
        break;
      end
    end
  endfunction

  // streams
  logic [127:0] fe_stream [$];
  logic         fe_enable = 1'b0;
  int           fe_percent = 100;
  logic [31:0]  stream_next = '0;
  logic [31:0]  stream_start = '0;
  longint       fe_accepted = 0;
  longint       last_fe_handshake_cycle = 0;
  int           run_owner_left = 0;
  logic         run_owner_local = 1'b1;

  function automatic logic [63:0] random_box();
    logic [15:0] x0;
    logic [15:0] y0;
    logic [15:0] width;
    logic [15:0] height;
    int tile;
    int rect;
    logic [31:0] rect_min;
    logic [31:0] rect_max;
    x0 = random32();
    y0 = random32();
    case (random32() % 10)
      0: begin
        width = random32() % 16;
        height = random32() % 16;
      end
      1, 2, 3, 4: begin
        width = random32() % 'h800;
        height = random32() % 'h800;
      end
      5: begin
        width = random32() % 'h4000;
        height = random32() % 'h4000;
      end
      6: begin
        width = random32();
        height = random32();
      end
      default: begin
        // touch an edge of some enabled rectangle, one step inside or outside
        tile = random_range(0, TILES - 1);
        rect = random_range(0, 7);
        rect_min = shadow_min[tile][rect];
        rect_max = shadow_max[tile][rect];
        width = random32() % 'h200;
        height = random32() % 'h200;
        x0 = rect_min[15:0] + 16'(random_range(0, 'h400));
        y0 = rect_min[31:16] + 16'(random_range(0, 'h400));
        case (random32() % 8)
          0: x0 = rect_max[15:0];
          1: x0 = rect_max[15:0] + 16'd1;
          2: x0 = rect_min[15:0] - width;
          3: x0 = rect_min[15:0] - width - 16'd1;
          4: y0 = rect_max[31:16];
          5: y0 = rect_max[31:16] + 16'd1;
          6: y0 = rect_min[31:16] - height;
          default: y0 = rect_min[31:16] - height - 16'd1;
        endcase
        return {y0 + height, x0 + width, y0, x0};
      end
    endcase
    if (x0 > 16'hffff - width && random32() % 4 != 0) x0 = 16'hffff - width;
    if (y0 > 16'hffff - height && random32() % 4 != 0) y0 = 16'hffff - height;
    return {y0 + height, x0 + width, y0, x0};
  endfunction

  function automatic logic [127:0] make_record(input logic [31:0] sequence_number, input int kind);
    logic [31:0] pattern;
    logic [63:0] box;
    logic [31:0] attribute;
    case (kind)
      VIRUS: begin
        pattern = sequence_number[0] ? 32'haaaa_aaaa : 32'h5555_5555;
        box = {pattern, pattern};
        attribute = ~pattern;
      end
      FULL_BOX: begin
        box = {16'hffff, 16'hffff, 16'h0000, 16'h0000};
        attribute = random32();
      end
      MOVE_BOX: begin
        if (random32() % 2 == 0) begin
          box[15:0] = move_min[15:0] + 16'(random32() % 'h3000);
          box[31:16] = move_min[31:16] + 16'(random32() % 'h3000);
          box[47:32] = box[15:0] + 16'(random32() % 'h100);
          box[63:48] = box[31:16] + 16'(random32() % 'h100);
        end else begin
          box = random_box();
        end
        attribute = random32();
      end
      default: begin
        box = random_box();
        attribute = random32();
      end
    endcase
    return {attribute, sequence_number, box};
  endfunction

  function automatic logic owner_is_local(input int pattern, input int batch, input logic [31:0] sequence_number);
    logic [31:0] offset;
    offset = sequence_number - stream_start;
    case (pattern)
      ALTERNATE: return offset[0] == 1'b0;
      BATCH: return ((offset / batch) % 2) == 0;
      LOCAL_ONLY: return 1'b1;
      PEER_ONLY: return 1'b0;
      default: begin
        if (run_owner_left == 0) begin
          run_owner_left = random_range(1, batch);
          run_owner_local = ~run_owner_local;
        end
        run_owner_left--;
        return run_owner_local;
      end
    endcase
  endfunction

  function void push_record(input logic is_local, input logic [127:0] record);
    if (is_local) fe_stream.push_back(record);
    else peer.push(record);
  endfunction

  function void add_records(input int count, input int pattern, input int batch, input int kind);
    logic [31:0] sequence_number;
    for (int i = 0; i < count; i++) begin
      sequence_number = stream_next;
      stream_next++;
      push_record(owner_is_local(pattern, batch, sequence_number), make_record(sequence_number, kind));
    end
  endfunction

  // front end, holding valid until the transfer
  always @(posedge core_clk) begin
    logic taken;
    taken = fe_valid === 1'b1 && fe_ready === 1'b1;
    if (taken) begin
      fe_accepted++;
      last_fe_handshake_cycle = cycle;
      if (fe_stream.size() > 0 && fe_stream[0] === fe_data) void'(fe_stream.pop_front());
      if (epoch_active) begin
        model_local.push_back(fe_data);
        model_step();
      end else begin
        fail("fe_ transfer accepted outside traffic");
      end
      tx_expected.push_back(fe_data);
    end
    if (fe_valid === 1'b1 && !taken && fe_stream.size() > 0 && fe_stream[0] === fe_data) begin
      fe_valid <= 1'b1;
    end else if (fe_enable && fe_stream.size() > 0 && (fe_percent >= 100 || random_range(0, 99) < fe_percent)) begin
      fe_valid <= 1'b1;
      fe_data <= fe_stream[0];
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // peer records taken by the receive buffer
  always @(posedge core_clk) begin
    if (d2d_rx_valid === 1'b1 && d2d_rx_ready === 1'b1 && !ports_closed() && epoch_active) begin
      model_peer.push_back(d2d_rx_data);
      model_step();
    end
  end

  // local records forwarded to the peer, where records still on their way
  // when the link goes down are lost with it
  always @(posedge core_clk) begin
    if (peer_reset || peer_link_up !== 1'b1) begin
      tx_expected.delete();
    end else if (peer_received_valid) begin
      if (tx_expected.size() == 0) begin
        fail($sformatf("d2d_tx flit 0x%032h that was never accepted on fe_", peer_received_data));
      end else begin
        if (tx_expected[0] !== peer_received_data) begin
          fail($sformatf("d2d_tx flit 0x%032h, expected 0x%032h", peer_received_data, tx_expected[0]));
        end
        void'(tx_expected.pop_front());
      end
    end
  end

  // engine ports against the reference model
  function void check_delivery(input int tile, input logic [127:0] record);
    expected_t entry;
    if (!epoch_active) begin
      fail($sformatf("engine %0d: record 0x%032h outside traffic", tile, record));
      return;
    end
    while (expected[tile].size() > 0) begin
      entry = expected[tile].pop_front();
      if (entry.data === record) begin
        delivered[tile]++;
        last_position[tile] = entry.position;
        if (entry.optional) optional_seen[tile][entry.position] = 1;
        else mandatory_pending[tile]--;
        return;
      end
      if (entry.optional) begin
        optional_seen[tile][entry.position] = 0;
        continue;
      end
      fail($sformatf("engine %0d: record 0x%032h (sequence 0x%08h), expected 0x%032h (sequence 0x%08h)",
                     tile, record, record_sequence(record), entry.data, record_sequence(entry.data)));
      mandatory_pending[tile]--;
      return;
    end
    fail($sformatf("engine %0d: unexpected record 0x%032h (sequence 0x%08h)", tile, record, record_sequence(record)));
  endfunction

  // delivery-rate window
  logic   window_open = 1'b0;
  longint window_cycles = 0;
  longint window_count [TILES];

  always @(posedge core_clk) begin
    if (window_open) window_cycles++;
    for (int k = 0; k < TILES; k++) begin
      if (eng_valid[k] === 1'b1 && !engine_reset) begin
        delivered_total[k]++;
        last_delivery_cycle[k] = cycle;
        if (window_open) window_count[k]++;
        check_delivery(k, eng_data[128*k +: 128]);
      end
    end
  end

  initial begin
    for (int k = 0; k < TILES; k++) begin
      delivered[k] = 0;
      delivered_total[k] = 0;
      last_delivery_cycle[k] = 0;
      window_count[k] = 0;
      mandatory_pending[k] = 0;
      last_position[k] = '0;
    end
    clear_shadow();
  end

  // port rules at every run
  // Edges are counted from the last fall and from the last rise of core_rst_n.
  // At a rising edge the outputs still show the state after the edge before.
  logic        reset_seen = 1'b0;
  logic        outputs_defined = 1'b0;
  longint      fall_edges = 0;
  longint      release_edges = 0;
  longint      root_ready_edge = -1;
  longint      tile_ready_edge [TILES];
  logic        previous_tx_ready = 1'b0;
  logic [7:0]  previous_eng_ready = '0;
  longint      rx_ready_low_edges = 0;

  function automatic logic [19:0] handshake_outputs();
    return {fe_ready, d2d_tx_valid, d2d_rx_credit, d2d_tx_ready, eng_valid, eng_ready};
  endfunction

  function automatic string handshake_names(input logic [19:0] bits);
    string text;
    text = "";
    for (int b = 19; b >= 0; b--) begin
      if (!bits[b]) continue;
      if (text != "") text = {text, " "};
      if (b == 19) text = {text, "fe_ready"};
      else if (b == 18) text = {text, "d2d_tx_valid"};
      else if (b == 17) text = {text, "d2d_rx_credit"};
      else if (b == 16) text = {text, "d2d_tx_ready"};
      else if (b >= 8) text = {text, $sformatf("eng_valid[%0d]", b - 8)};
      else text = {text, $sformatf("eng_ready[%0d]", b)};
    end
    return text;
  endfunction

  // port enables close at the third edge after the fall and open after e36
  function automatic logic ports_closed();
    if (!reset_seen || fall_edges < 3) return 1'b0;
    return core_rst_n !== 1'b1 || release_edges <= 35;
  endfunction

  function void check_port_gate(input string where);
    logic [19:0] outputs;
    logic [19:0] offending;
    outputs = handshake_outputs();
    for (int b = 0; b < 20; b++) offending[b] = outputs[b] !== 1'b0;
    if (ports_closed() && offending != '0) begin
      fail($sformatf("%s high or unknown (0x%05h) after edge %0d from the fall of core_rst_n, %s (%s), expected low",
                     handshake_names(offending), outputs, fall_edges,
                     core_rst_n === 1'b1 ? $sformatf("edge %0d from its rise", release_edges) : "with the pin low", where));
    end
  endfunction

  function void note_core_reset_fall();
    reset_seen = 1'b1;
    fall_edges = 0;
    release_edges = 0;
  endfunction

  always @(negedge core_rst_n) note_core_reset_fall();

  always @(negedge core_clk) check_port_gate("falling core_clk");

  always @(posedge core_clk) begin
    logic [19:0] fell;
    check_port_gate("rising core_clk");

    // ready levels fall only at edges 1 to 3 after the fall of core_rst_n
    fell = {3'b0, previous_tx_ready === 1'b1 && d2d_tx_ready !== 1'b1, 8'h0, previous_eng_ready & ~eng_ready};
    if (fell != '0 && !(reset_seen && fall_edges >= 1 && fall_edges <= 3)) begin
      fail($sformatf("%s fell at edge %0d after the last fall of core_rst_n, expected at edge 1, 2 or 3",
                     handshake_names(fell), fall_edges));
    end

    if (reset_seen) fall_edges++;
    if (core_rst_n !== 1'b1) release_edges = 0;
    else if (reset_seen) release_edges++;

    // ready levels rise in spine order
    if (previous_tx_ready !== 1'b1 && d2d_tx_ready === 1'b1) begin
      root_ready_edge = release_edges;
    end
    for (int k = 0; k < TILES; k++) begin
      if (previous_eng_ready[k] !== 1'b1 && eng_ready[k] === 1'b1) begin
        tile_ready_edge[k] = release_edges;
      end
    end
    previous_tx_ready = d2d_tx_ready;
    previous_eng_ready = eng_ready;

    // credits for the receive buffer only while the peer is ready
    if (d2d_rx_ready === 1'b1) rx_ready_low_edges = 0;
    else rx_ready_low_edges++;
    if (d2d_rx_credit === 1'b1 && rx_ready_low_edges > 2) begin
      fail($sformatf("d2d_rx_credit %0d edges after d2d_rx_ready fell", rx_ready_low_edges));
    end

    if (outputs_defined) begin
      if ($isunknown({fe_ready, d2d_rx_credit, d2d_tx_valid, d2d_tx_data, d2d_tx_ready, eng_valid, eng_data,
                      eng_ready, ahb_readyout, ahb_rdata, ahb_resp, scan_out})) begin
        fail("unknown value on an output after reset");
      end
      if (scan_out !== '0) fail($sformatf("scan_out 0x%05h in func", scan_out));
    end
  end

  // Every handshake output comes from a register, so in this zero-delay
  // simulation it may change only in the time step of a core_clk rising edge.
  localparam realtime EDGE_WINDOW_NS = 0.001;

  realtime     last_core_edge = 0.0;
  logic [19:0] settled_outputs = '0;

  always @(posedge core_clk) last_core_edge = $realtime;

  always @(fe_ready or d2d_tx_valid or d2d_rx_credit or d2d_tx_ready or eng_valid or eng_ready) begin
    logic [19:0] outputs;
    logic [19:0] changed;
    outputs = handshake_outputs();
    changed = outputs ^ settled_outputs;
    if ($realtime - last_core_edge > EDGE_WINDOW_NS) begin
      fail($sformatf("%s changed from 0x%05h to 0x%05h at %0.3f ns with core_rst_n %b, %0.3f ns after the core_clk edge at %0.3f ns; expected a change only at a core_clk edge",
                     handshake_names(changed), settled_outputs, outputs, $realtime, core_rst_n, $realtime - last_core_edge,
                     last_core_edge));
    end
    settled_outputs = outputs;
  end

  // +verbose traces the AHB bus
  logic verbose = 1'b0;

  always @(posedge hclk) begin
    if (verbose && (ahb_sel || ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      $display("[%0t] ahb sel %b trans %b write %b addr 0x%03h size %0d ready %b | readyout %b resp %b rdata 0x%08h | hresetn %b core_rst_n %b",
               $realtime, ahb_sel, ahb_trans, ahb_write, ahb_addr, ahb_size, ahb_ready, ahb_readyout, ahb_resp, ahb_rdata,
               hresetn, core_rst_n);
    end
  end

  // the slave answers OKAY and ready once hresetn has been sampled low
  logic hresetn_sampled_low = 1'b0;

  always @(posedge hclk) begin
    if (reset_seen && hresetn_sampled_low && hresetn === 1'b0 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      fail("ahb_readyout low or ahb_resp ERROR while hresetn is low");
    end
    hresetn_sampled_low <= (hresetn === 1'b0);
  end

  // grants in a row from the cycle after an engine samples eng_ready high
  int         grant_run [TILES] = '{default: 0};
  logic       grant_run_open [TILES] = '{default: 1'b0};
  logic [7:0] ready_sampled = '0;

  always @(posedge core_clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (eng_ready[k] !== 1'b1) begin
        ready_sampled[k] = 1'b0;
        grant_run_open[k] = 1'b0;
      end else if (!ready_sampled[k]) begin
        ready_sampled[k] = 1'b1;
        grant_run[k] = 0;
        grant_run_open[k] = 1'b1;
      end else if (grant_run_open[k]) begin
        if (eng_credit[k] === 1'b1) grant_run[k]++;
        else grant_run_open[k] = 1'b0;
      end
    end
  end

  // release timing of the ready levels
  function void check_ready_order();
    if (root_ready_edge != 37 && root_ready_edge != 38) begin
      fail($sformatf("d2d_tx_ready rose after e%0d, specified after e36", root_ready_edge - 1));
    end
    for (int k = 0; k < TILES; k++) begin
      if (tile_ready_edge[k] - root_ready_edge != SPINE_DELAY[k]) begin
        fail($sformatf("eng_ready[%0d] rose %0d edges after d2d_tx_ready, specified %0d",
                       k, tile_ready_edge[k] - root_ready_edge, SPINE_DELAY[k]));
      end
    end
  endfunction

  // waits
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(d2d_tx_ready === 1'b1 && eng_ready === 8'hff && peer_link_up === 1'b1 && d2d_rx_ready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ready levels not up %0d cycles after reset (d2d_tx_ready %b, eng_ready %b)", limit, d2d_tx_ready, eng_ready));
        return;
      end
    end
    core_cycles(4);
    check_ready_order();
  endtask

  task automatic wait_delivered(input int tile, input longint count, input int limit);
    int waited;
    waited = 0;
    while (delivered_total[tile] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("engine %0d: %0d records after %0d cycles, waiting for %0d", tile, delivered_total[tile], limit, count));
        return;
      end
    end
  endtask

  task automatic wait_issued(input int count, input int limit);
    int waited;
    waited = 0;
    while (model_issued < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records issued after %0d cycles, waiting for %0d", model_issued, limit, count));
        return;
      end
    end
  endtask

  function automatic logic all_delivered();
    if (fe_stream.size() > 0 || peer.pending() > 0 || fe_valid === 1'b1) return 1'b0;
    for (int k = 0; k < TILES; k++) begin
      if (mandatory_pending[k] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every stream record delivered, then nothing more
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (!all_delivered()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < TILES; k++) begin
          if (mandatory_pending[k] > 0) begin
            fail($sformatf("engine %0d: %0d records lost, first sequence 0x%08h", k, mandatory_pending[k],
                           record_sequence(expected[k][0].data)));
          end
        end
        if (fe_stream.size() > 0 || peer.pending() > 0) begin
          fail($sformatf("streams stuck: %0d local and %0d peer records not sent", fe_stream.size(), peer.pending()));
        end
        return;
      end
    end
    core_cycles(60);
    for (int k = 0; k < TILES; k++) begin
      while (expected[k].size() > 0) begin
        optional_seen[k][expected[k][0].position] = 0;
        void'(expected[k].pop_front());
      end
    end
    if (tx_expected.size() > 0) begin
      fail($sformatf("%0d local records never reached the peer", tx_expected.size()));
    end
  endtask

  // register access
  // every request goes through the bus driver below, so the transfer and its
  // checks are built once and not at every call site
  localparam int BUS_PLAIN = 0;
  localparam int BUS_ACCESS = 1;
  localparam int BUS_WRITE = 2;
  localparam int BUS_READ = 3;
  localparam int BUS_EXPECT = 4;
  localparam int BUS_EXPECT_ERROR = 5;

  logic        bus_request = 1'b0;
  int          bus_kind;
  logic        bus_is_write;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  logic [2:0]  bus_size;
  logic        bus_at_edge;
  logic [31:0] bus_expected;
  string       bus_name;
  logic [31:0] bus_read_data;
  int          bus_response;
  int          bus_waits;

  task automatic bus(input int kind, input logic is_write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size, input logic at_edge, input logic [31:0] expected_value, input string name);
    bus_kind = kind;
    bus_is_write = is_write;
    bus_address = address;
    bus_data = data;
    bus_size = size;
    bus_at_edge = at_edge;
    bus_expected = expected_value;
    bus_name = name;
    bus_request = 1'b1;
    wait (bus_request == 1'b0);
  endtask

  // every accepted transfer starts with a wait state and, with the core
  // running, ends within 32 hclk cycles of its address phase
  initial forever begin
    wait (bus_request == 1'b1);
    ahb.transfer(bus_is_write, bus_address, bus_data, bus_size, bus_at_edge, bus_read_data, bus_response, bus_waits);
    if (bus_kind != BUS_PLAIN) begin
      if (bus_response == OKAY && bus_waits == 0) fail($sformatf("access to 0x%03h ended OKAY without a wait state", bus_address));
      if (bus_response == OKAY && bus_waits + 1 > 32) fail($sformatf("access to 0x%03h took %0d wait states", bus_address, bus_waits));
      if (bus_response == ERROR && bus_waits != 1) fail($sformatf("ERROR at 0x%03h after %0d wait states", bus_address, bus_waits));
    end
    case (bus_kind)
      BUS_WRITE: begin
        if (bus_response != OKAY) begin
          fail($sformatf("write of 0x%08h to 0x%03h answered %0d", bus_data, bus_address, bus_response));
        end else begin
          shadow_write(bus_address, bus_data);
          model_control(bus_address, bus_data);
        end
      end
      BUS_READ, BUS_EXPECT: begin
        if (bus_response != OKAY) fail($sformatf("read of 0x%03h answered %0d", bus_address, bus_response));
        if (bus_kind == BUS_EXPECT && bus_read_data !== bus_expected) begin
          fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", bus_name, bus_address, bus_read_data, bus_expected));
        end
      end
      BUS_EXPECT_ERROR: begin
        if (bus_response != ERROR) fail($sformatf("%s access to 0x%03h size %0d (%s) answered %0d, expected ERROR",
                                                  bus_is_write ? "write" : "read", bus_address, bus_size, bus_name, bus_response));
      end
      default: ;
    endcase
    bus_request = 1'b0;
  end

  task automatic ahb_access(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int response);
    bus(BUS_ACCESS, is_write, address, data, size, 1'b0, '0, "");
    read_data = bus_read_data;
    response = bus_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bus(BUS_WRITE, 1'b1, address, data, 3'b010, 1'b0, '0, "");
  endtask

  // the merge acts on the written control value, so the model follows it
  function void model_control(input logic [11:0] address, input logic [31:0] data);
    if (address == START_SEQUENCE && !model_merge_enable) model_next = data;
    if (address == CONTROL) begin
      model_merge_enable = data[0];
      model_step();
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bus(BUS_READ, 1'b0, address, '0, 3'b010, 1'b0, '0, "");
    data = bus_read_data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected_value, input string name);
    bus(BUS_EXPECT, 1'b0, address, '0, 3'b010, 1'b0, expected_value, name);
  endtask

  task automatic expect_error(input logic is_write, input logic [11:0] address, input logic [2:0] size, input string why);
    bus(BUS_EXPECT_ERROR, is_write, address, 32'hffff_ffff, size, 1'b0, '0, why);
  endtask

  // plain transfer, as the reset runs need it
  task automatic transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data, input logic at_edge,
                          output logic [31:0] read_data, output int response, output int waits);
    bus(BUS_PLAIN, is_write, address, data, 3'b010, at_edge, '0, "");
    read_data = bus_read_data;
    response = bus_response;
    waits = bus_waits;
  endtask

  // regions
  task automatic program_rect(input int tile, input int rect, input logic [31:0] rect_min, input logic [31:0] rect_max);
    reg_write(rect_min_address(tile, rect), rect_min);
    reg_write(rect_max_address(tile, rect), rect_max);
  endtask

  task automatic program_full_screen(input int rects);
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < rects; r++) program_rect(k, r, 32'h0000_0000, 32'hffff_ffff);
      reg_write(region_enable_address(k), 32'((1 << rects) - 1));
    end
  endtask

  // tile k owns a column of the screen, and every third tile a second box
  task automatic program_columns();
    for (int k = 0; k < TILES; k++) begin
      program_rect(k, 0, {16'h0000, 16'(k * 'h2000)}, {16'hffff, 16'(k * 'h2000 + 'h1fff)});
      if (k % 3 == 0) begin
        program_rect(k, 5, {16'h8000, 16'h1000}, {16'h9fff, 16'hd000});
        reg_write(region_enable_address(k), 32'h21);
      end else begin
        reg_write(region_enable_address(k), 32'h01);
      end
    end
  endtask

  task automatic program_random_regions();
    logic [15:0] x0;
    logic [15:0] y0;
    logic [15:0] width;
    logic [15:0] height;
    logic [7:0]  enable;
    int          rects;
    for (int k = 0; k < TILES; k++) begin
      rects = random_range(1, 4);
      enable = '0;
      for (int r = 0; r < rects; r++) begin
        int slot;
        slot = random_range(0, 7);
        x0 = random32();
        y0 = random32();
        width = 16'(random_range('h400, 'h6000));
        height = 16'(random_range('h400, 'h6000));
        if (x0 > 16'hffff - width) x0 = 16'hffff - width;
        if (y0 > 16'hffff - height) y0 = 16'hffff - height;
        program_rect(k, slot, {y0, x0}, {y0 + height, x0 + width});
        enable[slot] = random32() % 5 != 0;
      end
      if (enable == '0) enable[0] = 1'b1;
      reg_write(region_enable_address(k), {24'h0, enable});
    end
  endtask

  task automatic start_merge(input logic [31:0] start, input logic [31:0] control);
    reg_write(START_SEQUENCE, start);
    reg_write(CONTROL, control | MERGE_ENABLE);
  endtask

  // counters against the reference model, with the datapath idle
  task automatic compare_counters();
    logic [31:0] data;
    reg_expect(RECORDS_ISSUED, model_issued, "RECORDS_ISSUED");
    reg_expect(RECORDS_LOCAL, model_issued_local, "RECORDS_LOCAL");
    reg_expect(RECORDS_PEER, model_issued_peer, "RECORDS_PEER");
    reg_expect(NEXT_SEQUENCE, model_next, "NEXT_SEQUENCE");
    reg_expect(SEQUENCE_ERRORS, model_errors, "SEQUENCE_ERRORS");
    reg_expect(HEADS_DISCARDED, model_discarded, "HEADS_DISCARDED");
    for (int k = 0; k < TILES; k++) begin
      reg_expect(records_written_address(k), delivered[k], $sformatf("RECORDS_WRITTEN(%0d)", k));
      reg_expect(records_dropped_address(k), model_issued - delivered[k], $sformatf("RECORDS_DROPPED(%0d)", k));
    end
  endtask

  // the tests share these sequences through their own processes, so that
  // each is built once
  logic quiesce_request = 1'b0;
  int   quiesce_limit;
  logic counters_request = 1'b0;

  task automatic quiesce(input int limit);
    quiesce_limit = limit;
    quiesce_request = 1'b1;
    wait (quiesce_request == 1'b0);
  endtask

  initial forever begin
    wait (quiesce_request == 1'b1);
    settle(quiesce_limit);
    quiesce_request = 1'b0;
  end

  task automatic check_counters();
    counters_request = 1'b1;
    wait (counters_request == 1'b0);
  endtask

  initial forever begin
    wait (counters_request == 1'b1);
    compare_counters();
    counters_request = 1'b0;
  end

  // resets
  // the fall lands this long after a rising edge of core_clk
  function automatic realtime random_phase();
    return real'(random_range(60, int'(core_period_ns * 1000.0) - 60)) / 1000.0;
  endfunction

  // The ports keep trading until they close at the third edge after the fall,
  // so the reference model follows them until then.
  task automatic end_traffic_at_reset();
    fe_stream.delete();
    peer.clear_stream();
    core_cycles(3);
    #0.1;
    stop_epoch();
    clear_shadow();
  endtask

  // what a receiver sees as it leaves reset, 8 edges after core_rst_n fell
  function void check_outputs_at_receiver_release(input string when);
    logic [19:0] outputs;
    outputs = handshake_outputs();
    if ($isunknown(outputs)) begin
      fail($sformatf("handshake outputs 0x%05h unknown as the receivers leave reset %s", outputs, when));
    end else if (outputs != '0) begin
      fail($sformatf("%s high as the receivers leave reset %s, edge %0d after core_rst_n fell", handshake_names(outputs), when,
                     fall_edges));
    end
  endfunction

  task automatic release_receivers(input string when);
    check_outputs_at_receiver_release(when);
    engine_reset = 1'b0;
  endtask

  task automatic power_up();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    peer_reset = 1'b1;
    engine_reset = 1'b1;
    #0.3;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    #0.05;
    release_receivers("at power-up");
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    core_cycles(3);
    #0.21;
    core_rst_n = 1'b1;
    core_cycles(2);
    #0.05;
    peer_reset = 1'b0;
    wait_ready(120);
    outputs_defined = 1'b1;
  endtask

  task automatic configure_engines(input int low_depth, input int high_depth, input int low_drain, input int high_drain);
    for (int k = 0; k < TILES; k++) begin
      engine_depth[k] = random_range(low_depth, high_depth);
      engine_drain[k] = random_range(low_drain, high_drain);
    end
  endtask

  // power virus
  task automatic run_power_virus();
    int     records;
    longint least;
    real    rate;
    realtime window_start;
    realtime window_end;
    watchdog_cycles = 50000;
    records = 20000;
    for (int k = 0; k < TILES; k++) begin
      engine_depth[k] = 16;
      engine_drain[k] = 100;
    end
    power_up();
    start_epoch(32'h5a5a_0000);
    add_records(records, ALTERNATE, 1, VIRUS);
    fe_enable = 1'b1;
    reg_write(CONTROL, CLOCK_GATE_OVERRIDE);
    program_full_screen(8);
    start_merge(stream_start, CLOCK_GATE_OVERRIDE);

    // window after fill, closed before the streams run dry
    wait_delivered(7, 500, 4000);
    @(posedge core_clk);
    window_open = 1'b1;
    window_start = $realtime;
    wait_delivered(7, records - 500, records + 4000);
    @(posedge core_clk);
    window_open = 1'b0;
    window_end = $realtime;
    least = window_count[0];
    for (int k = 1; k < TILES; k++) begin
      if (window_count[k] < least) least = window_count[k];
    end
    rate = 100.0 * real'(least) / real'(window_cycles);
    $display("virus window: %0d cycles, least-served port %0d records", window_cycles, least);
    $display("FIGURE virus_window_start_ns %0.1f", window_start);
    $display("FIGURE virus_window_end_ns %0.1f", window_end);
    $display("FIGURE delivery_rate_pct %0.2f", rate);
    if (rate < 99.5) fail($sformatf("delivery rate %0.2f%% below the specified 99.5%%", rate));

    quiesce(4000);
    check_counters();
    reg_expect(STATUS, 32'h0, "STATUS");
  endtask

  // forward latency of one uncontended record, then the tile_7 credit return
  task automatic run_latency();
    longint count_at_start [TILES];
    longint latency [TILES];
    longint engine_edge;
    longint observer_edge;
    longint credit_return;
    logic [31:0] stall_first;
    logic [31:0] stall_second;
    longint stall_cycles;
    int held;
    watchdog_cycles = 8000;
    configure_engines(6, 16, 100, 100);
    engine_depth[7] = 4;
    power_up();
    start_epoch(32'h0000_0100);
    fe_enable = 1'b1;
    program_full_screen(1);
    start_merge(stream_start, 32'h0);
    core_cycles(40);

    for (int k = 0; k < TILES; k++) count_at_start[k] = delivered_total[k];
    add_records(1, LOCAL_ONLY, 1, FULL_BOX);
    for (int k = 0; k < TILES; k++) wait_delivered(k, count_at_start[k] + 1, 100);
    for (int k = 0; k < TILES; k++) begin
      latency[k] = last_delivery_cycle[k] - last_fe_handshake_cycle - 1;
      $display("fe_ to eng_valid[%0d]: %0d cycles", k, latency[k]);
      if (latency[k] != ENGINE_LATENCY[k]) begin
        fail($sformatf("tile %0d latency %0d cycles, specified %0d", k, latency[k], ENGINE_LATENCY[k]));
      end
    end
    $display("FIGURE fe_to_engine_cycles %0d", latency[7]);
    if (latency[7] > 12) fail($sformatf("fe_to_engine_cycles %0d above its limit of 12", latency[7]));

    // engine 7 stops empty: the root issues the FIFO's credits and the engine's, then waits
    core_cycles(20);
    engine_drain[7] = 0;
    for (int k = 0; k < TILES; k++) count_at_start[k] = delivered_total[k];
    add_records(CREDITS_PER_TILE + engine_depth[7] + 8, LOCAL_ONLY, 1, FULL_BOX);
    core_cycles(150);
    if (delivered_total[0] - count_at_start[0] != CREDITS_PER_TILE + engine_depth[7]) begin
      fail($sformatf("root issued %0d records with engine 7 stopped, expected %0d",
                     delivered_total[0] - count_at_start[0], CREDITS_PER_TILE + engine_depth[7]));
    end
    if (delivered_total[7] - count_at_start[7] != engine_depth[7]) begin
      fail($sformatf("engine 7 took %0d records, its depth is %0d", delivered_total[7] - count_at_start[7], engine_depth[7]));
    end

    // a matching head waiting for credits counts every cycle
    reg_read(STALL_CREDIT, stall_first);
    stall_cycles = cycle;
    core_cycles(200);
    reg_read(STALL_CREDIT, stall_second);
    stall_cycles = cycle - stall_cycles;
    if ((stall_second - stall_first) > stall_cycles + 8 || (stall_second - stall_first) + 8 < stall_cycles) begin
      fail($sformatf("STALL_CREDIT rose by %0d over %0d cycles of credit stall", stall_second - stall_first, stall_cycles));
    end

    // one freed engine entry lets one record out of tile 7 and one more issue
    held = int'(delivered_total[0]);
    engines[7].engine.release_one();
    wait_delivered(7, delivered_total[7] + 1, 40);
    engine_edge = last_delivery_cycle[7];
    wait_delivered(0, held + 1, 60);
    observer_edge = last_delivery_cycle[0];
    credit_return = (observer_edge - 1 - (latency[0] - 2)) - 1 - (engine_edge - 1);
    $display("credit loop at the ports: eng_valid[7] to the next record at eng_valid[0] %0d cycles", observer_edge - engine_edge);
    $display("credit return tile 7: %0d cycles (limit 7)", credit_return);
    if (credit_return > 7) fail($sformatf("credit return of tile 7 %0d cycles, limit 7", credit_return));
    core_cycles(40);
    if (delivered_total[0] != held + 1) fail($sformatf("one returned credit issued %0d records", delivered_total[0] - held));

    engine_drain[7] = 100;
    quiesce(2000);
    check_counters();
  endtask

  // random traffic, in batches for odd seeds and record by record for even ones
  logic stalls_running = 1'b0;

  task automatic engine_stalls();
    int tile;
    int saved;
    while (stalls_running) begin
      core_cycles(random_range(100, 600));
      tile = random_range(0, TILES - 1);
      saved = engine_drain[tile];
      engine_drain[tile] = 0;
      core_cycles(random_range(50, 400));
      engine_drain[tile] = saved;
    end
  endtask

  task automatic run_random_traffic();
    int pattern;
    logic [31:0] data;
    logic [31:0] control;
    watchdog_cycles = 40000;
    configure_engines(2, 16, 40, 100);
    fe_percent = random_range(60, 100);
    peer_send_percent = random_range(60, 100);
    peer_drain_percent = random_range(50, 100);
    pattern = (seed % 2 == 1) ? BATCH : ALTERNATE;

    // even seeds hold every clock gate open, so a FIFO entry that changes
    // while its record waits on a stalled engine is seen at the engine port
    control = (seed % 2 == 0) ? CLOCK_GATE_OVERRIDE : 32'h0;
    $display("pattern %0d, fe %0d%%, peer send %0d%% drain %0d%%, control %0h", pattern, fe_percent, peer_send_percent,
             peer_drain_percent, control);
    for (int k = 0; k < TILES; k++) $display("engine %0d: depth %0d, drain %0d%%", k, engine_depth[k], engine_drain[k]);
    power_up();
    reg_write(CONTROL, control);
    start_epoch(random32());
    program_random_regions();
    add_records(4000, pattern, 32, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, control);
    stalls_running = 1'b1;
    fork
      engine_stalls();
    join_none
    quiesce(30000);
    stalls_running = 1'b0;
    check_counters();
    reg_expect(STATUS, 32'h0, "STATUS");
    reg_read(STALL_CREDIT, data);
    if (data == 0) fail("STALL_CREDIT still zero after engine stalls");
  endtask

  // core reset alone in mid-traffic, with the peer die reset by the system too
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] start;
    int response;
    int waits;
    int tries;
    realtime released;
    realtime attempt;
    longint accepted_before;
    watchdog_cycles = 30000;
    configure_engines(3, 16, 60, 100);
    power_up();
    start_epoch(32'h0001_0000);
    program_columns();
    add_records(3000, BATCH, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(0, 150, 8000);

    // The peer die goes down a few cycles ahead of this one while a read of
    // tile_7 waits. The read ends OKAY only if its acknowledge came first.
    fork
      transfer(1'b0, rect_min_address(7, 0), '0, 1'b0, data, response, waits);
      begin
        @(posedge core_clk);
        #0.05;
        peer_reset = 1'b1;
        core_cycles(8);
        #0.37;
        core_rst_n = 1'b0;
        end_traffic_at_reset();
      end
    join
    $display("read of tile_7 cut by core reset: response %0d after %0d wait states", response, waits);
    if (response == OKAY && data !== 32'h0000_e000) fail($sformatf("read cut by core reset returned 0x%08h", data));
    if (response != OKAY && response != ERROR) fail("read cut by core reset never ended");
    core_cycles(4);
    stray_credits = 1'b1;
    core_cycles(8);
    ahb_access(1'b0, CONTROL, '0, 3'b010, data, response);
    if (response != ERROR) fail($sformatf("read of CONTROL during core reset answered %0d", response));
    ahb_access(1'b1, START_SEQUENCE, 32'h0bad_0bad, 3'b010, data, response);
    if (response != ERROR) fail($sformatf("write of START_SEQUENCE during core reset answered %0d", response));
    stray_credits = 1'b0;
    core_cycles(6);

    // an fe_ record and an AHB access from the first cycle after release
    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b1;
    released = $realtime;
    accepted_before = fe_accepted;
    start = 32'h0002_0000;
    start_epoch(start);
    add_records(2000, BATCH, 16, RANDOM_BOX);
    fork
      begin
        core_cycles(3);
        #0.05;
        peer_reset = 1'b0;
      end
    join_none
    // sampled long before e36, so ERROR and not made
    transfer(1'b1, START_SEQUENCE, 32'h0002_f00d, 1'b0, data, response, waits);
    if (response != ERROR) fail($sformatf("write in the first cycle after core reset answered %0d, expected ERROR", response));
    tries = 0;
    forever begin
      attempt = $realtime;
      ahb_access(1'b0, START_SEQUENCE, '0, 3'b010, data, response);
      if (response == OKAY) break;
      if (attempt - released > 37.0 * core_period_ns + 6.0) begin
        fail($sformatf("ERROR for an access started %0.1f ns after core_rst_n rose", attempt - released));
      end
      tries++;
      if (tries > 60) break;
    end
    $display("first OKAY for an access started %0.1f ns after core_rst_n rose", attempt - released);
    wait_ready(100);
    if (data !== 32'h0) fail($sformatf("START_SEQUENCE 0x%08h after a write answered ERROR", data));
    // registers back at their reset values
    reg_expect(CONTROL, 32'h0, "CONTROL");
    reg_expect(RECORDS_ISSUED, 32'h0, "RECORDS_ISSUED");
    reg_expect(RECORDS_LOCAL, 32'h0, "RECORDS_LOCAL");
    reg_expect(STALL_ORDER, 32'h0, "STALL_ORDER");
    reg_expect(records_written_address(7), 32'h0, "RECORDS_WRITTEN(7)");
    reg_expect(region_enable_address(0), 32'h0, "REGION_ENABLE(0)");
    reg_expect(region_enable_address(7), 32'h0, "REGION_ENABLE(7)");
    reg_expect(rect_max_address(7, 0), 32'h0, "RECT_MAX(7, 0)");

    fe_enable = 1'b1;
    program_columns();
    if (fe_accepted <= accepted_before) fail("the fe_ record offered from the first cycle after core reset was not taken");
    start_merge(start, 32'h0);
    quiesce(20000);
    check_counters();

    // a tile write just ahead of core reset must not reach any tile after it
    fe_enable = 1'b0;
    reset_after_write(region_enable_address(5), 32'h0000_00a5);
    reset_after_write(rect_max_address(2, 3), 32'h1234_5678);
  endtask

  task automatic reset_after_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic [11:0] offset;
    int response;
    int tries;
    offset = address & 12'h07f;
    reg_write(address, data);
    @(posedge core_clk);
    #0.05;
    peer_reset = 1'b1;
    core_cycles(8);
    #0.37;
    core_rst_n = 1'b0;
    end_traffic_at_reset();
    core_cycles(9);

    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b1;
    fork
      begin
        core_cycles(3);
        #0.05;
        peer_reset = 1'b0;
      end
    join_none
    tries = 0;
    do begin
      ahb_access(1'b0, START_SEQUENCE, '0, 3'b010, read_data, response);
      tries++;
    end while (response != OKAY && tries <= 60);
    if (response != OKAY) fail("no OKAY answer after core reset");
    wait_ready(100);
    for (int k = 0; k < TILES; k++) begin
      reg_expect(12'h400 + 12'(k * 'h80) + offset, 32'h0, $sformatf("tile_%0d word 0x%02h after a write and core reset", k, offset));
    end
  endtask

  // core_rst_n low for 8 core_clk periods, the shortest the system allows, engine 7 stopped afterwards
  task automatic run_short_core_reset();
    int occupancy;
    int free_entries;
    watchdog_cycles = 30000;
    configure_engines(3, 16, 70, 100);
    engine_depth[7] = 3;
    power_up();
    start_epoch(32'h7fff_ff00);
    program_full_screen(1);
    add_records(2000, ALTERNATE, 1, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(7, 300, 8000);

    @(posedge core_clk);
    engine_drain[7] = 0;
    #0.4;
    core_rst_n = 1'b0;
    end_traffic_at_reset();
    core_cycles(5);
    #0.5;
    core_rst_n = 1'b1;
    wait_ready(200);

    occupancy = engines[7].engine.occupancy;
    free_entries = engine_depth[7] - occupancy;
    start_epoch(32'h0000_0010);
    add_records(400, ALTERNATE, 1, RANDOM_BOX);
    program_full_screen(1);
    start_merge(stream_start, 32'h0);
    core_cycles(300);
    if (delivered[0] != CREDITS_PER_TILE + free_entries) begin
      fail($sformatf("%0d records issued with engine 7 stopped (%0d free entries), expected %0d",
                     delivered[0], free_entries, CREDITS_PER_TILE + free_entries));
    end
    if (delivered[7] != free_entries) fail($sformatf("engine 7 took %0d records with %0d free entries", delivered[7], free_entries));

    engine_drain[7] = 100;
    quiesce(6000);
    check_counters();
  endtask

  // hresetn alone during a tile_7 read, then a write in the first cycle after
  task automatic run_ahb_reset();
    logic [31:0] data;
    int response;
    int waits;
    longint count_at_start;
    watchdog_cycles = 30000;
    configure_engines(4, 16, 80, 100);
    power_up();
    start_epoch(32'hc000_0000);
    program_columns();
    reg_write(rect_min_address(7, 6), 32'h1357_2468);
    add_records(5000, RANDOM_RUNS, 24, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(0, 100, 8000);
    count_at_start = delivered_total[0];

    fork
      transfer(1'b0, rect_min_address(7, 6), '0, 1'b0, data, response, waits);
      begin
        hclk_cycles(3);
        #0.7;
        hresetn = 1'b0;
      end
    join
    if (response == OKAY && data !== 32'h1357_2468) fail($sformatf("read cut by hresetn returned 0x%08h", data));
    hclk_cycles(4);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    transfer(1'b1, rect_min_address(7, 7), 32'h2468_1357, 1'b1, data, response, waits);
    if (response != OKAY) fail($sformatf("write in the first cycle after hresetn answered %0d", response));
    else shadow_write(rect_min_address(7, 7), 32'h2468_1357);
    $display("first write after hresetn: %0d wait states", waits);
    reg_expect(rect_min_address(7, 7), 32'h2468_1357, "RECT_MIN(7, 7)");
    reg_expect(rect_min_address(7, 6), 32'h1357_2468, "RECT_MIN(7, 6)");
    if (delivered_total[0] <= count_at_start) fail("traffic stopped during hresetn");

    // a write cut by hresetn is made entirely or not at all
    fork
      transfer(1'b1, rect_max_address(7, 7), 32'h7777_8888, 1'b0, data, response, waits);
      begin
        hclk_cycles(2);
        #0.3;
        hresetn = 1'b0;
      end
    join
    hclk_cycles(3);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    reg_read(rect_max_address(7, 7), data);
    if (data !== 32'h7777_8888 && data !== 32'h0) fail($sformatf("write cut by hresetn left 0x%08h", data));
    if (response == OKAY && data !== 32'h7777_8888) fail("write answered OKAY before hresetn was not made");
    reg_expect(CONTROL, MERGE_ENABLE, "CONTROL");

    quiesce(20000);
    check_counters();
  endtask

  // hresetn sampled low at one hclk edge alone, inside the first cycle of an ERROR response
  task automatic run_ahb_reset_in_error();
    logic [31:0] data;
    int response;
    int waits;
    longint count_at_start;
    watchdog_cycles = 12000;
    configure_engines(4, 16, 80, 100);
    power_up();

    // The slave's own assertions arm only after eight hclk edges of its internal
    // reset, which power_up does not give, so hresetn is held low for twelve first.
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    hclk_cycles(12);
    #0.05;
    hresetn = 1'b1;

    start_epoch(32'h0b00_0000);
    program_columns();
    add_records(800, RANDOM_RUNS, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(0, 50, 4000);
    count_at_start = delivered_total[0];

    // 0x030 is outside the map, so the cycle after its address phase (h0) is the first ERROR cycle
    fork
      transfer(1'b1, 12'h030, 32'h5a5a_a5a5, 1'b0, data, response, waits);
      begin
        wait (ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_addr === 12'h030);
        @(posedge hclk);
        #0.25;
        if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1) begin
          fail($sformatf("write to 0x030: ahb_readyout %b ahb_resp %b after its address phase, expected the first ERROR cycle",
                         ahb_readyout, ahb_resp));
        end
        #0.25;
        hresetn = 1'b0;
        @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
      end
    join
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail($sformatf("ahb_readyout %b ahb_resp %b after hresetn was sampled low, expected ready and OKAY", ahb_readyout, ahb_resp));
    end

    // a write from the first edge with the pin high, then a read
    transfer(1'b1, rect_min_address(3, 6), 32'h600d_f00d, 1'b1, data, response, waits);
    if (response != OKAY) fail($sformatf("write in the first cycle after hresetn answered %0d", response));
    else shadow_write(rect_min_address(3, 6), 32'h600d_f00d);
    $display("write after an ERROR cut by hresetn: %0d wait states", waits);
    reg_expect(rect_min_address(3, 6), 32'h600d_f00d, "RECT_MIN(3, 6)");
    reg_expect(CONTROL, MERGE_ENABLE, "CONTROL");
    if (delivered_total[0] <= count_at_start) fail("traffic stopped during hresetn");

    // the same pulse, then an ERROR answered while the internal reset is still on
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    bus(BUS_EXPECT_ERROR, 1'b1, 12'h034, 32'hffff_ffff, 3'b010, 1'b1, '0, "unmapped, from the first edge after hresetn");
    reg_expect(rect_min_address(3, 6), 32'h600d_f00d, "RECT_MIN(3, 6) after a second hresetn pulse");

    quiesce(8000);
    check_counters();
  endtask

  // Engines of 256 entries and more, each granting back to back from the cycle
  // after it samples eng_ready high, before any record is offered.
  task automatic run_engine_deep();
    longint issued;
    int wait_cycles;
    watchdog_cycles = 12000;
    configure_engines(4, 16, 70, 100);
    engine_depth[6] = 256;
    engine_drain[6] = 100;
    engine_depth[7] = 1000;
    engine_drain[7] = 100;
    power_up();

    wait_cycles = 0;
    while (grant_run_open[6] || grant_run_open[7]) begin
      core_cycles(1);
      wait_cycles++;
      if (wait_cycles > 2000) break;
    end
    for (int k = 0; k < TILES; k++) begin
      $display("engine %0d: depth %0d, %0d grants in a row after eng_ready rose", k, engine_depth[k], grant_run[k]);
      if (grant_run[k] != engine_depth[k]) begin
        fail($sformatf("engine %0d granted %0d in a row after eng_ready rose, its depth is %0d", k, grant_run[k], engine_depth[k]));
      end
    end

    // every box overlaps a region of every tile
    start_epoch(32'h0c00_0000);
    program_full_screen(1);
    add_records(1500, RANDOM_RUNS, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(6, 400, 4000);
    wait_delivered(7, 400, 4000);

    // both deep engines stop, so their tiles send what they counted and issue stops for every tile
    engine_drain[6] = 0;
    engine_drain[7] = 0;
    core_cycles(700);
    issued = delivered_total[0];
    core_cycles(100);
    if (delivered_total[0] != issued) fail("the root kept issuing with engines 6 and 7 stopped");
    $display("engine 6 stopped: %0d records held, %0d of its grants outstanding", engines[6].engine.occupancy,
             engines[6].engine.granted);
    $display("engine 7 stopped: %0d records held, %0d of its grants outstanding", engines[7].engine.occupancy,
             engines[7].engine.granted);

    engine_drain[6] = 100;
    engine_drain[7] = 50;
    quiesce(8000);
    check_counters();
    reg_expect(STATUS, 32'h0, "STATUS");
  endtask

  // core reset alone in mid-traffic, at a random phase of core_clk, with the
  // engines and the peer die running through it
  task automatic run_reset_mid_cycle();
    realtime fall_phase;
    realtime rise_phase;
    int low_edges;
    logic [31:0] start;
    watchdog_cycles = 20000;
    configure_engines(3, 16, 60, 100);
    power_up();
    start = 32'h0004_0000;
    start_epoch(start);
    program_columns();
    add_records(1500, RANDOM_RUNS, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);

    for (int round = 0; round < 3; round++) begin
      wait_issued(300, 6000);
      fall_phase = random_phase();
      rise_phase = random_phase();
      low_edges = random_range(9, 16);
      $display("reset %0d: core_rst_n falls %0.3f ns after a core_clk edge, rises %0.3f ns after edge %0d",
               round, fall_phase, rise_phase, low_edges);
      @(posedge core_clk);
      #(fall_phase);
      core_rst_n = 1'b0;
      end_traffic_at_reset();
      core_cycles(low_edges - 3);
      #(rise_phase);
      core_rst_n = 1'b1;
      wait_ready(100);

      // traffic again, into the next reset or to the end
      start = start + 32'h0001_0000;
      start_epoch(start);
      add_records(round < 2 ? 1500 : 600, RANDOM_RUNS, 16, RANDOM_BOX);
      fe_enable = 1'b1;
      program_columns();
      start_merge(start, 32'h0);
    end
    quiesce(20000);
    check_counters();
    reg_expect(STATUS, 32'h0, "STATUS");
  endtask

  // AHB with core_clk stopped and core_rst_n low: ERROR after one wait state
  task automatic stopped_core_accesses(input string when);
    longint core_edges;
    longint first_hclk;
    core_edges = cycle;
    first_hclk = hclk_cycle;
    expect_error(1'b0, CONTROL, 3'b010, when);
    expect_error(1'b0, START_SEQUENCE, 3'b010, when);
    expect_error(1'b1, START_SEQUENCE, 3'b010, when);
    expect_error(1'b0, rect_min_address(7, 0), 3'b010, when);
    expect_error(1'b1, region_enable_address(3), 3'b010, when);
    expect_error(1'b0, PARAMETERS, 3'b010, when);
    ahb.idle_selected(CONTROL, 2'b00);
    if (cycle != core_edges) fail($sformatf("core_clk ran %0d edges during the accesses %s", cycle - core_edges, when));
    $display("accesses %s: %0d hclk cycles for 7 transfers", when, hclk_cycle - first_hclk);
  endtask

  task automatic run_reset_clock_stopped_ahb();
    logic [31:0] start;
    watchdog_cycles = 12000;
    configure_engines(4, 16, 80, 100);

    // power-up before core_clk has run, hresetn released as AMBA does
    hclk_cycles(4);
    #0.05;
    hresetn = 1'b1;
    hclk_cycles(2);
    stopped_core_accesses("before core_clk has run");

    // core_clk starts, then the system rule of 8 edges and release
    core_clock_running = 1'b1;
    core_cycles(8);
    #0.05;
    release_receivers("after core_clk started");
    core_cycles(4);
    #(random_phase());
    core_rst_n = 1'b1;
    core_cycles(2);
    #0.05;
    peer_reset = 1'b0;
    wait_ready(120);
    outputs_defined = 1'b1;
    reg_expect(START_SEQUENCE, 32'h0, "START_SEQUENCE after a write answered ERROR");
    reg_expect(region_enable_address(3), 32'h0, "REGION_ENABLE(3) after a write answered ERROR");
    start = 32'h0600_0000;
    start_epoch(start);
    program_columns();
    add_records(400, ALTERNATE, 1, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(start, 32'h0);
    wait_issued(150, 4000);

    // both dies reset in traffic, then core_clk stopped with core_rst_n low
    @(posedge core_clk);
    #0.05;
    peer_reset = 1'b1;
    @(posedge core_clk);
    #(random_phase());
    core_rst_n = 1'b0;
    end_traffic_at_reset();
    core_cycles(9);
    core_clock_running = 1'b0;
    hclk_cycles(3);
    stopped_core_accesses("with core_clk stopped in reset");
    hclk_cycles(40);
    stopped_core_accesses("after 40 hclk cycles with core_clk stopped");

    // core_clk again, 8 edges with core_rst_n low, release and traffic
    core_clock_running = 1'b1;
    core_cycles(8);
    #(random_phase());
    core_rst_n = 1'b1;
    core_cycles(2);
    #0.05;
    peer_reset = 1'b0;
    wait_ready(120);
    reg_expect(START_SEQUENCE, 32'h0, "START_SEQUENCE after writes answered ERROR");
    start = 32'h0700_0000;
    start_epoch(start);
    program_columns();
    add_records(400, BATCH, 8, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(start, 32'h0);
    quiesce(6000);
    check_counters();
  endtask

  // Power-up with core_rst_n low from time zero, then a reset of the whole
  // system in traffic. Engines, peer and flit layer leave reset 8 edges after
  // the fall, while core_rst_n is still low.
  task automatic run_reset_power_up();
    logic [31:0] start;
    watchdog_cycles = 15000;
    configure_engines(2, 16, 60, 100);
    engine_depth[7] = 2;

    core_cycles(8);
    #0.05;
    release_receivers("at power-up");
    peer_reset = 1'b0;
    hclk_cycles(1);
    #0.05;
    hresetn = 1'b1;
    wait (fall_edges >= 16);
    #(random_phase());
    core_rst_n = 1'b1;
    wait_ready(120);
    outputs_defined = 1'b1;
    start = 32'h0800_0000;
    start_epoch(start);
    program_columns();
    add_records(800, BATCH, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(start, 32'h0);
    wait_issued(300, 6000);

    // engines, peer and flit layer go down with this die
    @(posedge core_clk);
    #(random_phase());
    core_rst_n = 1'b0;
    engine_reset = 1'b1;
    peer_reset = 1'b1;
    end_traffic_at_reset();
    core_cycles(5);
    #0.05;
    release_receivers("after a system reset in traffic");
    peer_reset = 1'b0;
    core_cycles(4);
    #(random_phase());
    core_rst_n = 1'b1;
    wait_ready(120);
    start = 32'h0900_0000;
    start_epoch(start);
    program_columns();
    add_records(600, RANDOM_RUNS, 16, RANDOM_BOX);
    fe_enable = 1'b1;
    start_merge(start, 32'h0);
    quiesce(8000);
    check_counters();
    reg_expect(STATUS, 32'h0, "STATUS");
  endtask

  // register map
  logic [31:0] pattern_values [] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h0000_0001, 32'h8000_0000};
  logic [11:0] unmapped [] = '{12'h030, 12'h034, 12'h100, 12'h3fc, 12'h44c, 12'h47c, 12'h4cc, 12'h7cc, 12'h7fc,
                               12'h800, 12'h840, 12'hffc};

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] parameters;
    logic [11:0] address;
    logic [11:0] read_only [];
    logic [31:0] first;
    logic [31:0] second;
    longint elapsed;
    watchdog_cycles = 40000;
    configure_engines(4, 16, 50, 100);
    power_up();

    // reset values
    parameters = {8'd12, 8'd20, 8'd8, 8'(ENTRIES_PER_BANK)};
    for (logic [11:0] a = 12'h000; a <= 12'h028; a += 12'h004) reg_expect(a, 32'h0, $sformatf("register 0x%03h", a));
    reg_expect(PARAMETERS, parameters, "PARAMETERS");
    for (int k = 0; k < TILES; k++) begin
      reg_expect(region_enable_address(k), 32'h0, $sformatf("REGION_ENABLE(%0d)", k));
      reg_expect(records_written_address(k), 32'h0, $sformatf("RECORDS_WRITTEN(%0d)", k));
      reg_expect(records_dropped_address(k), 32'h0, $sformatf("RECORDS_DROPPED(%0d)", k));
    end
    for (int r = 0; r < 8; r++) begin
      reg_expect(rect_min_address(0, r), 32'h0, "RECT_MIN(0)");
      reg_expect(rect_max_address(7, r), 32'h0, "RECT_MAX(7)");
    end

    // read-write
    reg_write(CONTROL, 32'hffff_fffe);
    reg_expect(CONTROL, 32'h2, "CONTROL");
    reg_write(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0, "CONTROL");
    foreach (pattern_values[i]) begin
      reg_write(START_SEQUENCE, pattern_values[i]);
      reg_expect(START_SEQUENCE, pattern_values[i], "START_SEQUENCE");
      reg_expect(NEXT_SEQUENCE, pattern_values[i], "NEXT_SEQUENCE following START_SEQUENCE");
    end
    // every rectangle word written first and read back after, so that a write
    // landing in the wrong word shows. The clock gates are held open meanwhile,
    // because a register must keep its value with its gate open.
    reg_write(CONTROL, CLOCK_GATE_OVERRIDE);
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < 8; r++) begin
        pattern = {4'(k), 4'(r), 8'h5a, 4'(r), 4'(k), 8'ha5} ^ {16'h0, 16'(k * 'h1111)};
        reg_write(rect_min_address(k, r), pattern);
        reg_write(rect_max_address(k, r), ~pattern);
      end
      reg_write(region_enable_address(k), 32'hffff_ff00 | 32'(8'h5a ^ 8'(k)));
    end
    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < 8; r++) begin
        pattern = {4'(k), 4'(r), 8'h5a, 4'(r), 4'(k), 8'ha5} ^ {16'h0, 16'(k * 'h1111)};
        reg_expect(rect_min_address(k, r), pattern, $sformatf("RECT_MIN(%0d, %0d)", k, r));
        reg_expect(rect_max_address(k, r), ~pattern, $sformatf("RECT_MAX(%0d, %0d)", k, r));
      end
      reg_expect(region_enable_address(k), 32'(8'h5a ^ 8'(k)), $sformatf("REGION_ENABLE(%0d)", k));
      reg_write(region_enable_address(k), 32'h0);
    end
    reg_write(CONTROL, 32'h0);

    // read-only registers ignore writes
    read_only = '{NEXT_SEQUENCE, RECORDS_ISSUED, RECORDS_LOCAL, RECORDS_PEER, STALL_ORDER, STALL_CREDIT,
                  SEQUENCE_ERRORS, HEADS_DISCARDED, PARAMETERS, records_written_address(3), records_dropped_address(6)};
    foreach (read_only[i]) reg_write(read_only[i], 32'h0f0f_f0f0);
    reg_expect(NEXT_SEQUENCE, pattern_values[pattern_values.size() - 1], "NEXT_SEQUENCE after a write");
    reg_expect(PARAMETERS, parameters, "PARAMETERS after a write");
    for (int i = 1; i < read_only.size() - 3; i++) reg_expect(read_only[i], 32'h0, "counter after a write");
    reg_expect(records_written_address(3), 32'h0, "RECORDS_WRITTEN(3) after a write");
    reg_expect(records_dropped_address(6), 32'h0, "RECORDS_DROPPED(6) after a write");
    reg_write(STATUS, 32'hffff_ffff);
    reg_expect(STATUS, 32'h0, "STATUS");

    // ERROR responses, without effect
    reg_write(START_SEQUENCE, 32'h1111_2222);
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'b010, "unmapped");
      expect_error(1'b1, unmapped[i], 3'b010, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, START_SEQUENCE, 3'(size), "size");
      expect_error(1'b0, rect_min_address(7, 7), 3'(size), "size");
    end
    expect_error(1'b1, rect_max_address(0, 0), 3'b000, "size");
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, START_SEQUENCE + 12'(offset), 3'b010, "unaligned");
      expect_error(1'b0, rect_min_address(5, 2) + 12'(offset), 3'b010, "unaligned");
    end
    reg_expect(START_SEQUENCE, 32'h1111_2222, "START_SEQUENCE after ERROR writes");
    reg_expect(rect_max_address(0, 0), ~({4'd0, 4'd0, 8'h5a, 4'd0, 4'd0, 8'ha5}), "RECT_MAX(0, 0) after an ERROR write");
    ahb.idle_selected(CONTROL, 2'b00);
    ahb.idle_selected(12'h030, 2'b01);
    ahb.idle_selected(START_SEQUENCE, 2'b01);

    // a local head ahead with the peer idle counts STALL_ORDER
    start_epoch(32'h0000_4000);
    for (int k = 0; k < TILES; k++) reg_write(region_enable_address(k), 32'h0);
    program_columns();
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    stream_next++;
    add_records(10, LOCAL_ONLY, 1, RANDOM_BOX);
    core_cycles(60);
    reg_read(STALL_ORDER, first);
    elapsed = cycle;
    core_cycles(200);
    reg_read(STALL_ORDER, second);
    elapsed = cycle - elapsed;
    if ((second - first) > elapsed + 8 || (second - first) + 8 < elapsed) begin
      fail($sformatf("STALL_ORDER rose by %0d over %0d cycles of waiting", second - first, elapsed));
    end
    reg_expect(RECORDS_ISSUED, 32'h0, "RECORDS_ISSUED while waiting");
    reg_write(START_SEQUENCE, 32'h0bad_cafe);
    reg_expect(NEXT_SEQUENCE, stream_start, "NEXT_SEQUENCE after a START_SEQUENCE write with the merge enabled");
    peer.push(make_record(stream_start, RANDOM_BOX));

    // then traffic, with one engine stopped for a while
    add_records(1500, RANDOM_RUNS, 20, RANDOM_BOX);
    core_cycles(500);
    engine_drain[2] = 0;
    core_cycles(400);
    engine_drain[2] = 60;
    quiesce(20000);
    check_counters();
    reg_read(STALL_CREDIT, data);
    if (data == 0 || data > cycle) fail($sformatf("STALL_CREDIT %0d after an engine stopped for 400 cycles", data));
    reg_read(STALL_ORDER, data);
    if (data < second) fail("STALL_ORDER went down");
    reg_expect(STATUS, 32'h0, "STATUS");
  endtask

  // sequence errors
  function void push_numbered(input logic is_local, input logic [31:0] sequence_number);
    push_record(is_local, make_record(sequence_number, RANDOM_BOX));
  endfunction

  task automatic restart_sequence(input logic [31:0] start);
    reg_write(CONTROL, 32'h0);
    reg_write(START_SEQUENCE, start);
    reg_expect(NEXT_SEQUENCE, start, "NEXT_SEQUENCE following START_SEQUENCE");
    if (model_local.size() > 0 || model_peer.size() > 0) begin
      fail($sformatf("%0d local and %0d peer heads left before a restart", model_local.size(), model_peer.size()));
    end
    stream_start = start;
    stream_next = start;
  endtask

  task automatic run_sequence_errors();
    logic [31:0] base;
    logic [31:0] data;
    int errors_before;
    int discarded_before;
    watchdog_cycles = 30000;
    configure_engines(4, 16, 80, 100);
    power_up();
    start_epoch(32'h0000_1000);
    program_columns();
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);

    // a lost number moves next_seq to the nearer head
    base = stream_start;
    for (int i = 0; i < 40; i++) begin
      if (i != 10) push_numbered(i % 2 == 0, base + i);
    end
    quiesce(4000);
    if (model_errors != 1) fail($sformatf("reference model counted %0d errors for one lost number", model_errors));
    check_counters();
    reg_expect(STATUS, 32'h1, "STATUS after a lost number");
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h1, "STATUS after writing 0");
    reg_write(STATUS, 32'h1);
    reg_expect(STATUS, 32'h0, "STATUS after writing 1");

    // repeated number within a stream, and a stale one
    base = model_next;
    for (int i = 0; i < 40; i++) begin
      push_numbered(i % 2 == 0, base + i);
      if (i == 8) push_numbered(1'b1, base + 6);
      if (i == 21) push_numbered(1'b0, base + 21);
      if (i == 30) push_numbered(1'b1, base - 1000);
    end
    quiesce(4000);
    check_counters();
    reg_expect(STATUS, 32'h1, "STATUS after a repeated number");
    reg_write(STATUS, 32'h1);

    // repeated number with the other stream idle must not hang
    base = model_next;
    for (int i = 0; i < 6; i++) push_numbered(1'b1, base + i);
    push_numbered(1'b1, base + 3);
    for (int i = 6; i < 12; i++) push_numbered(1'b1, base + i);
    quiesce(4000);
    for (int i = 12; i < 18; i++) push_numbered(1'b0, base + i);
    push_numbered(1'b0, base + 14);
    push_numbered(1'b0, base + 18);
    quiesce(4000);
    check_counters();
    reg_write(STATUS, 32'h1);

    // both heads carry next_seq: the local record issues, the peer's is discarded
    restart_sequence(32'h0000_8000);
    push_record(1'b1, make_record(32'h0000_8000, FULL_BOX));
    push_numbered(1'b1, 32'h0000_8001);
    core_cycles(30);
    push_record(1'b0, make_record(32'h0000_8000, FULL_BOX));
    push_numbered(1'b0, 32'h0000_8002);
    core_cycles(60);
    reg_write(CONTROL, MERGE_ENABLE);
    for (int i = 3; i < 20; i++) push_numbered(i % 2 == 0, 32'h0000_8000 + i);
    quiesce(4000);
    check_counters();

    // both ahead by the same amount, then a tie at the common number
    base = model_next;
    push_numbered(1'b1, base + 2);
    push_numbered(1'b0, base + 2);
    for (int i = 3; i < 12; i++) push_numbered(i % 2 == 0, base + i);
    quiesce(4000);
    check_counters();

    // wrap at 2^32, with a lost number at zero and a stale one after the wrap
    restart_sequence(32'hffff_fff0);
    reg_write(CONTROL, MERGE_ENABLE);
    for (int i = 0; i < 48; i++) begin
      if (32'hffff_fff0 + i != 0) push_numbered(i % 3 != 0, 32'hffff_fff0 + i);
      if (i == 30) push_numbered(1'b0, 32'hffff_fff8);
    end
    quiesce(4000);
    check_counters();
    reg_expect(NEXT_SEQUENCE, 32'h0000_0020, "NEXT_SEQUENCE after the wrap");
    reg_read(STATUS, data);
    if (data !== 32'h1) fail("STATUS clear after errors at the wrap");
  endtask

  // a region moves from tile 2 to tile 5 under traffic
  task automatic run_region_move();
    logic [31:0] enable_before;
    logic [31:0] enable_after;
    logic [31:0] disable_before;
    logic [31:0] disable_after;
    int both;
    int only_old;
    int only_new;
    int state_old;
    int state_new;
    logic [31:0] position;
    watchdog_cycles = 30000;
    configure_engines(8, 16, 100, 100);
    power_up();
    start_epoch(32'h0300_0000);
    move_min = {16'h5000, 16'h5000};
    move_max = {16'h7fff, 16'h7fff};
    program_columns();
    program_rect(0, 0, 32'h0000_0000, 32'hffff_ffff);
    reg_write(region_enable_address(0), 32'h01);
    program_rect(2, 0, move_min, move_max);
    program_rect(2, 1, {16'hc000, 16'h0000}, {16'hffff, 16'h3fff});
    reg_write(region_enable_address(2), 32'h03);
    program_rect(5, 1, {16'h0000, 16'hc000}, {16'h3fff, 16'hffff});
    reg_write(region_enable_address(5), 32'h02);
    move_active[2] = 1'b1;
    move_rect[2] = 0;
    move_active[5] = 1'b1;
    move_rect[5] = 3;
    add_records(4000, ALTERNATE, 1, MOVE_BOX);
    fe_enable = 1'b1;
    start_merge(stream_start, 32'h0);
    wait_delivered(0, 800, 8000);

    // the new owner first, its rectangle written while its bit is clear
    program_rect(5, 3, move_min, move_max);
    enable_before = last_position[0];
    reg_write(region_enable_address(5), 32'h0a);
    core_cycles(12);
    enable_after = last_position[0];
    core_cycles(600);
    disable_before = last_position[0];
    reg_write(region_enable_address(2), 32'h02);
    core_cycles(12);
    disable_after = last_position[0];
    $display("region move: enable between records %0d and %0d, disable between %0d and %0d",
             enable_before, enable_after, disable_before, disable_after);
    quiesce(20000);

    both = 0;
    only_old = 0;
    only_new = 0;
    foreach (optional_record[p]) begin
      position = p;
      state_old = verdict_at[2].exists(position) ? verdict_at[2][position] : 0;
      state_new = verdict_at[5].exists(position) ? verdict_at[5][position] : 0;
      if (state_old == 2) state_old = optional_seen[2].exists(position) ? optional_seen[2][position] : 0;
      if (state_new == 2) state_new = optional_seen[5].exists(position) ? optional_seen[5][position] : 0;
      if (verdict_at[2][position] == 2) begin
        if (position <= disable_before && state_old != 1) fail($sformatf("record %0d lost at tile 2 before the region left it", position));
        if (position > disable_after && state_old != 0) fail($sformatf("record %0d kept at tile 2 after the region left it", position));
      end
      if (verdict_at[5][position] == 2) begin
        if (position <= enable_before && state_new != 0) fail($sformatf("record %0d kept at tile 5 before the region arrived", position));
        if (position > enable_after && state_new != 1) fail($sformatf("record %0d lost at tile 5 after the region arrived", position));
      end
      if (state_old == 0 && state_new == 0) fail($sformatf("record %0d in the moving region lost at both tiles", position));
      if (state_old == 1 && state_new == 1) both++;
      else if (state_old == 1) only_old++;
      else only_new++;
    end
    $display("region move: %0d records at the old owner only, %0d at both, %0d at the new owner only", only_old, both, only_new);
    if (both == 0 || only_old == 0 || only_new == 0) fail("region move saw no records in one of its phases");
    check_counters();
  endtask

  // each test in its own process, started by its name
  logic test_started = 1'b0;
  logic test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "power_virus_workload") begin
      run_power_virus();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      run_latency();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random_traffic") begin
      run_random_traffic();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "short_core_reset") begin
      run_short_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset") begin
      run_ahb_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      run_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sequence_errors") begin
      run_sequence_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "region_move") begin
      run_region_move();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_mid_cycle") begin
      run_reset_mid_cycle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_clock_stopped_ahb") begin
      run_reset_clock_stopped_ahb();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_power_up") begin
      run_reset_power_up();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "engine_deep") begin
      run_engine_deep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset_in_error") begin
      run_ahb_reset_in_error();
      test_finished = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 32'h1;
    peer_seed = random32();
    for (int k = 0; k < TILES; k++) engine_seed[k] = random32();
    $display("gudja_pd_tb: test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period_ns);

    // these runs start with core_rst_n and hresetn low from time zero
    if (test_name == "reset_power_up" || test_name == "reset_clock_stopped_ahb") begin
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      note_core_reset_fall();
      if (test_name == "reset_clock_stopped_ahb") core_clock_running = 1'b0;
    end

    case (test_name)
      "power_virus_workload", "latency", "random_traffic", "core_reset", "short_core_reset", "ahb_reset",
      "registers", "sequence_errors", "region_move", "reset_mid_cycle", "reset_clock_stopped_ahb", "reset_power_up",
      "engine_deep", "ahb_reset_in_error": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += ahb.errors + peer.errors;
    errors += engines[0].engine.errors + engines[1].engine.errors + engines[2].engine.errors + engines[3].engine.errors;
    errors += engines[4].engine.errors + engines[5].engine.errors + engines[6].engine.errors + engines[7].engine.errors;
    $display("gudja_pd_tb: %0d cycles, %0d records issued, %0d local accepted, %0d peer flits, %0d AHB transfers (longest wait %0d)",
             cycle, model_issued, fe_accepted, peer.flits_sent, ahb.transfers, ahb.longest_wait);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
