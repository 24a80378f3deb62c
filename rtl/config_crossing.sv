module config_crossing
  import gudja_pkg::*;
(
  input  logic                         hclk,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_reset,
  input  logic                         request,
  input  logic [8:0]                   request_word,
  input  logic                         request_write,
  input  logic [CONFIG_DATA_WIDTH-1:0] request_wdata,
  output logic                         acknowledge_synchronized,
  output logic                         busy_synchronized,
  output logic                         core_reset_synchronized,
  output logic [CONFIG_DATA_WIDTH-1:0] response_data,
  output logic                         access_valid,
  output logic                         access_write,
  output logic [8:0]                   access_word,
  output logic [CONFIG_DATA_WIDTH-1:0] access_wdata,
  input  logic                         access_done,
  input  logic [CONFIG_DATA_WIDTH-1:0] access_rdata
);

  // request into core_clk
  logic request_synchronized;

  synchronizer #(.WIDTH(1)) request_synchronizer (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // take and acknowledge
  logic request_previous;
  logic rising;
  logic take_pending;
  logic take;
  logic active;
  logic abandoned;
  logic acknowledge;
  logic busy;
  logic take_pending_next;
  logic active_next;

  assign rising = request_synchronized & !request_previous;
  assign take = take_pending & request_synchronized & !active;
  assign take_pending_next = (take_pending | rising) & request_synchronized & !take;
  assign active_next = take | (active & !access_done);

  // the previous level resets high, so a request already up during reset is never taken
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_previous <= 1'b1;
      take_pending <= 1'b0;
      active <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_previous <= request_synchronized;
      take_pending <= take_pending_next;
      active <= active_next;
      abandoned <= active_next & !take & (abandoned | !request_synchronized);
      acknowledge <= request_synchronized & (acknowledge | (access_done & active & !abandoned));
      busy <= request_synchronized | take_pending_next | active_next;
      access_valid <= take;
    end
  end

  // access copy
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= request_write;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_done) begin
      response_data <= access_rdata;
    end
  end

  // copy of the internal core reset for hclk
  logic core_reset_copy;

  always_ff @(posedge core_clk) begin
    core_reset_copy <= core_reset;
  end

  // status into hclk
  logic core_reset_status;

  synchronizer #(.WIDTH(3)) status_synchronizer (
    .clock    (hclk),
    .data_in  ({acknowledge, busy, core_reset_copy}),
    .data_out ({acknowledge_synchronized, busy_synchronized, core_reset_status})
  );

  // reset pin into hclk
  // the copy above is never clocked while core_clk is stopped, so the pin itself also reports
  // the reset, and an access made before core_clk has run ends with ERROR instead of waiting
  logic core_pin_synchronized_n;

  synchronizer #(.WIDTH(1)) core_pin_synchronizer (
    .clock    (hclk),
    .data_in  (core_rst_n),
    .data_out (core_pin_synchronized_n)
  );

  assign core_reset_synchronized = core_reset_status | !core_pin_synchronized_n;

  // checks start after eight cycles of reset, because registers power up at random
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  done_only_when_active : assert property (@(posedge core_clk) disable iff (core_reset || !checks_armed) !access_done || active);
  take_only_when_idle : assert property (@(posedge core_clk) disable iff (core_reset || !checks_armed) !take || !acknowledge);

endmodule
