// power-virus workload of the testbench, with the activity of part of its measurement window
module ir_virus_window;
  timeunit 1ps;
  timeprecision 1ps;

  gudja_pd_tb bench ();

  initial begin
    string saif;
    int    skip_cycles;
    int    window_cycles;
    if (!$value$plusargs("saif=%s", saif)) saif = "virus.saif";
    if (!$value$plusargs("skip_cycles=%d", skip_cycles)) skip_cycles = 500;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4000;

    wait (bench.window_open);
    repeat (skip_cycles) @(posedge bench.core_clk);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("WINDOW start_ps %0d cycle %0d measured %0d", $time, bench.cycle, bench.window_cycles);

    repeat (window_cycles) @(posedge bench.core_clk);
    $display("WINDOW end_ps %0d cycles %0d open %0d errors %0d cycle %0d", $time, window_cycles, bench.window_open,
             bench.errors, bench.cycle);
    $finish;
  end
endmodule
