// ============================================================================
// dufur_chn_branch_sum.sv
// Lane sum, rounding and saturation of the branch outputs
// ============================================================================

module dufur_chn_branch_sum
  import dufur_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES*31-1:0] partials,
  input  logic               sum_load,
  input  logic               output_load,
  input  logic [4:0]         output_branch,
  input  frame_ctx_t         frame_ctx,
  input  logic               frame_filling,

  output logic               branch_valid,
  output logic [4:0]         branch_index,
  output logic [17:0]        branch_data,
  output frame_ctx_t         branch_ctx,
  output logic               branch_fill,
  output logic               branch_fft,
  output logic               branch_restart,
  output logic               fft_branch_request,
  output logic               direct_branch_request
);

  localparam int TOTAL_WIDTH = 31 + $clog2(LANES);
  localparam int SHIFT = 12;
  localparam int KEEP = TOTAL_WIDTH - SHIFT;

  logic signed [TOTAL_WIDTH-1:0] sum_next;
  logic signed [KEEP-1:0]        shifted;
  logic                          in_range;
  logic        [17:0]            saturated;

  // Lane partial sums and the rounding constant
  always_comb begin
    sum_next = TOTAL_WIDTH'(1 << (SHIFT - 1));
    for (int lane = 0; lane < LANES; lane++) begin
      sum_next = sum_next + TOTAL_WIDTH'($signed(partials[31*lane +: 31]));
    end
  end

  // Round half up, keeping the bits above the rounding point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
    end else if (sum_load) begin
      shifted <= sum_next[TOTAL_WIDTH-1:SHIFT];
    end
  end

  // Saturate to 18 bits
  assign in_range = (shifted[KEEP-1:17] == '0) | (shifted[KEEP-1:17] == '1);
  assign saturated = in_range ? shifted[17:0] : {shifted[KEEP-1], {17{~shifted[KEEP-1]}}};

  // Path of the frame, chosen once from its tone count: the FFT for three
  // or more tones, direct bins for one or two
  function automatic logic three_or_more(input logic [TONES-1:0] mask);
    logic [3:0] count;
    count = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      count = count + 4'(mask[tone]);
    end
    three_or_more = count >= 4'd3;
  endfunction

  logic first_output;
  logic frame_fft;
  logic frame_tones;

  assign first_output = output_load && output_branch == 5'd0;
  assign frame_fft = !frame_filling && three_or_more(frame_ctx.mask);
  assign frame_tones = !frame_filling && frame_ctx.mask != '0;

  // The fields of branch 0 hold until the next frame's branch 0. The fill
  // flag of the previous frame is still in branch_fill when branch 0 is
  // loaded, so it gives the restart of the first frame after a fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_index <= '0;
      branch_data <= '0;
      branch_ctx <= '0;
      branch_fill <= 1'b0;
      branch_fft <= 1'b0;
      branch_restart <= 1'b0;
    end else begin
      branch_valid <= output_load;
      if (output_load) begin
        branch_index <= output_branch;
        branch_data <= saturated;
      end
      if (first_output) begin
        branch_ctx <= frame_ctx;
        branch_fill <= frame_filling;
        branch_fft <= frame_fft;
        branch_restart <= branch_fill && !frame_filling;
      end
    end
  end

  // Clock requests of the two bin paths, for the branch presented in the
  // next cycle and the operation that it starts
  logic output_fft;
  logic output_tones;
  logic branch_direct;

  assign output_fft = first_output ? frame_fft : branch_fft;
  assign output_tones = first_output ? frame_tones : !branch_fill && branch_ctx.mask != '0;
  assign branch_direct = !branch_fill && !branch_fft && branch_ctx.mask != '0;

  assign fft_branch_request = (output_load && output_branch[4] && output_fft)
                           || (branch_valid && branch_index[4] && branch_index[0] && branch_fft);
  assign direct_branch_request = (output_load && output_tones && (!output_branch[4] || !output_fft))
                              || (branch_valid && branch_index > 5'd16 && branch_direct);

endmodule
