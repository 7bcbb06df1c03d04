// ============================================================================
// power_cells.v
// Clock gate and bond pad models for netlist simulation
// ============================================================================

// Clock gate, transparent while the clock is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// Bond pad, a metal opening with no function. Its pin is an input here,
// since supply pads tie it to a constant.
module bondpad_70x70 (pad);
  input pad;
endmodule
