// ============================================================================
// dufur_fft.sv
// 16-point complex FFT and split stage of the real FFT
// ============================================================================

module dufur_fft
  import dufur_pkg::*;
(
  input  logic               clk,
  input  logic               clk_core,
  input  logic               rst_n,

  // Branches from the channelizer
  input  logic               branch_valid,
  input  logic [4:0]         branch_index,
  input  logic [17:0]        branch_data,
  input  logic               branch_fft,

  // Frame and tail timing, branch store and multipliers of the direct-bin
  // unit
  input  logic               frame_open,
  input  logic               tail_active,
  input  logic [5:0]         tail_step,
  input  logic               tail_fft,
  input  frame_ctx_t         bin_ctx,
  input  logic signed [17:0] store_even,
  input  logic signed [17:0] store_odd,
  output logic               multiplier_load,
  output logic               multiplier_swap,
  output logic signed [22:0] multiplier_first,
  output logic signed [22:0] multiplier_second,
  output logic               twiddle_load,
  output logic [4:0]         twiddle_angle,
  output logic               multiply,
  output logic               multiplier_request,
  input  logic signed [40:0] first_product,
  input  logic signed [40:0] second_product,

  // Split pairs to the bin slots
  output logic [39:0]        pair_low,
  output logic [39:0]        pair_eight,
  output logic [39:0]        pair_high,
  output logic               fft_request
);

  // Control
  logic        even_write;
  logic        operand_load_a;
  logic        operand_load_b;
  logic        operand_load_imaginary;
  logic        operand_stage_one;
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
  logic        split_load;
  logic        split_advance;
  logic        rotate_first;
  logic        rotate_second;
  logic        split_first;
  logic        split_second;
  logic        pair_eight_select;

  // Datapath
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
  logic [43:0]        rotate_word;

  dufur_fft_control u_control (
    .clk                    (clk),
    .clk_core               (clk_core),
    .rst_n                  (rst_n),
    .branch_valid           (branch_valid),
    .branch_index           (branch_index),
    .branch_fft             (branch_fft),
    .frame_open             (frame_open),
    .tail_active            (tail_active),
    .tail_step              (tail_step),
    .tail_fft               (tail_fft),
    .bin_ctx                (bin_ctx),
    .even_write             (even_write),
    .operand_load_a         (operand_load_a),
    .operand_load_b         (operand_load_b),
    .operand_load_imaginary (operand_load_imaginary),
    .operand_stage_one      (operand_stage_one),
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
    .multiplier_swap        (multiplier_swap),
    .twiddle_load           (twiddle_load),
    .twiddle_angle          (twiddle_angle),
    .multiply               (multiply),
    .multiplier_request     (multiplier_request),
    .split_load             (split_load),
    .split_advance          (split_advance),
    .rotate_first           (rotate_first),
    .rotate_second          (rotate_second),
    .split_first            (split_first),
    .split_second           (split_second),
    .pair_eight             (pair_eight_select),
    .fft_request            (fft_request)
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
    .stage_one      (operand_stage_one),
    .bank_a         (operand_bank_a),
    .bank_b         (operand_bank_b),
    .bank_data_0    (bank_data_0),
    .bank_data_1    (bank_data_1),
    .buffer_even    (store_even),
    .buffer_odd     (store_odd),
    .even_write     (even_write),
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

  // Rotations and split pairs multiply the complex difference
  assign multiplier_first = difference_re;
  assign multiplier_second = difference_im;

  dufur_fft_combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .first_product   (first_product),
    .second_product  (second_product),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .split_load      (split_load),
    .split_advance   (split_advance),
    .rotate_first    (rotate_first),
    .rotate_second   (rotate_second),
    .split_first     (split_first),
    .split_second    (split_second),
    .pair_eight      (pair_eight_select),
    .rotate_word     (rotate_word),
    .pair_low        (pair_low),
    .pair_eight_word (pair_eight),
    .pair_high       (pair_high)
  );

endmodule
