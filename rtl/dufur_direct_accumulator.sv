// ============================================================================
// dufur_direct_accumulator.sv
// Direct-bin accumulators of two tones
// ============================================================================

module dufur_direct_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [18:0] folded_sum,
  input  logic signed [18:0] folded_difference,
  input  logic signed [40:0] first_product,
  input  logic signed [40:0] second_product,
  input  logic               start,
  input  logic               even_a,
  input  logic               even_b,
  input  logic               accumulate_a,
  input  logic               accumulate_b,
  input  logic               select_b,
  output logic [39:0]        direct_word
);

  localparam logic signed [39:0] BIN_HALF = 40'sd262144;

  logic signed [39:0] accumulator_a_re;
  logic signed [39:0] accumulator_a_im;
  logic signed [39:0] accumulator_b_re;
  logic signed [39:0] accumulator_b_im;
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;
  logic signed [39:0] init_a;
  logic signed [39:0] init_b;
  logic signed [39:0] direct_re;
  logic signed [39:0] direct_im;

  // The accumulators start from (v[0] +- v[16]) 2^16 and carry the rounding
  // half of bit 19, so that a bin is bits 38:19 as they stand
  assign init_a = (40'(even_a ? folded_sum : folded_difference) <<< 16) + BIN_HALF;
  assign init_b = (40'(even_b ? folded_sum : folded_difference) <<< 16) + BIN_HALF;

  // t(n) C(nk) adds to the real part, u(n) S(nk) subtracts from the imaginary
  assign accumulator_re = accumulate_b ? accumulator_b_re : accumulator_a_re;
  assign accumulator_im = accumulate_b ? accumulator_b_im : accumulator_a_im;
  assign next_re = accumulator_re + 40'(first_product);
  assign next_im = accumulator_im - 40'(second_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_a_re <= '0;
      accumulator_a_im <= '0;
    end else if (start) begin
      accumulator_a_re <= init_a;
      accumulator_a_im <= BIN_HALF;
    end else if (accumulate_a) begin
      accumulator_a_re <= next_re;
      accumulator_a_im <= next_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_b_re <= '0;
      accumulator_b_im <= '0;
    end else if (start) begin
      accumulator_b_re <= init_b;
      accumulator_b_im <= BIN_HALF;
    end else if (accumulate_b) begin
      accumulator_b_re <= next_re;
      accumulator_b_im <= next_im;
    end
  end

  assign direct_re = select_b ? accumulator_b_re : accumulator_a_re;
  assign direct_im = select_b ? accumulator_b_im : accumulator_a_im;
  assign direct_word = {direct_re[38:19], direct_im[38:19]};

endmodule
