module frontend_input
  import gudja_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       fe_valid,
  input  record_t    fe_data,
  output logic       fe_ready,
  input  logic       queue_room,
  input  logic       credit_room,
  output logic [1:0] reserved,
  output logic       record_valid,
  output record_t    record_data
);

  // input register
  // the transfer is decided from the sampled valid and the ready that was shown with it
  logic valid_sampled;
  logic ready_sampled;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_sampled <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      valid_sampled <= fe_valid;
      ready_sampled <= fe_ready;
    end
  end

  always_ff @(posedge clock) begin
    record_data <= fe_data;
  end

  assign record_valid = valid_sampled & ready_sampled;

  // reserved records
  // the record in the input register and the one that the current ready may bring are not yet counted downstream
  assign reserved = {record_valid & fe_ready, record_valid ^ fe_ready};

  // ready register
  always_ff @(posedge clock) begin
    if (reset) begin
      fe_ready <= 1'b0;
    end else begin
      fe_ready <= queue_room & credit_room;
    end
  end

endmodule
