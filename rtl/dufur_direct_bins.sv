// ============================================================================
// dufur_direct_bins.sv
// Branch store, shared multipliers, direct bins and bin slots
// ============================================================================

module dufur_direct_bins
  import dufur_pkg::*;
(
  input  logic               clk,
  input  logic               clk_core,
  input  logic               rst_n,

  // Branches from the channelizer
  input  logic               branch_valid,
  input  logic [4:0]         branch_index,
  input  logic [17:0]        branch_data,
  input  frame_ctx_t         branch_ctx,
  input  logic               branch_fill,
  input  logic               branch_fft,
  input  logic               branch_restart,
  input  logic               branch_request,

  // Frame and tail timing, branch store and multipliers for the FFT
  output logic               frame_open,
  output logic               tail_active,
  output logic [5:0]         tail_step,
  output logic               tail_fft,
  output logic signed [17:0] store_even,
  output logic signed [17:0] store_odd,
  input  logic               multiplier_load,
  input  logic               multiplier_swap,
  input  logic signed [22:0] multiplier_first,
  input  logic signed [22:0] multiplier_second,
  input  logic               twiddle_load,
  input  logic [4:0]         twiddle_angle,
  input  logic               multiply,
  input  logic               multiplier_request,
  output logic signed [40:0] first_product,
  output logic signed [40:0] second_product,
  input  logic [39:0]        pair_low,
  input  logic [39:0]        pair_eight,
  input  logic [39:0]        pair_high,

  // Bins to the canceller
  output logic               bin_first,
  output logic               bin_valid,
  output logic [4:0]         bin_index,
  output logic [19:0]        bin_re,
  output logic [19:0]        bin_im,
  output frame_ctx_t         bin_ctx,
  output logic               bin_restart,
  output logic               bin_soon,
  output logic               first_soon,
  output logic               fft_busy,
  output logic               direct_request
);

  // Control
  logic       store_write;
  logic [2:0] store_index;
  logic       store_odd_entry;
  logic       start;
  logic       operand_load;
  logic       direct_twiddle_load;
  logic [4:0] direct_angle;
  logic       direct_multiply;
  logic       accumulate_a;
  logic       accumulate_b;
  logic       even_a;
  logic       even_b;
  logic       steps_busy;
  logic       select_b;

  // Datapath
  logic signed [17:0] stored;
  logic signed [18:0] folded_sum;
  logic signed [18:0] folded_difference;
  logic signed [22:0] first_in;
  logic signed [22:0] second_in;
  logic [4:0]         angle;
  logic [39:0]        direct_word;

  dufur_direct_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .branch_valid  (branch_valid),
    .branch_index  (branch_index),
    .branch_ctx    (branch_ctx),
    .branch_fill   (branch_fill),
    .branch_fft    (branch_fft),
    .frame_open    (frame_open),
    .store_write   (store_write),
    .store_index   (store_index),
    .store_odd     (store_odd_entry),
    .start         (start),
    .operand_load  (operand_load),
    .twiddle_load  (direct_twiddle_load),
    .twiddle_angle (direct_angle),
    .multiply      (direct_multiply),
    .accumulate_a  (accumulate_a),
    .accumulate_b  (accumulate_b),
    .even_a        (even_a),
    .even_b        (even_b),
    .steps_busy    (steps_busy)
  );

  dufur_direct_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (store_write),
    .write_index (branch_index[3:0]),
    .write_data  (branch_data),
    .read_index  (store_index),
    .even_entry  (store_even),
    .odd_entry   (store_odd)
  );

  // Folded pair of v[32-b] from the store and v[b] as it arrives
  assign stored = store_odd_entry ? store_odd : store_even;
  assign folded_sum = 19'(stored) + 19'($signed(branch_data));
  assign folded_difference = 19'(stored) - 19'($signed(branch_data));

  // The FFT and the direct steps never use the multipliers in one frame, and
  // a frame's products end before branch 16 of the next
  assign first_in = operand_load ? 23'(folded_sum) : multiplier_first;
  assign second_in = operand_load ? 23'(folded_difference) : multiplier_second;
  assign angle = direct_twiddle_load ? direct_angle : twiddle_angle;

  dufur_fft_multiplier u_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_operands  (operand_load || multiplier_load),
    .first_in       (first_in),
    .second_in      (second_in),
    .swap_operands  (multiplier_swap),
    .load_twiddle   (direct_twiddle_load || twiddle_load),
    .angle          (angle),
    .multiply       (direct_multiply || multiply),
    .first_product  (first_product),
    .second_product (second_product)
  );

  dufur_direct_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .folded_sum        (folded_sum),
    .folded_difference (folded_difference),
    .first_product     (first_product),
    .second_product    (second_product),
    .start             (start),
    .even_a            (even_a),
    .even_b            (even_b),
    .accumulate_a      (accumulate_a),
    .accumulate_b      (accumulate_b),
    .select_b          (select_b),
    .direct_word       (direct_word)
  );

  dufur_direct_slots u_slots (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .branch_valid   (branch_valid),
    .branch_index   (branch_index),
    .branch_ctx     (branch_ctx),
    .branch_fill    (branch_fill),
    .branch_fft     (branch_fft),
    .branch_restart (branch_restart),
    .pair_low       (pair_low),
    .pair_eight     (pair_eight),
    .pair_high      (pair_high),
    .direct_word    (direct_word),
    .frame_open     (frame_open),
    .tail_active    (tail_active),
    .tail_step      (tail_step),
    .tail_fft       (tail_fft),
    .select_b       (select_b),
    .bin_first      (bin_first),
    .bin_valid      (bin_valid),
    .bin_index      (bin_index),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_ctx        (bin_ctx),
    .bin_restart    (bin_restart),
    .bin_soon       (bin_soon),
    .first_soon     (first_soon),
    .fft_busy       (fft_busy)
  );

  // Branch edges from the channelizer, the direct steps after them, and the
  // multiplier edges of the FFT
  assign direct_request = branch_request || steps_busy || multiplier_request;

endmodule
