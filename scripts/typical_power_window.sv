// one test of the testbench, with the activity of its whole run after power-up
module typical_power_window;
  timeunit 1ps;
  timeprecision 1ps;

  gudja_pd_tb bench ();

  initial begin
    string saif;
    if (!$value$plusargs("saif=%s", saif)) saif = "workload.saif";

    wait (bench.outputs_defined);
    @(posedge bench.core_clk);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("WINDOW start_ps %0d cycle %0d", $time, bench.cycle);
  end

  // The bench ends the run with its own $finish, at the end of the test or at its watchdog,
  // so the end of the window is taken here.
  final begin
    $display("WINDOW end_ps %0d cycle %0d finished %0d errors %0d", $time, bench.cycle, bench.test_finished,
             bench.errors);
  end
endmodule
