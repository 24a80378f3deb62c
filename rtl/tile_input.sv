module tile_input
  import gudja_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         record_valid,
  input  record_t                      record_data,
  input  logic                         config_valid,
  input  logic                         config_write,
  input  logic [CONFIG_ADDR_WIDTH-1:0] config_addr,
  input  logic [CONFIG_DATA_WIDTH-1:0] config_wdata,
  input  logic                         config_override,
  output logic                         reset_registered,
  output logic                         record_valid_registered,
  output record_t                      record_data_registered,
  output logic                         config_valid_registered,
  output logic                         config_write_registered,
  output logic [CONFIG_ADDR_WIDTH-1:0] config_addr_registered,
  output logic [CONFIG_DATA_WIDTH-1:0] config_wdata_registered,
  output logic                         config_override_registered
);

  // spine reset
  always_ff @(posedge clock) begin
    reset_registered <= reset;
  end

  // handshake and control
  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid_registered <= 1'b0;
      config_valid_registered <= 1'b0;
      config_override_registered <= 1'b0;
    end else begin
      record_valid_registered <= record_valid;
      config_valid_registered <= config_valid;
      config_override_registered <= config_override;
    end
  end

  // record and access fields
  always_ff @(posedge clock) begin
    record_data_registered <= record_data;
    config_write_registered <= config_write;
    config_addr_registered <= config_addr;
    config_wdata_registered <= config_wdata;
  end

endmodule
