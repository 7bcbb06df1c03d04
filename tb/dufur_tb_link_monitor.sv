// ============================================================================
// dufur_tb_link_monitor.sv
// Output link monitor framing words by out_valid
// ============================================================================

`timescale 1ns/1ps

module dufur_tb_link_monitor (
  input  logic        host_clk,
  input  logic        loaded,
  input  logic        rst_n,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  localparam int MAX_WORDS = 256;

  logic [15:0] words [0:MAX_WORDS-1];
  int          length;
  int          edges;

  initial begin
    length = 0;
    edges = 0;
  end

  // out_data and out_valid change after the rising edge, so they are taken at
  // the falling edge.
  always @(negedge host_clk) begin
    edges <= edges + 1;
    if (loaded && edges > 2) begin
      if ($isunknown(out_valid)) begin
        dufur_tb.scoreboard.fail("out_valid is unknown");
      end
      else if (!rst_n && out_valid) begin
        dufur_tb.scoreboard.fail("out_valid is 1 while rst_n is asserted");
      end
      else if (out_valid) begin
        if ($isunknown(out_data)) begin
          dufur_tb.scoreboard.fail($sformatf("word %0d of a frame is unknown (%h)", length, out_data));
        end
        if (length == MAX_WORDS) begin
          dufur_tb.scoreboard.fail($sformatf("a frame runs past %0d words", MAX_WORDS));
        end
        else begin
          words[length] = out_data;
          length = length + 1;
        end
      end
      else if (length > 0) begin
        dufur_tb.scoreboard.take_frame(words, length);
        length = 0;
      end
    end
  end

endmodule
