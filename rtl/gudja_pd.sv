module gudja_pd
  import gudja_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              hclk,
  input  logic                              core_rst_n,
  input  logic                              hresetn,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [2*TILE_COUNT+1:0]           scan_in,
  output logic [2*TILE_COUNT+1:0]           scan_out,
  input  logic                              fe_valid,
  input  logic [RECORD_WIDTH-1:0]           fe_data,
  output logic                              fe_ready,
  input  logic                              d2d_rx_valid,
  input  logic [RECORD_WIDTH-1:0]           d2d_rx_data,
  input  logic                              d2d_rx_ready,
  output logic                              d2d_rx_credit,
  output logic                              d2d_tx_valid,
  output logic [RECORD_WIDTH-1:0]           d2d_tx_data,
  output logic                              d2d_tx_ready,
  input  logic                              d2d_tx_credit,
  output logic [TILE_COUNT-1:0]             eng_valid,
  output logic [TILE_COUNT*RECORD_WIDTH-1:0] eng_data,
  output logic [TILE_COUNT-1:0]             eng_ready,
  input  logic [TILE_COUNT-1:0]             eng_credit,
  input  logic                              ahb_sel,
  input  logic [11:0]                       ahb_addr,
  input  logic [1:0]                        ahb_trans,
  input  logic                              ahb_write,
  input  logic [2:0]                        ahb_size,
  input  logic [2:0]                        ahb_burst,
  input  logic [3:0]                        ahb_prot,
  input  logic [CONFIG_DATA_WIDTH-1:0]      ahb_wdata,
  input  logic                              ahb_ready,
  output logic                              ahb_readyout,
  output logic [CONFIG_DATA_WIDTH-1:0]      ahb_rdata,
  output logic                              ahb_resp
);

  // resets
  logic core_reset;
  logic ports_open;

  reset_control resets (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .ports_open (ports_open)
  );

  // configuration registers
  logic merge_enable;
  logic clock_gate_override;
  logic [SEQUENCE_WIDTH-1:0] start_sequence;
  logic sequence_error_event;
  logic [SEQUENCE_WIDTH-1:0] next_sequence;
  logic [31:0] records_issued;
  logic [31:0] records_local;
  logic [31:0] records_peer;
  logic [31:0] stall_order_count;
  logic [31:0] stall_credit_count;
  logic [31:0] sequence_error_count;
  logic [31:0] discard_count;

  // front end
  logic fe_ready_register;
  logic queue_room;
  logic credit_room;
  logic [1:0] reserved;
  logic local_valid;
  record_t local_data;

  frontend_input front_end (
    .clock        (core_clk),
    .reset        (core_reset),
    .fe_valid     (fe_valid),
    .fe_data      (fe_data),
    .fe_ready     (fe_ready_register),
    .queue_room   (queue_room),
    .credit_room  (credit_room),
    .reserved     (reserved),
    .record_valid (local_valid),
    .record_data  (local_data)
  );

  assign fe_ready = fe_ready_register & ports_open;

  // die-to-die link
  logic peer_ready;
  logic d2d_tx_valid_register;
  logic d2d_tx_ready_register;
  logic d2d_rx_credit_register;

  d2d_transmit transmit (
    .clock         (core_clk),
    .reset         (core_reset),
    .record_valid  (local_valid),
    .record_data   (local_data),
    .reserved      (reserved),
    .credit_room   (credit_room),
    .peer_ready    (peer_ready),
    .d2d_tx_credit (d2d_tx_credit),
    .d2d_tx_valid  (d2d_tx_valid_register),
    .d2d_tx_data   (d2d_tx_data),
    .d2d_tx_ready  (d2d_tx_ready_register)
  );

  assign d2d_tx_valid = d2d_tx_valid_register & ports_open;
  assign d2d_tx_ready = d2d_tx_ready_register & ports_open;

  logic pop_peer;
  logic peer_head_valid;
  record_t peer_head_data;
  logic peer_hold_valid;
  logic [SEQUENCE_WIDTH-1:0] peer_hold_sequence;
  logic peer_advance_valid;
  logic [SEQUENCE_WIDTH-1:0] peer_advance_sequence;

  d2d_receive receive (
    .clock            (core_clk),
    .reset            (core_reset),
    .clock_override   (clock_gate_override),
    .scan_enable      (scan_en),
    .d2d_rx_valid     (d2d_rx_valid),
    .d2d_rx_data      (d2d_rx_data),
    .d2d_rx_ready     (d2d_rx_ready),
    .d2d_rx_credit    (d2d_rx_credit_register),
    .peer_ready       (peer_ready),
    .pop              (pop_peer),
    .head_valid       (peer_head_valid),
    .head_data        (peer_head_data),
    .hold_valid       (peer_hold_valid),
    .hold_sequence    (peer_hold_sequence),
    .advance_valid    (peer_advance_valid),
    .advance_sequence (peer_advance_sequence)
  );

  assign d2d_rx_credit = d2d_rx_credit_register & ports_open;

  // local queue
  logic pop_local;
  logic local_head_valid;
  record_t local_head_data;
  logic local_hold_valid;
  logic [SEQUENCE_WIDTH-1:0] local_hold_sequence;
  logic local_advance_valid;
  logic [SEQUENCE_WIDTH-1:0] local_advance_sequence;

  local_queue queue (
    .clock            (core_clk),
    .reset            (core_reset),
    .clock_override   (clock_gate_override),
    .scan_enable      (scan_en),
    .write_valid      (local_valid),
    .write_data       (local_data),
    .pop              (pop_local),
    .reserved         (reserved),
    .room             (queue_room),
    .head_valid       (local_head_valid),
    .head_data        (local_head_data),
    .hold_valid       (local_hold_valid),
    .hold_sequence    (local_hold_sequence),
    .advance_valid    (local_advance_valid),
    .advance_sequence (local_advance_sequence)
  );

  // merge and issue
  logic issue;
  logic credits_ok;
  logic match_local;
  logic issue_request;

  ordered_merge merge (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .merge_enable           (merge_enable),
    .start_sequence         (start_sequence),
    .local_head_valid       (local_head_valid),
    .local_head_sequence    (record_sequence(local_head_data)),
    .local_hold_valid       (local_hold_valid),
    .local_hold_sequence    (local_hold_sequence),
    .local_advance_valid    (local_advance_valid),
    .local_advance_sequence (local_advance_sequence),
    .peer_head_valid        (peer_head_valid),
    .peer_head_sequence     (record_sequence(peer_head_data)),
    .peer_hold_valid        (peer_hold_valid),
    .peer_hold_sequence     (peer_hold_sequence),
    .peer_advance_valid     (peer_advance_valid),
    .peer_advance_sequence  (peer_advance_sequence),
    .issue                  (issue),
    .credits_ok             (credits_ok),
    .match_local            (match_local),
    .issue_request          (issue_request),
    .pop_local              (pop_local),
    .pop_peer               (pop_peer),
    .next_sequence          (next_sequence),
    .sequence_error_event   (sequence_error_event),
    .stall_order_count      (stall_order_count),
    .stall_credit_count     (stall_credit_count),
    .sequence_error_count   (sequence_error_count),
    .discard_count          (discard_count)
  );

  logic issue_valid;
  record_t issue_data;
  logic [TILE_COUNT-1:0] credit_free;
  logic [TILE_COUNT-1:0] credit_drop;

  root_issue root (
    .clock           (core_clk),
    .reset           (core_reset),
    .issue_request   (issue_request),
    .match_local     (match_local),
    .local_head_data (local_head_data),
    .peer_head_data  (peer_head_data),
    .credit_free     (credit_free),
    .credit_drop     (credit_drop),
    .issue           (issue),
    .credits_ok      (credits_ok),
    .record_valid    (issue_valid),
    .record_data     (issue_data),
    .records_issued  (records_issued),
    .records_local   (records_local),
    .records_peer    (records_peer)
  );

  // configuration access
  logic request;
  logic [8:0] request_word;
  logic request_write;
  logic [CONFIG_DATA_WIDTH-1:0] request_wdata;
  logic acknowledge_synchronized;
  logic busy_synchronized;
  logic core_reset_synchronized;
  logic [CONFIG_DATA_WIDTH-1:0] response_data;

  ahb_slave ahb (
    .hclk                     (hclk),
    .hresetn                  (hresetn),
    .test_mode                (test_mode),
    .ahb_sel                  (ahb_sel),
    .ahb_addr                 (ahb_addr),
    .ahb_trans                (ahb_trans),
    .ahb_write                (ahb_write),
    .ahb_size                 (ahb_size),
    .ahb_wdata                (ahb_wdata),
    .ahb_ready                (ahb_ready),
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

  logic access_valid;
  logic access_write;
  logic [8:0] access_word;
  logic [CONFIG_DATA_WIDTH-1:0] access_wdata;
  logic access_done;
  logic [CONFIG_DATA_WIDTH-1:0] access_rdata;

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

  logic [TILE_COUNT-1:0] bus_valid;
  logic bus_write;
  logic [CONFIG_ADDR_WIDTH-1:0] bus_addr;
  logic [CONFIG_DATA_WIDTH-1:0] bus_wdata;
  logic bus_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] bus_rdata;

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
    .sequence_error_event (sequence_error_event),
    .next_sequence        (next_sequence),
    .records_issued       (records_issued),
    .records_local        (records_local),
    .records_peer         (records_peer),
    .stall_order          (stall_order_count),
    .stall_credit         (stall_credit_count),
    .sequence_errors      (sequence_error_count),
    .heads_discarded      (discard_count),
    .tile_valid           (bus_valid),
    .tile_write           (bus_write),
    .tile_addr            (bus_addr),
    .tile_wdata           (bus_wdata),
    .tile_rvalid          (bus_rvalid),
    .tile_rdata           (bus_rdata)
  );

  // spine
  logic [TILE_COUNT-1:0] tile_reset;
  logic [TILE_COUNT-1:0] tile_ports_open;
  logic [TILE_COUNT-1:0] tile_record_valid;
  record_t tile_record_data [TILE_COUNT];
  logic [TILE_COUNT-1:0] tile_config_valid;
  logic [TILE_COUNT-1:0] tile_config_write;
  logic [CONFIG_ADDR_WIDTH-1:0] tile_config_addr [TILE_COUNT];
  logic [CONFIG_DATA_WIDTH-1:0] tile_config_wdata [TILE_COUNT];
  logic [TILE_COUNT-1:0] tile_config_override;
  logic [TILE_COUNT-1:0] tile_credit_free;
  logic [TILE_COUNT-1:0] tile_credit_drop;
  logic [TILE_COUNT-1:0] tile_config_rvalid;
  logic [CONFIG_DATA_WIDTH-1:0] tile_config_rdata [TILE_COUNT];

  broadcast_spine spine (
    .clock                (core_clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .reset                (core_reset),
    .ports_open           (ports_open),
    .record_valid         (issue_valid),
    .record_data          (issue_data),
    .config_valid         (bus_valid),
    .config_write         (bus_write),
    .config_addr          (bus_addr),
    .config_wdata         (bus_wdata),
    .config_override      (clock_gate_override),
    .credit_free          (credit_free),
    .credit_drop          (credit_drop),
    .config_rvalid        (bus_rvalid),
    .config_rdata         (bus_rdata),
    .tile_reset           (tile_reset),
    .tile_ports_open      (tile_ports_open),
    .tile_record_valid    (tile_record_valid),
    .tile_record_data     (tile_record_data),
    .tile_config_valid    (tile_config_valid),
    .tile_config_write    (tile_config_write),
    .tile_config_addr     (tile_config_addr),
    .tile_config_wdata    (tile_config_wdata),
    .tile_config_override (tile_config_override),
    .tile_credit_free     (tile_credit_free),
    .tile_credit_drop     (tile_credit_drop),
    .tile_config_rvalid   (tile_config_rvalid),
    .tile_config_rdata    (tile_config_rdata)
  );

  // tiles
  logic [TILE_COUNT-1:0] tile_eng_valid;
  logic [TILE_COUNT-1:0] tile_eng_ready;
  logic [2*TILE_COUNT-1:0] tile_scan_out;

  binning_tile tile_0 (
    .core_clk        (core_clk),
    .reset           (tile_reset[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (tile_scan_out[1:0]),
    .record_valid    (tile_record_valid[0]),
    .record_data     (tile_record_data[0]),
    .config_valid    (tile_config_valid[0]),
    .config_write    (tile_config_write[0]),
    .config_addr     (tile_config_addr[0]),
    .config_wdata    (tile_config_wdata[0]),
    .config_override (tile_config_override[0]),
    .config_rvalid   (tile_config_rvalid[0]),
    .config_rdata    (tile_config_rdata[0]),
    .credit_free     (tile_credit_free[0]),
    .credit_drop     (tile_credit_drop[0]),
    .eng_valid       (tile_eng_valid[0]),
    .eng_data        (eng_data[127:0]),
    .eng_ready       (tile_eng_ready[0]),
    .eng_credit      (eng_credit[0])
  );

  binning_tile tile_1 (
    .core_clk        (core_clk),
    .reset           (tile_reset[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (tile_scan_out[3:2]),
    .record_valid    (tile_record_valid[1]),
    .record_data     (tile_record_data[1]),
    .config_valid    (tile_config_valid[1]),
    .config_write    (tile_config_write[1]),
    .config_addr     (tile_config_addr[1]),
    .config_wdata    (tile_config_wdata[1]),
    .config_override (tile_config_override[1]),
    .config_rvalid   (tile_config_rvalid[1]),
    .config_rdata    (tile_config_rdata[1]),
    .credit_free     (tile_credit_free[1]),
    .credit_drop     (tile_credit_drop[1]),
    .eng_valid       (tile_eng_valid[1]),
    .eng_data        (eng_data[255:128]),
    .eng_ready       (tile_eng_ready[1]),
    .eng_credit      (eng_credit[1])
  );

  binning_tile tile_2 (
    .core_clk        (core_clk),
    .reset           (tile_reset[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (tile_scan_out[5:4]),
    .record_valid    (tile_record_valid[2]),
    .record_data     (tile_record_data[2]),
    .config_valid    (tile_config_valid[2]),
    .config_write    (tile_config_write[2]),
    .config_addr     (tile_config_addr[2]),
    .config_wdata    (tile_config_wdata[2]),
    .config_override (tile_config_override[2]),
    .config_rvalid   (tile_config_rvalid[2]),
    .config_rdata    (tile_config_rdata[2]),
    .credit_free     (tile_credit_free[2]),
    .credit_drop     (tile_credit_drop[2]),
    .eng_valid       (tile_eng_valid[2]),
    .eng_data        (eng_data[383:256]),
    .eng_ready       (tile_eng_ready[2]),
    .eng_credit      (eng_credit[2])
  );

  binning_tile tile_3 (
    .core_clk        (core_clk),
    .reset           (tile_reset[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (tile_scan_out[7:6]),
    .record_valid    (tile_record_valid[3]),
    .record_data     (tile_record_data[3]),
    .config_valid    (tile_config_valid[3]),
    .config_write    (tile_config_write[3]),
    .config_addr     (tile_config_addr[3]),
    .config_wdata    (tile_config_wdata[3]),
    .config_override (tile_config_override[3]),
    .config_rvalid   (tile_config_rvalid[3]),
    .config_rdata    (tile_config_rdata[3]),
    .credit_free     (tile_credit_free[3]),
    .credit_drop     (tile_credit_drop[3]),
    .eng_valid       (tile_eng_valid[3]),
    .eng_data        (eng_data[511:384]),
    .eng_ready       (tile_eng_ready[3]),
    .eng_credit      (eng_credit[3])
  );

  binning_tile tile_4 (
    .core_clk        (core_clk),
    .reset           (tile_reset[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (tile_scan_out[9:8]),
    .record_valid    (tile_record_valid[4]),
    .record_data     (tile_record_data[4]),
    .config_valid    (tile_config_valid[4]),
    .config_write    (tile_config_write[4]),
    .config_addr     (tile_config_addr[4]),
    .config_wdata    (tile_config_wdata[4]),
    .config_override (tile_config_override[4]),
    .config_rvalid   (tile_config_rvalid[4]),
    .config_rdata    (tile_config_rdata[4]),
    .credit_free     (tile_credit_free[4]),
    .credit_drop     (tile_credit_drop[4]),
    .eng_valid       (tile_eng_valid[4]),
    .eng_data        (eng_data[639:512]),
    .eng_ready       (tile_eng_ready[4]),
    .eng_credit      (eng_credit[4])
  );

  binning_tile tile_5 (
    .core_clk        (core_clk),
    .reset           (tile_reset[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (tile_scan_out[11:10]),
    .record_valid    (tile_record_valid[5]),
    .record_data     (tile_record_data[5]),
    .config_valid    (tile_config_valid[5]),
    .config_write    (tile_config_write[5]),
    .config_addr     (tile_config_addr[5]),
    .config_wdata    (tile_config_wdata[5]),
    .config_override (tile_config_override[5]),
    .config_rvalid   (tile_config_rvalid[5]),
    .config_rdata    (tile_config_rdata[5]),
    .credit_free     (tile_credit_free[5]),
    .credit_drop     (tile_credit_drop[5]),
    .eng_valid       (tile_eng_valid[5]),
    .eng_data        (eng_data[767:640]),
    .eng_ready       (tile_eng_ready[5]),
    .eng_credit      (eng_credit[5])
  );

  binning_tile tile_6 (
    .core_clk        (core_clk),
    .reset           (tile_reset[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (tile_scan_out[13:12]),
    .record_valid    (tile_record_valid[6]),
    .record_data     (tile_record_data[6]),
    .config_valid    (tile_config_valid[6]),
    .config_write    (tile_config_write[6]),
    .config_addr     (tile_config_addr[6]),
    .config_wdata    (tile_config_wdata[6]),
    .config_override (tile_config_override[6]),
    .config_rvalid   (tile_config_rvalid[6]),
    .config_rdata    (tile_config_rdata[6]),
    .credit_free     (tile_credit_free[6]),
    .credit_drop     (tile_credit_drop[6]),
    .eng_valid       (tile_eng_valid[6]),
    .eng_data        (eng_data[895:768]),
    .eng_ready       (tile_eng_ready[6]),
    .eng_credit      (eng_credit[6])
  );

  binning_tile tile_7 (
    .core_clk        (core_clk),
    .reset           (tile_reset[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:16]),
    .scan_out        (tile_scan_out[15:14]),
    .record_valid    (tile_record_valid[7]),
    .record_data     (tile_record_data[7]),
    .config_valid    (tile_config_valid[7]),
    .config_write    (tile_config_write[7]),
    .config_addr     (tile_config_addr[7]),
    .config_wdata    (tile_config_wdata[7]),
    .config_override (tile_config_override[7]),
    .config_rvalid   (tile_config_rvalid[7]),
    .config_rdata    (tile_config_rdata[7]),
    .credit_free     (tile_credit_free[7]),
    .credit_drop     (tile_credit_drop[7]),
    .eng_valid       (tile_eng_valid[7]),
    .eng_data        (eng_data[1023:896]),
    .eng_ready       (tile_eng_ready[7]),
    .eng_credit      (eng_credit[7])
  );

  // engine port gates, placed beside each tile
  assign eng_valid = tile_eng_valid & tile_ports_open;
  assign eng_ready = tile_eng_ready & tile_ports_open;

  // scan outputs
  // the top's own chain ends are tied low until the flow stitches them
  logic [1:0] top_chain_end;

  assign top_chain_end = 2'b00;
  assign scan_out = {tile_scan_out, top_chain_end} & {(2*TILE_COUNT+2){scan_en}};

endmodule
