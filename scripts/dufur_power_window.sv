// ============================================================================
// dufur_power_window.sv
// Activity dump of the chip over a chosen window
// ============================================================================

`timescale 1ns/1ps

module dufur_power_window;

  real   from_ns;
  real   to_ns;
  string file;

  // The run ends with the window, so that the activity file holds nothing
  // past it. Frames are checked as they arrive, so a mismatch before the end
  // is still reported.
  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "+power_saif needs +power_from_ns and +power_to_ns");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, dufur_tb.dut);
      $display("POWER WINDOW open at %0.0f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW closed at %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule
