`timescale 1ns/1ps

// activity of the chip between +power_from_ns and +power_to_ns, and the run goes on to the bench's verdict
module power_window;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_saif=%s", file) || to_ns <= from_ns)
      $fatal(1, "POWER WINDOW needs +power_from_ns, +power_to_ns and +power_saif");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, cirt_tb.dut);
    #(to_ns - from_ns);
    $display("POWER WINDOW %0.3f %0.3f", from_ns, $realtime);

    // $dumpoff has no effect in Verilator, so the trace is closed instead, one step after the window's end
    // so that the trace has taken that last time step.
    #0.001;
    $c("vlSymsp->_traceDumpClose();");
  end
endmodule

bind cirt_tb power_window power_window();
