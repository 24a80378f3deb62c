module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [2:0]  ahb_burst,
  output logic [3:0]  ahb_prot,
  output logic [31:0] ahb_wdata,
  input  logic        ahb_readyout,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_resp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // inputs change this long after the hclk edge, never at it
  localparam realtime DRIVE_DELAY = 0.05;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  int errors = 0;
  int transfers = 0;
  int longest_wait = 0;

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = IDLE;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
  end

  function void protocol_error(input string message);
    $display("BENCH FAIL %m: %s", message);
    errors++;
  endfunction

  // one single transfer, started just after a rising edge of hclk when the
  // caller stands there (at_edge), else at the next one
  task automatic transfer(
    input  logic        is_write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [2:0]  size,
    input  bit          at_edge,
    output logic [31:0] read_data,
    output int          response,
    output int          waits
  );
    bit error_first;

    read_data = '0;
    response = ABORTED;
    waits = 0;
    if (!at_edge) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end

    // address phase
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = NONSEQ;
    ahb_write = is_write;
    ahb_size = size;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        #(DRIVE_DELAY);
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
        return;
      end
      if (ahb_readyout === 1'b1) break;
    end

    // data phase
    #(DRIVE_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_addr = ~address;
    ahb_write = ~is_write;
    ahb_wdata = is_write ? data : ~data;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) return;
      if (ahb_readyout === 1'b1) begin
        if (ahb_resp === 1'b1 && !error_first) begin
          protocol_error($sformatf("ERROR at 0x%03h without its first cycle", address));
        end
        if (ahb_resp !== 1'b1 && error_first) begin
          protocol_error($sformatf("ERROR at 0x%03h not held into its second cycle", address));
        end
        read_data = ahb_rdata;
        response = (ahb_resp === 1'b1) ? ERROR : OKAY;
        break;
      end
      if (error_first) begin
        protocol_error($sformatf("ERROR at 0x%03h longer than two cycles", address));
      end
      error_first = (ahb_resp === 1'b1);
      waits++;
      if (waits > 400) begin
        protocol_error($sformatf("transfer at 0x%03h never ends", address));
        break;
      end
    end
    #(DRIVE_DELAY);
    transfers++;
    if (waits > longest_wait) longest_wait = waits;
  endtask

  // IDLE or BUSY with the slave selected, answered OKAY without waits
  task automatic idle_selected(input logic [11:0] address, input logic [1:0] kind);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = kind;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    @(posedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      protocol_error($sformatf("IDLE or BUSY at 0x%03h not answered OKAY at once", address));
    end
  endtask

endmodule
