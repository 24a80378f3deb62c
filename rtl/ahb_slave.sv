module ahb_slave
  import gudja_pkg::*;
(
  input  logic                         hclk,
  input  logic                         hresetn,
  input  logic                         test_mode,
  input  logic                         ahb_sel,
  input  logic [11:0]                  ahb_addr,
  input  logic [1:0]                   ahb_trans,
  input  logic                         ahb_write,
  input  logic [2:0]                   ahb_size,
  input  logic [CONFIG_DATA_WIDTH-1:0] ahb_wdata,
  input  logic                         ahb_ready,
  output logic                         ahb_readyout,
  output logic [CONFIG_DATA_WIDTH-1:0] ahb_rdata,
  output logic                         ahb_resp,
  output logic                         request,
  output logic [8:0]                   request_word,
  output logic                         request_write,
  output logic [CONFIG_DATA_WIDTH-1:0] request_wdata,
  input  logic                         acknowledge_synchronized,
  input  logic                         busy_synchronized,
  input  logic                         core_reset_synchronized,
  input  logic [CONFIG_DATA_WIDTH-1:0] response_data
);

  // internal reset
  logic reset_n;
  logic reset;

  reset_synchronizer #(.ASYNCHRONOUS_ASSERT(1'b1)) hclk_synchronizer (
    .clock       (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  assign reset = !reset_n;

  // address phase decode on the live inputs
  localparam int TOP_WORDS = 12;
  localparam int TILE_WINDOW_WORDS = 2 * REGION_COUNT + 3;

  logic transfer;
  logic top_word;
  logic tile_word;
  logic refused;

  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign top_word = (ahb_addr[11:6] == 6'd0) & (ahb_addr[5:2] < 4'(TOP_WORDS));
  assign tile_word = (ahb_addr[11:10] == 2'b01) & (ahb_addr[6:2] < 5'(TILE_WINDOW_WORDS));
  assign refused = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00) | !(top_word | tile_word) | core_reset_synchronized;

  // data phase
  logic pending;
  logic error_first;
  logic start;
  logic raise;
  logic finish;
  logic fail;

  assign start = ahb_readyout & transfer;
  assign raise = pending & !request & !reset & !core_reset_synchronized & !acknowledge_synchronized & !busy_synchronized;
  // an acknowledge seen together with the core reset status ends OKAY, because the access was made before the reset
  assign finish = pending & request & acknowledge_synchronized;
  assign fail = pending & !reset & core_reset_synchronized & !finish;

  // data phase registers
  // the pin clears them at once, as it clears the synchronizer, so that every pulse reaches both.
  // A transfer at the first edge with the pin high is still captured and waits for the internal reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      error_first <= 1'b0;
      pending <= 1'b0;
    end else if (error_first) begin
      ahb_readyout <= 1'b1;
      error_first <= 1'b0;
    end else if (pending) begin
      if (finish) begin
        ahb_readyout <= 1'b1;
        pending <= 1'b0;
      end else if (fail) begin
        ahb_resp <= 1'b1;
        error_first <= 1'b1;
        pending <= 1'b0;
      end
    end else if (start) begin
      ahb_readyout <= 1'b0;
      ahb_resp <= refused;
      error_first <= refused;
      pending <= !refused;
    end else begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end
  end

  // address phase capture
  logic [8:0] address_word;
  logic address_write;

  always_ff @(posedge hclk) begin
    if (start) begin
      address_word <= ahb_addr[10:2];
      address_write <= ahb_write;
    end
  end

  // request to core_clk
  // The pin withdraws the request at once, as it clears the data-phase registers. The
  // crossing takes a request only when it sees it high at two successive core_clk edges, so
  // a request withdrawn before then is never made, and a fall inside the setup window of
  // the raising edge leaves it low whatever the bus then carries.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (reset) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (finish | fail) begin
      request <= 1'b0;
    end
  end

  // access fields
  always_ff @(posedge hclk) begin
    if (raise) begin
      request_word <= address_word;
      request_write <= address_write;
      request_wdata <= ahb_wdata;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (finish) begin
      ahb_rdata <= response_data;
    end
  end

  // checks start after eight cycles of reset, because registers power up at random
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge hclk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // ahb-lite response rules
  // a pulse of the pin since the last edge cuts an ERROR response, and the internal reset shows every such pulse
  error_two_cycles : assert property (@(posedge hclk) disable iff (!hresetn || !checks_armed) !$past(ahb_resp & !ahb_readyout) || reset || ahb_resp & ahb_readyout);
  request_held : assert property (@(posedge hclk) disable iff (reset || !checks_armed) !$past(request & !finish & !fail) || request);

endmodule
