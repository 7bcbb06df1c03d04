// ============================================================================
// dufur_direct_control.sv
// Branch store writes and direct steps of two tones
// ============================================================================

module dufur_direct_control
  import dufur_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       branch_valid,
  input  logic [4:0] branch_index,
  input  frame_ctx_t branch_ctx,
  input  logic       branch_fill,
  input  logic       branch_fft,
  input  logic       frame_open,
  output logic       store_write,
  output logic [2:0] store_index,
  output logic       store_odd,
  output logic       start,
  output logic       operand_load,
  output logic       twiddle_load,
  output logic [4:0] twiddle_angle,
  output logic       multiply,
  output logic       accumulate_a,
  output logic       accumulate_b,
  output logic       even_a,
  output logic       even_b,
  output logic       steps_busy
);

  // First two enabled tones of the frame, from the context that the
  // channelizer holds until the next frame
  logic [3:0] tone_count;
  logic [4:0] bin_a;
  logic [4:0] bin_b;
  logic       has_tones;
  logic       has_b;

  always_comb begin
    tone_count = '0;
    bin_a = '0;
    bin_b = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (branch_ctx.mask[tone]) begin
        if (tone_count == 4'd0) begin
          bin_a = branch_ctx.bin[tone];
        end
        if (tone_count == 4'd1) begin
          bin_b = branch_ctx.bin[tone];
        end
        tone_count = tone_count + 4'd1;
      end
    end
  end

  assign has_tones = branch_ctx.mask != '0;
  assign has_b = tone_count >= 4'd2;

  // Store writes, branches 0 to 15 of a frame with a tone on either path
  logic       frame_branch;
  logic       direct_branch;
  logic [4:0] direct_n;

  assign frame_branch = branch_valid && !branch_fill && (branch_index == 5'd0 || frame_open);
  assign store_write = frame_branch && !branch_index[4] && has_tones;

  // Direct steps: branch 16 starts the accumulators, branches 17 to 31 load
  // the folded pair of v[32-b] and v[b]
  assign direct_branch = frame_branch && branch_index[4] && !branch_fft && has_tones;
  assign direct_n = 5'd0 - branch_index;
  assign start = direct_branch && branch_index == 5'd16;
  assign operand_load = direct_branch && branch_index != 5'd16;
  assign store_index = branch_fft ? branch_index[3:1] : direct_n[3:1];
  assign store_odd = direct_n[0];
  assign even_a = !bin_a[0];
  assign even_b = !bin_b[0];

  // Products of tone a in the cycle after the load, then tone b
  logic step_one;
  logic step_two;
  logic step_three;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_one <= 1'b0;
      step_two <= 1'b0;
      step_three <= 1'b0;
    end else begin
      step_one <= operand_load;
      step_two <= step_one;
      step_three <= step_two && has_b;
    end
  end

  // The branch index holds until the next branch, so tone b's angle takes
  // the same n one cycle later
  assign twiddle_load = operand_load || (step_one && has_b);
  assign twiddle_angle = 5'(direct_n * (step_one ? bin_b : bin_a));
  assign multiply = step_one || (step_two && has_b);
  assign accumulate_a = step_two;
  assign accumulate_b = step_three;

  // Edges of the steps after the branch edges, which the channelizer asks for
  assign steps_busy = step_one || (step_two && has_b);

endmodule
