// ============================================================================
// dufur_fft_combine.sv
// Product sums, rotations and split outputs
// ============================================================================

module dufur_fft_combine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [40:0] first_product,
  input  logic signed [40:0] second_product,
  input  logic signed [22:0] sum_re,
  input  logic signed [22:0] sum_im,
  input  logic               split_load,
  input  logic               split_advance,
  input  logic               rotate_first,
  input  logic               rotate_second,
  input  logic               split_first,
  input  logic               split_second,
  input  logic               pair_eight,
  output logic [43:0]        rotate_word,
  output logic [39:0]        pair_low,
  output logic [39:0]        pair_eight_word,
  output logic [39:0]        pair_high
);

  // Rounding constants: a rotation keeps bits 38:17, a bin bits 38:19
  localparam logic signed [41:0] ROTATE_HALF = 42'sd65536;
  localparam logic signed [41:0] BIN_HALF = 42'sd262144;

  logic               product_used;
  logic               second_phase;
  logic signed [22:0] held_sum_re;
  logic signed [22:0] held_sum_im;
  logic signed [22:0] late_sum_re;
  logic signed [22:0] late_sum_im;
  logic signed [41:0] sum_term;
  logic signed [41:0] product_sum;
  logic signed [41:0] rotate_total;
  logic signed [41:0] low_total;
  logic signed [41:0] high_total;
  logic [21:0]        rotate_re;
  logic [19:0]        low_re;
  logic [19:0]        high_re;

  // Real part: x1 C + x2 S. Imaginary part, with the operands swapped:
  // x1 C - x2 S. Bin 8 of the split takes no product. The sum is held at
  // zero outside rotations and splits, so that direct steps in the shared
  // multipliers leave the rotation and split adders still.
  assign product_used = rotate_first | rotate_second | split_first | split_second;
  assign second_phase = rotate_second | split_second;
  always_comb begin
    if (pair_eight || !product_used) begin
      product_sum = '0;
    end else if (second_phase) begin
      product_sum = 42'(first_product) - 42'(second_product);
    end else begin
      product_sum = 42'(first_product) + 42'(second_product);
    end
  end

  // Split sum, held until its product arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sum_re <= '0;
      held_sum_im <= '0;
    end else if (split_load) begin
      held_sum_re <= sum_re;
      held_sum_im <= sum_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum_re <= '0;
      late_sum_im <= '0;
    end else if (split_advance) begin
      late_sum_re <= held_sum_re;
      late_sum_im <= held_sum_im;
    end
  end

  assign sum_term = second_phase ? (42'(late_sum_im) <<< 16) : (42'(late_sum_re) <<< 16);

  // Rotation (product + 2^16) >> 17, split (s 2^16 +- product + 2^18) >> 19,
  // the upper bin conjugated
  assign rotate_total = product_sum + ROTATE_HALF;
  assign low_total = sum_term + product_sum + BIN_HALF;
  assign high_total = second_phase ? (product_sum - sum_term + BIN_HALF)
                                   : (sum_term - product_sum + BIN_HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_re <= '0;
    end else if (rotate_first) begin
      rotate_re <= rotate_total[38:17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_re <= '0;
      high_re <= '0;
    end else if (split_first) begin
      low_re <= low_total[38:19];
      high_re <= high_total[38:19];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_high <= '0;
    end else if (split_second) begin
      pair_high <= {high_re, high_total[38:19]};
    end
  end

  assign rotate_word = {rotate_re, rotate_total[38:17]};
  assign pair_low = {low_re, low_total[38:19]};
  assign pair_eight_word = {high_re, high_total[38:19]};

  // Results stay inside their formats
  always_ff @(posedge clk) begin
    if (rst_n && rotate_first) begin
      assert (rotate_total[41:38] == '0 || rotate_total[41:38] == '1)
        else $error("FFT rotation out of range");
    end
    if (rst_n && (split_first || split_second)) begin
      assert ((low_total[41:38] == '0 || low_total[41:38] == '1)
              && (high_total[41:38] == '0 || high_total[41:38] == '1))
        else $error("FFT split output out of range");
    end
  end

endmodule
