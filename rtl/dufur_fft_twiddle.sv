// ============================================================================
// dufur_fft_twiddle.sv
// Cosine and sine of the 32 twiddle angles
// ============================================================================

module dufur_fft_twiddle (
  input  logic [4:0]         angle,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  // Rounded 2^16 cos(2 pi m / 32) for m = 0 to 8
  function automatic logic signed [17:0] magnitude(input logic [3:0] step);
    case (step)
      4'd0:    magnitude = 18'sd65536;
      4'd1:    magnitude = 18'sd64277;
      4'd2:    magnitude = 18'sd60547;
      4'd3:    magnitude = 18'sd54491;
      4'd4:    magnitude = 18'sd46341;
      4'd5:    magnitude = 18'sd36410;
      4'd6:    magnitude = 18'sd25080;
      4'd7:    magnitude = 18'sd12785;
      default: magnitude = 18'sd0;
    endcase
  endfunction

  // Quadrant folding
  function automatic logic signed [17:0] cosine_of(input logic [4:0] m);
    logic [3:0] step;
    logic [3:0] mirror;
    step = {1'b0, m[2:0]};
    mirror = 4'd8 - step;
    case (m[4:3])
      2'd0:    cosine_of = magnitude(step);
      2'd1:    cosine_of = -magnitude(mirror);
      2'd2:    cosine_of = -magnitude(step);
      default: cosine_of = magnitude(mirror);
    endcase
  endfunction

  assign cosine = cosine_of(angle);
  assign sine = cosine_of(angle - 5'd8);

endmodule
