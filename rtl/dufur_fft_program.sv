// ============================================================================
// dufur_fft_program.sv
// Butterfly and split program after the last branch
// ============================================================================

module dufur_fft_program (
  input  logic [5:0] step,
  output logic       valid,
  output logic [1:0] kind,
  output logic [3:0] address_a,
  output logic [3:0] address_b,
  output logic [1:0] twiddle,
  output logic [4:0] angle,
  output logic [3:0] pair
);

  localparam logic [1:0] BUTTERFLY = 2'd0;
  localparam logic [1:0] SPLIT = 2'd1;
  localparam logic [1:0] PRELOAD = 2'd2;

  localparam logic [1:0] ONE = 2'd0;
  localparam logic [1:0] MINUS_J = 2'd1;
  localparam logic [1:0] ROTATE = 2'd2;

  logic [21:0] word;

  // Stages 2 to 4, the odd-bin half first since pair 1 needs bins 1 and 15.
  // Each bank takes one read and one write per cycle, and a rotation writes
  // its lower word three cycles after the other writes of its butterfly.
  //
  //                   valid kind       a      b      twiddle  angle  pair
  always_comb begin
    case (step)
      6'd1:    word = {1'b1, BUTTERFLY, 4'd8,  4'd12, ONE,     5'd0,  4'd0};
      6'd2:    word = {1'b1, BUTTERFLY, 4'd9,  4'd13, ROTATE,  5'd4,  4'd0};
      6'd4:    word = {1'b1, BUTTERFLY, 4'd10, 4'd14, MINUS_J, 5'd0,  4'd0};
      6'd5:    word = {1'b1, BUTTERFLY, 4'd3,  4'd7,  ROTATE,  5'd12, 4'd0};
      6'd6:    word = {1'b1, BUTTERFLY, 4'd8,  4'd10, ONE,     5'd0,  4'd0};
      6'd7:    word = {1'b1, BUTTERFLY, 4'd11, 4'd15, ROTATE,  5'd12, 4'd0};
      6'd9:    word = {1'b1, BUTTERFLY, 4'd9,  4'd11, MINUS_J, 5'd0,  4'd0};
      6'd10:   word = {1'b1, BUTTERFLY, 4'd1,  4'd5,  ROTATE,  5'd4,  4'd0};
      6'd11:   word = {1'b1, BUTTERFLY, 4'd12, 4'd14, ONE,     5'd0,  4'd0};
      6'd12:   word = {1'b1, BUTTERFLY, 4'd13, 4'd15, MINUS_J, 5'd0,  4'd0};
      6'd14:   word = {1'b1, BUTTERFLY, 4'd8,  4'd9,  ONE,     5'd0,  4'd0};
      6'd15:   word = {1'b1, BUTTERFLY, 4'd10, 4'd11, ONE,     5'd0,  4'd0};
      6'd16:   word = {1'b1, BUTTERFLY, 4'd12, 4'd13, ONE,     5'd0,  4'd0};
      6'd17:   word = {1'b1, BUTTERFLY, 4'd14, 4'd15, ONE,     5'd0,  4'd0};
      6'd18:   word = {1'b1, BUTTERFLY, 4'd0,  4'd4,  ONE,     5'd0,  4'd0};
      6'd19:   word = {1'b1, BUTTERFLY, 4'd2,  4'd6,  MINUS_J, 5'd0,  4'd0};
      6'd20:   word = {1'b1, BUTTERFLY, 4'd1,  4'd3,  MINUS_J, 5'd0,  4'd0};
      6'd21:   word = {1'b1, BUTTERFLY, 4'd0,  4'd2,  ONE,     5'd0,  4'd0};
      6'd22:   word = {1'b1, BUTTERFLY, 4'd4,  4'd6,  ONE,     5'd0,  4'd0};
      6'd23:   word = {1'b1, BUTTERFLY, 4'd5,  4'd7,  MINUS_J, 5'd0,  4'd0};
      6'd24:   word = {1'b1, BUTTERFLY, 4'd0,  4'd1,  ONE,     5'd0,  4'd0};
      6'd25:   word = {1'b1, BUTTERFLY, 4'd2,  4'd3,  ONE,     5'd0,  4'd0};
      6'd26:   word = {1'b1, BUTTERFLY, 4'd4,  4'd5,  ONE,     5'd0,  4'd0};
      6'd27:   word = {1'b1, BUTTERFLY, 4'd6,  4'd7,  ONE,     5'd0,  4'd0};

      // Pair k: Z[16-k] is read one cycle ahead, since it can share a bank
      // with Z[k], then Z[k], rotated by W32^(k+8). Pair 8 takes no rotation.
      6'd28:   word = {1'b1, PRELOAD,   4'd15, 4'd15, ONE,     5'd0,  4'd1};
      6'd29:   word = {1'b1, SPLIT,     4'd8,  4'd15, ROTATE,  5'd9,  4'd1};
      6'd30:   word = {1'b1, PRELOAD,   4'd7,  4'd7,  ONE,     5'd0,  4'd2};
      6'd31:   word = {1'b1, SPLIT,     4'd4,  4'd7,  ROTATE,  5'd10, 4'd2};
      6'd32:   word = {1'b1, PRELOAD,   4'd11, 4'd11, ONE,     5'd0,  4'd3};
      6'd33:   word = {1'b1, SPLIT,     4'd12, 4'd11, ROTATE,  5'd11, 4'd3};
      6'd34:   word = {1'b1, PRELOAD,   4'd3,  4'd3,  ONE,     5'd0,  4'd4};
      6'd35:   word = {1'b1, SPLIT,     4'd2,  4'd3,  ROTATE,  5'd12, 4'd4};
      6'd36:   word = {1'b1, PRELOAD,   4'd13, 4'd13, ONE,     5'd0,  4'd5};
      6'd37:   word = {1'b1, SPLIT,     4'd10, 4'd13, ROTATE,  5'd13, 4'd5};
      6'd38:   word = {1'b1, PRELOAD,   4'd5,  4'd5,  ONE,     5'd0,  4'd6};
      6'd39:   word = {1'b1, SPLIT,     4'd6,  4'd5,  ROTATE,  5'd14, 4'd6};
      6'd40:   word = {1'b1, PRELOAD,   4'd9,  4'd9,  ONE,     5'd0,  4'd7};
      6'd41:   word = {1'b1, SPLIT,     4'd14, 4'd9,  ROTATE,  5'd15, 4'd7};
      6'd42:   word = {1'b1, PRELOAD,   4'd1,  4'd1,  ONE,     5'd0,  4'd8};
      6'd43:   word = {1'b1, SPLIT,     4'd1,  4'd1,  ONE,     5'd0,  4'd8};
      default: word = '0;
    endcase
  end

  assign valid = word[21];
  assign kind = word[20:19];
  assign address_a = word[18:15];
  assign address_b = word[14:11];
  assign twiddle = word[10:9];
  assign angle = word[8:4];
  assign pair = word[3:0];

endmodule
