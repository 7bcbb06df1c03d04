// ============================================================================
// dufur_fft_multiplier.sv
// Two 23 x 18 multipliers with operand and product registers
// ============================================================================

module dufur_fft_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_operands,
  input  logic signed [22:0] first_in,
  input  logic signed [22:0] second_in,
  input  logic               swap_operands,
  input  logic               load_twiddle,
  input  logic [4:0]         angle,
  input  logic               multiply,
  output logic signed [40:0] first_product,
  output logic signed [40:0] second_product
);

  logic signed [22:0] first;
  logic signed [22:0] second;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic signed [17:0] cosine_next;
  logic signed [17:0] sine_next;

  // Data operands, swapped for the imaginary part of a rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
    end else if (load_operands) begin
      first <= first_in;
      second <= second_in;
    end else if (swap_operands) begin
      first <= second;
      second <= first;
    end
  end

  // Twiddle operands
  dufur_fft_twiddle u_twiddle (
    .angle  (angle),
    .cosine (cosine_next),
    .sine   (sine_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (load_twiddle) begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

  // One stage from the operand registers to the product registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= '0;
      second_product <= '0;
    end else if (multiply) begin
      first_product <= first * cosine;
      second_product <= second * sine;
    end
  end

endmodule
