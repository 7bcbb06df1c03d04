// ============================================================================
// dufur_fft_butterfly.sv
// Operand registers, complex add and subtract, halving
// ============================================================================

module dufur_fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_a,
  input  logic               load_b,
  input  logic               load_imaginary,
  input  logic               stage_one,
  input  logic               bank_a,
  input  logic               bank_b,
  input  logic [43:0]        bank_data_0,
  input  logic [43:0]        bank_data_1,
  input  logic signed [17:0] buffer_even,
  input  logic signed [17:0] buffer_odd,
  input  logic               even_write,
  input  logic signed [17:0] branch_data,
  input  logic               conjugate,
  input  logic               minus_j,
  input  logic               halves_used,
  output logic signed [22:0] sum_re,
  output logic signed [22:0] sum_im,
  output logic signed [22:0] difference_re,
  output logic signed [22:0] difference_im,
  output logic [43:0]        upper,
  output logic [43:0]        lower
);

  logic signed [21:0] next_a_re;
  logic signed [21:0] next_a_im;
  logic signed [21:0] next_b_re;
  logic signed [21:0] next_b_im;
  logic signed [21:0] a_re;
  logic signed [21:0] a_im;
  logic signed [21:0] b_re;
  logic signed [21:0] b_im;
  logic [43:0]        register_a;
  logic [43:0]        register_b;
  logic signed [17:0] even_data;

  // Even branch from 16, held for the odd branch of its butterfly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_data <= '0;
    end else if (even_write) begin
      even_data <= branch_data;
    end
  end

  // Operand sources: working words from either bank, or z[n] and z[n+8]
  // with three fraction bits
  assign register_a = bank_a ? bank_data_1 : bank_data_0;
  assign register_b = bank_b ? bank_data_1 : bank_data_0;

  always_comb begin
    if (stage_one) begin
      next_a_re = {buffer_even[17], buffer_even, 3'b000};
      next_a_im = {buffer_odd[17], buffer_odd, 3'b000};
      next_b_re = {even_data[17], even_data, 3'b000};
      next_b_im = {branch_data[17], branch_data, 3'b000};
    end else begin
      next_a_re = register_a[43:22];
      next_a_im = register_a[21:0];
      next_b_re = register_b[43:22];
      next_b_im = conjugate ? -register_b[21:0] : register_b[21:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
    end else if (load_a) begin
      a_re <= next_a_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_im <= '0;
    end else if (load_a && load_imaginary) begin
      a_im <= next_a_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_re <= '0;
    end else if (load_b) begin
      b_re <= next_b_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_im <= '0;
    end else if (load_b && load_imaginary) begin
      b_im <= next_b_im;
    end
  end

  // Sum and difference
  assign sum_re = 23'(a_re) + 23'(b_re);
  assign sum_im = 23'(a_im) + 23'(b_im);
  assign difference_re = 23'(a_re) - 23'(b_re);
  assign difference_im = 23'(a_im) - 23'(b_im);

  // Halves rounded to nearest, ties up, each in one adder
  function automatic logic [21:0] half(input logic signed [21:0] first, input logic signed [21:0] second,
                                       input logic subtract);
    logic signed [23:0] total;
    if (subtract) begin
      total = 24'(first) - 24'(second) + 24'sd1;
    end else begin
      total = 24'(first) + 24'(second) + 24'sd1;
    end
    half = total[22:1];
  endfunction

  // The halves feed only the bank writes of a butterfly, so their inputs
  // are held at zero otherwise and split pairs leave them and the bank
  // data pins still
  logic signed [21:0] held_a_re;
  logic signed [21:0] held_a_im;
  logic signed [21:0] held_b_re;
  logic signed [21:0] held_b_im;

  assign held_a_re = halves_used ? a_re : '0;
  assign held_a_im = halves_used ? a_im : '0;
  assign held_b_re = halves_used ? b_re : '0;
  assign held_b_im = halves_used ? b_im : '0;

  assign upper = {half(held_a_re, held_b_re, 1'b0), half(held_a_im, held_b_im, 1'b0)};
  assign lower = minus_j ? {half(held_a_im, held_b_im, 1'b1), half(held_b_re, held_a_re, 1'b1)}
                         : {half(held_a_re, held_b_re, 1'b1), half(held_a_im, held_b_im, 1'b1)};

endmodule
