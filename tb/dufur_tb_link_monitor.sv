// ============================================================================
// dufur_tb_link_monitor.sv
// Output link monitor framing words by out_valid
// ============================================================================

`timescale 1ns/1ps

module dufur_tb_link_monitor (
  input  logic        link_clk,
  input  logic        loaded,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  localparam int MAX_WORDS = 256;

  logic [15:0] words [0:MAX_WORDS-1];
  logic [15:0] known;
  int          length;
  int          edges;
  realtime     start_ns;

  initial begin
    length = 0;
    edges = 0;
    start_ns = 0;
  end

  // In test mode out_data[13:0] carries the scan outputs, so only bits 15:14
  // belong to the frame.
  assign known = test_mode ? 16'hC000 : 16'hFFFF;

  // out_data and out_valid change after the rising edge of the link clock
  // (host_clk, or core_clk in test mode), so they are taken at its falling edge.
  // Nothing is judged during a power-up, before rst_n first falls
  always @(negedge link_clk) begin
    edges <= edges + 1;
    if (loaded && edges > 2 && $realtime > dufur_tb.power_up_ns) begin
      if ($isunknown(out_valid)) begin
        dufur_tb.scoreboard.fail("out_valid is unknown");
      end
      else if (!rst_n && out_valid) begin
        dufur_tb.scoreboard.fail("out_valid is 1 while rst_n is asserted");
      end
      else if (out_valid) begin
        if ($isunknown(out_data & known)) begin
          dufur_tb.scoreboard.fail($sformatf("word %0d of a frame is unknown (%h)", length, out_data));
        end
        if (length == MAX_WORDS) begin
          dufur_tb.scoreboard.fail($sformatf("a frame runs past %0d words", MAX_WORDS));
        end
        else begin
          if (length == 0) begin
            start_ns = $realtime;
          end
          words[length] = out_data & known;
          length = length + 1;
        end
      end
      else if (length > 0) begin
        dufur_tb.scoreboard.take_frame(words, length, start_ns);
        length = 0;
      end
    end
  end

endmodule
