// ============================================================================
// dufur_power_window.sv
// Activity dump of the chip over a chosen window
// ============================================================================

`timescale 1ns/1ps

module dufur_power_window;

  real   from_ns;
  real   to_ns;
  string file;
  bit    window_open;

  // The run ends with the window, so that the activity file holds nothing
  // past it. Frames are checked as they arrive, so a mismatch before the end
  // is still reported.
  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "+power_saif needs +power_from_ns and +power_to_ns");
      end
      #(from_ns);
      if (dufur_tb.test_mode !== 1'b0 || dufur_tb.scan_en !== 1'b0) begin
        $fatal(1, "power window opens with test_mode %b, scan_en %b", dufur_tb.test_mode, dufur_tb.scan_en);
      end
      $dumpfile(file);
      $dumpvars(1, dufur_tb.dut);
      window_open = 1'b1;
      $display("POWER WINDOW open at %0.0f ns, test_mode 0, scan_en 0", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW closed at %0.0f ns", $realtime);
      $finish;
    end
  end

  // The scan chains of the routed netlist stay out of the measurement
  always @(dufur_tb.test_mode or dufur_tb.scan_en) begin
    if (window_open) begin
      $fatal(1, "test_mode or scan_en changes inside the power window");
    end
  end

endmodule
