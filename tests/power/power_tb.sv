`timescale 1ns/1ps

// Top-level testbench with an activity dump over one window of its run.
module power_tb;

  emei_rpt_tb bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  // The dump runs from from_ns until to_ns, or until the bench finishes when to_ns is 0.
  // SAIF toggles are counted from $dumpvars, and $dumpoff has no effect in this simulator,
  // so the window is closed by ending the run.
  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_file=%s", activity_file)) begin
      $display("POWER FAIL: +power_from_ns and +power_file are required");
      $finish;
    end
    if (!$value$plusargs("power_to_ns=%f", to_ns))
      to_ns = 0.0;
    #(from_ns);
    $dumpfile(activity_file);
    $dumpvars(0, power_tb.bench.dut);
    $display("POWER window opens at %0.3f ns", $realtime);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("POWER window closes at %0.3f ns", $realtime);
      $finish;
    end
  end

  final
    $display("POWER run ends at %0.3f ns", $realtime);

endmodule
