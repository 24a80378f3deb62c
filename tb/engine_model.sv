module engine_model (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         eng_valid,
  input  logic [127:0] eng_data,
  input  logic         eng_ready,
  output logic         eng_credit,
  input  int           depth,
  input  int           drain_percent,
  input  logic         stray_credits,
  input  logic [31:0]  seed
);
  timeunit 1ns;
  timeprecision 1ps;

  int          occupancy = 0;
  int          granted = 0;
  int          received = 0;
  int          errors = 0;
  int          release_count = 0;
  logic [31:0] random_state = 32'h1;
  logic        seeded = 1'b0;

  initial eng_credit = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // drains exactly one entry while the drain rate is zero
  function void release_one();
    release_count++;
  endfunction

  always @(posedge core_clk) begin
    if (!seeded) begin
      random_state = (seed == 0) ? 32'h2545f491 : seed;
      seeded = 1'b1;
    end

    // an engine in reset takes nothing and grants nothing
    if (reset) begin
      occupancy = 0;
      granted = 0;
      eng_credit <= 1'b0;
    end else begin
      if ($isunknown({eng_valid, eng_ready})) begin
        $display("BENCH FAIL %m: eng_valid %b eng_ready %b unknown with the engine out of reset", eng_valid, eng_ready);
        errors++;
      end
      take_and_grant();
    end
  end

  task automatic take_and_grant();
    int free_entries;
    logic drain;

    // arrival
    if (eng_valid === 1'b1) begin
      if (eng_ready !== 1'b1) begin
        $display("BENCH FAIL %m: eng_valid while eng_ready is low");
        errors++;
      end
      if (granted == 0) begin
        $display("BENCH FAIL %m: record without an engine credit");
        errors++;
      end else begin
        granted--;
      end
      received++;
    end

    // drain
    drain = 1'b0;
    if (occupancy > 0) begin
      if (drain_percent >= 100) begin
        drain = 1'b1;
      end else if (drain_percent > 0) begin
        drain = (next_random() % 100) < drain_percent;
      end else if (release_count > 0) begin
        drain = 1'b1;
        release_count--;
      end
    end
    if (drain) begin
      occupancy--;
    end
    if (eng_valid === 1'b1) begin
      occupancy++;
      if (occupancy > depth) begin
        $display("BENCH FAIL %m: engine buffer overflow (%0d of %0d)", occupancy, depth);
        errors++;
      end
    end

    // grants, one per cycle while ready is seen high
    // stray credits while ready is low must be ignored by the tile
    if (eng_ready !== 1'b1) begin
      granted = 0;
      eng_credit <= stray_credits && !eng_credit;
    end else begin
      free_entries = depth - occupancy - granted;
      if (free_entries > 0) begin
        granted++;
        eng_credit <= 1'b1;
      end else begin
        eng_credit <= 1'b0;
      end
    end
  endtask

endmodule
