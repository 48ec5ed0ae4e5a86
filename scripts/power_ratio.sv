// Activity window of a bench run, bound into the testbench top
`timescale 1ns/1ps

module power_ratio_window;

  string window;
  real   start_ns;

  // The run ends with the window because a SAIF from Verilator counts
  // toggles up to $finish and ignores $dumpoff.
  initial begin
    if (!$value$plusargs("power_window=%s", window))
      $fatal(1, "power_ratio: no +power_window");

    case (window)
      "idle":     wait (istres_utr_tb.far_side.idle_check == 1'b1);
      "workload": wait (istres_utr_tb.measure_busy == 1'b1);
      default:    $fatal(1, "power_ratio: unknown window %s", window);
    endcase
    start_ns = $realtime;
    $dumpfile("activity.saif");
    $dumpvars(0, istres_utr_tb.dut);

    case (window)
      "idle":     wait (istres_utr_tb.far_side.idle_check == 1'b0);
      "workload": wait (istres_utr_tb.measure_busy == 1'b0);
      default:    ;
    endcase
    $display("POWER WINDOW %s %0.3f %0.3f", window, start_ns, $realtime);
    $finish;
  end

endmodule

bind istres_utr_tb power_ratio_window u_power_ratio_window ();
