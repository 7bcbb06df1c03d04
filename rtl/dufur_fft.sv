// ============================================================================
// dufur_fft.sv
// 32-point real FFT with split stage and direct bins
// ============================================================================

module dufur_fft
  import dufur_pkg::*;
(
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        branch_valid,
  input  logic [4:0]  branch_index,
  input  logic [17:0] branch_data,
  input  frame_ctx_t  branch_ctx,
  input  logic        branch_fill,
  output logic        bin_first,
  output logic        bin_valid,
  output logic [4:0]  bin_index,
  output logic [19:0] bin_re,
  output logic [19:0] bin_im,
  output frame_ctx_t  bin_ctx,
  output logic        bin_restart,
  output logic        bin_soon,
  output logic        fft_busy,
  output logic        fft_request
);

  // Control
  logic        buffer_write;
  logic [3:0]  buffer_write_index;
  logic        even_write;
  logic [2:0]  buffer_even_index;
  logic [2:0]  buffer_odd_index;
  logic        direct_odd;
  logic        operand_load_a;
  logic        operand_load_b;
  logic        operand_load_imaginary;
  logic [1:0]  operand_source;
  logic        operand_bank_a;
  logic        operand_bank_b;
  logic [2:0]  bank_read_index_0;
  logic [2:0]  bank_read_index_1;
  logic        conjugate;
  logic        minus_j;
  logic        halves_used;
  logic [1:0]  bank_write;
  logic [2:0]  bank_write_index_0;
  logic [2:0]  bank_write_index_1;
  logic [1:0]  bank_write_source_0;
  logic [1:0]  bank_write_source_1;
  logic        multiplier_load;
  logic        multiplier_direct;
  logic        multiplier_swap;
  logic        twiddle_load;
  logic [4:0]  twiddle_angle;
  logic        multiply;
  logic        split_load;
  logic        split_advance;
  logic        rotate_first;
  logic        rotate_second;
  logic        split_first;
  logic        split_second;
  logic        pair_eight;
  logic        direct_init;
  logic        direct_even_a;
  logic        direct_even_b;
  logic        direct_first;
  logic        direct_second;
  logic        direct_select_b;
  logic        output_update;
  logic        output_first;
  logic        output_valid;
  logic [4:0]  output_index;
  logic [1:0]  output_source;

  // Datapath
  logic signed [17:0] buffer_even;
  logic signed [17:0] buffer_odd;
  logic signed [17:0] even_data;
  logic [43:0]        bank_data_0;
  logic [43:0]        bank_data_1;
  logic [43:0]        bank_write_data_0;
  logic [43:0]        bank_write_data_1;
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;
  logic [43:0]        upper;
  logic [43:0]        lower;
  logic signed [22:0] multiplier_first;
  logic signed [22:0] multiplier_second;
  logic signed [40:0] first_product;
  logic signed [40:0] second_product;
  logic [43:0]        rotate_word;
  logic [39:0]        pair_low;
  logic [39:0]        pair_eight_word;
  logic [39:0]        pair_high;
  logic [39:0]        direct_word;

  dufur_fft_control u_control (
    .clk                    (clk),
    .clk_core               (clk_core),
    .rst_n                  (rst_n),
    .branch_valid           (branch_valid),
    .branch_index           (branch_index),
    .branch_ctx             (branch_ctx),
    .branch_fill            (branch_fill),
    .buffer_write           (buffer_write),
    .buffer_write_index     (buffer_write_index),
    .even_write             (even_write),
    .buffer_even_index      (buffer_even_index),
    .buffer_odd_index       (buffer_odd_index),
    .direct_odd             (direct_odd),
    .operand_load_a         (operand_load_a),
    .operand_load_b         (operand_load_b),
    .operand_load_imaginary (operand_load_imaginary),
    .operand_source         (operand_source),
    .operand_bank_a         (operand_bank_a),
    .operand_bank_b         (operand_bank_b),
    .bank_read_index_0      (bank_read_index_0),
    .bank_read_index_1      (bank_read_index_1),
    .conjugate              (conjugate),
    .minus_j                (minus_j),
    .halves_used            (halves_used),
    .bank_write             (bank_write),
    .bank_write_index_0     (bank_write_index_0),
    .bank_write_index_1     (bank_write_index_1),
    .bank_write_source_0    (bank_write_source_0),
    .bank_write_source_1    (bank_write_source_1),
    .multiplier_load        (multiplier_load),
    .multiplier_direct      (multiplier_direct),
    .multiplier_swap        (multiplier_swap),
    .twiddle_load           (twiddle_load),
    .twiddle_angle          (twiddle_angle),
    .multiply               (multiply),
    .split_load             (split_load),
    .split_advance          (split_advance),
    .rotate_first           (rotate_first),
    .rotate_second          (rotate_second),
    .split_first            (split_first),
    .split_second           (split_second),
    .pair_eight             (pair_eight),
    .direct_init            (direct_init),
    .direct_even_a          (direct_even_a),
    .direct_even_b          (direct_even_b),
    .direct_first           (direct_first),
    .direct_second          (direct_second),
    .direct_select_b        (direct_select_b),
    .output_update          (output_update),
    .output_first           (output_first),
    .output_valid           (output_valid),
    .output_index           (output_index),
    .output_source          (output_source),
    .bin_ctx                (bin_ctx),
    .bin_restart            (bin_restart),
    .bin_soon               (bin_soon),
    .fft_busy               (fft_busy),
    .fft_request            (fft_request)
  );

  dufur_fft_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (buffer_write),
    .write_index (buffer_write_index),
    .even_write  (even_write),
    .branch_data (branch_data),
    .even_index  (buffer_even_index),
    .odd_index   (buffer_odd_index),
    .even_entry  (buffer_even),
    .odd_entry   (buffer_odd),
    .even_data   (even_data)
  );

  // Working words in two banks, written with the upper, lower or rotated
  // word of a butterfly
  function automatic logic [43:0] write_word(input logic [1:0] source, input logic [43:0] sum,
                                             input logic [43:0] lower_word, input logic [43:0] rotated);
    case (source)
      2'd0:    write_word = sum;
      2'd1:    write_word = lower_word;
      default: write_word = rotated;
    endcase
  endfunction

  assign bank_write_data_0 = write_word(bank_write_source_0, upper, lower, rotate_word);
  assign bank_write_data_1 = write_word(bank_write_source_1, upper, lower, rotate_word);

  dufur_fft_bank u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_index  (bank_read_index_0),
    .read_data   (bank_data_0),
    .write       (bank_write[0]),
    .write_index (bank_write_index_0),
    .write_data  (bank_write_data_0)
  );

  dufur_fft_bank u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_index  (bank_read_index_1),
    .read_data   (bank_data_1),
    .write       (bank_write[1]),
    .write_index (bank_write_index_1),
    .write_data  (bank_write_data_1)
  );

  dufur_fft_butterfly u_butterfly (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_a         (operand_load_a),
    .load_b         (operand_load_b),
    .load_imaginary (operand_load_imaginary),
    .source         (operand_source),
    .bank_a         (operand_bank_a),
    .bank_b         (operand_bank_b),
    .bank_data_0    (bank_data_0),
    .bank_data_1    (bank_data_1),
    .buffer_even    (buffer_even),
    .buffer_odd     (buffer_odd),
    .direct_odd     (direct_odd),
    .even_data      (even_data),
    .branch_data    (branch_data),
    .conjugate      (conjugate),
    .minus_j        (minus_j),
    .halves_used    (halves_used),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .difference_re  (difference_re),
    .difference_im  (difference_im),
    .upper          (upper),
    .lower          (lower)
  );

  // Direct steps multiply the folded sum and difference, the others the
  // complex difference
  assign multiplier_first = multiplier_direct ? sum_re : difference_re;
  assign multiplier_second = multiplier_direct ? difference_re : difference_im;

  dufur_fft_multiplier u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_operands (multiplier_load),
    .first_in      (multiplier_first),
    .second_in     (multiplier_second),
    .swap_operands (multiplier_swap),
    .load_twiddle  (twiddle_load),
    .angle         (twiddle_angle),
    .multiply      (multiply),
    .first_product  (first_product),
    .second_product (second_product)
  );

  dufur_fft_combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .first_product   (first_product),
    .second_product  (second_product),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .difference_re   (difference_re),
    .split_load      (split_load),
    .split_advance   (split_advance),
    .rotate_first    (rotate_first),
    .rotate_second   (rotate_second),
    .split_first     (split_first),
    .split_second    (split_second),
    .pair_eight      (pair_eight),
    .direct_init     (direct_init),
    .direct_even_a   (direct_even_a),
    .direct_even_b   (direct_even_b),
    .direct_first    (direct_first),
    .direct_second   (direct_second),
    .direct_select_b (direct_select_b),
    .rotate_word     (rotate_word),
    .pair_low        (pair_low),
    .pair_eight_word (pair_eight_word),
    .pair_high       (pair_high),
    .direct_word     (direct_word)
  );

  dufur_fft_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .update      (output_update),
    .first       (output_first),
    .valid       (output_valid),
    .index       (output_index),
    .source      (output_source),
    .pair_low    (pair_low),
    .pair_eight  (pair_eight_word),
    .pair_high   (pair_high),
    .direct_word (direct_word),
    .bin_first   (bin_first),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_re      (bin_re),
    .bin_im      (bin_im)
  );

endmodule
