module hekat_sfe_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  hekat_sfe_tb bench ();

  // With +activity=FILE the design's activity is dumped over the workload's window, and the
  // run stops where the window closes: the simulator's SAIF writer ignores $dumpoff, so the
  // end of the run is the end of the window. Without it the bench runs to its own end.
  string activity_file;
  realtime window_start;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      wait (bench.peak_open);
      window_start = $realtime;
      $dumpvars(0, bench.dut);
      wait (!bench.peak_open);
      $display("ACTIVITY window from %0d ns to %0d ns", longint'(window_start), longint'($realtime));
      $finish;
    end
  end

endmodule
