module peer_die #(
  parameter int LINK_CYCLES = 4,
  parameter int BUFFER_DEPTH = 20
) (
  input  logic         core_clk,
  input  logic         reset,

  input  logic         d2d_tx_valid,
  input  logic [127:0] d2d_tx_data,
  input  logic         d2d_tx_ready,
  input  logic         d2d_rx_credit,

  output logic         d2d_rx_valid,
  output logic [127:0] d2d_rx_data,
  output logic         d2d_rx_ready,
  output logic         d2d_tx_credit,

  input  int           send_percent,
  input  int           drain_percent,
  input  logic [31:0]  seed,

  output logic         received_valid,
  output logic [127:0] received_data,
  output logic         link_up
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         ready;
    logic         credit;
  } flit_t;

  flit_t outbound [LINK_CYCLES];
  flit_t inbound [LINK_CYCLES];
  flit_t own;

  logic [127:0] stream [$];
  int           buffer_count = 0;
  int           buffer_granted = 0;
  int           transmit_credits = 0;
  int           up_cycles = 0;
  int           up_credits = 0;
  int           flits_sent = 0;
  int           flits_received = 0;
  int           errors = 0;
  logic [31:0]  random_state = 32'h1;
  logic         seeded = 1'b0;

  initial begin
    own = '0;
    for (int i = 0; i < LINK_CYCLES; i++) begin
      outbound[i] = '0;
      inbound[i] = '0;
    end
    received_valid = 1'b0;
    received_data = '0;
    link_up = 1'b0;
  end

  function void push(input logic [127:0] record);
    stream.push_back(record);
  endfunction

  function void clear_stream();
    stream.delete();
  endfunction

  function int pending();
    return stream.size();
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (next_random() % 100) < percent;
  endfunction

  // flit layer, in order both ways
  assign d2d_rx_valid = outbound[LINK_CYCLES-1].valid;
  assign d2d_rx_data = outbound[LINK_CYCLES-1].data;
  assign d2d_rx_ready = outbound[LINK_CYCLES-1].ready;
  assign d2d_tx_credit = outbound[LINK_CYCLES-1].credit;

  // the flit layer is reset with the peer and samples nothing while in reset
  always @(posedge core_clk) begin
    if (reset) begin
      for (int i = 0; i < LINK_CYCLES; i++) begin
        outbound[i] <= '0;
        inbound[i] <= '0;
      end
    end else begin
      if ($isunknown({d2d_tx_valid, d2d_tx_ready, d2d_rx_credit})) begin
        $display("BENCH FAIL %m: d2d_tx_valid %b d2d_tx_ready %b d2d_rx_credit %b unknown with the flit layer out of reset",
                 d2d_tx_valid, d2d_tx_ready, d2d_rx_credit);
        errors++;
      end
      outbound[0] <= own;
      for (int i = 1; i < LINK_CYCLES; i++) begin
        outbound[i] <= outbound[i-1];
      end
      inbound[0] <= '{valid: d2d_tx_valid, data: d2d_tx_data, ready: d2d_tx_ready, credit: d2d_rx_credit};
      for (int i = 1; i < LINK_CYCLES; i++) begin
        inbound[i] <= inbound[i-1];
      end
    end
  end

  // peer die logic at its boundary registers
  always @(posedge core_clk) begin
    flit_t seen;
    flit_t next_own;
    int free_entries;

    if (!seeded) begin
      random_state = (seed == 0) ? 32'h6b43a9b5 : seed;
      seeded = 1'b1;
    end

    seen = inbound[LINK_CYCLES-1];
    next_own = '0;
    received_valid <= 1'b0;

    if (reset) begin
      buffer_count = 0;
      buffer_granted = 0;
      transmit_credits = 0;
      up_cycles = 0;
      up_credits = 0;
      link_up <= 1'b0;
    end else begin
      if (seen.credit === 1'b1 && seen.ready !== 1'b1) begin
        $display("BENCH FAIL %m: d2d_rx_credit while d2d_tx_ready is low");
        errors++;
      end
      if (seen.valid === 1'b1 && seen.ready !== 1'b1) begin
        $display("BENCH FAIL %m: d2d_tx_valid while d2d_tx_ready is low");
        errors++;
      end

      if (seen.ready !== 1'b1) begin
        buffer_count = 0;
        buffer_granted = 0;
        transmit_credits = 0;
        up_cycles = 0;
        up_credits = 0;
        link_up <= 1'b0;
      end else begin
        link_up <= 1'b1;

        // every entry of the other die's empty receive buffer is granted once
        // the link is up, one per cycle, whether or not flits use them
        up_cycles++;
        if (up_cycles == BUFFER_DEPTH + 8 && up_credits < BUFFER_DEPTH) begin
          $display("BENCH FAIL %m: %0d d2d credits in the first %0d cycles of the link, expected %0d",
                   up_credits, up_cycles, BUFFER_DEPTH);
          errors++;
        end

        // credits for the other die's receive buffer
        if (seen.credit === 1'b1) begin
          up_credits++;
          transmit_credits++;
          if (transmit_credits > BUFFER_DEPTH) begin
            $display("BENCH FAIL %m: %0d d2d credits held, more than the receive buffer", transmit_credits);
            errors++;
          end
        end

        // flits from the other die
        if (seen.valid === 1'b1) begin
          if (buffer_granted == 0) begin
            $display("BENCH FAIL %m: d2d_tx flit without a credit");
            errors++;
          end else begin
            buffer_granted--;
          end
          buffer_count++;
          flits_received++;
          received_valid <= 1'b1;
          received_data <= seen.data;
        end

        if (buffer_count > 0 && chance(drain_percent)) begin
          buffer_count--;
        end

        free_entries = BUFFER_DEPTH - buffer_count - buffer_granted;
        if (free_entries > 0) begin
          buffer_granted++;
          next_own.credit = 1'b1;
        end

        if (transmit_credits > 0 && stream.size() > 0 && chance(send_percent)) begin
          transmit_credits--;
          next_own.valid = 1'b1;
          next_own.data = stream.pop_front();
          flits_sent++;
        end
      end
      next_own.ready = 1'b1;
    end

    own <= next_own;
  end

endmodule
