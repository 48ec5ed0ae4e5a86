// Activity window of a bench run, bound into the testbench top
`timescale 1ns/1ps

module power_ratio_window;

  real from_ns;
  real to_ns;

  // The run ends with the window because a SAIF from Verilator counts
  // toggles up to $finish and ignores $dumpoff.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile("activity.saif");
      $dumpvars(0, istres_utr_tb.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end

endmodule

bind istres_utr_tb power_ratio_window u_power_ratio_window ();
