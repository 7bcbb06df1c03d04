// ============================================================================
// dufur_channelizer.sv
// 32-branch polyphase channelizer with LANES MAC lanes
// ============================================================================

module dufur_channelizer
  import dufur_pkg::*;
#(
  parameter int LANES = 4,
  localparam int HISTORY_MACROS = (LANES + 1) / 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_cfg_n,

  // Capture stream
  input  logic                        sample_valid,
  input  logic [13:0]                 sample_data,
  input  logic                        sample_first,
  input  logic                        sample_restart,
  input  logic                        sample_lost,

  // Configuration
  input  logic [7:0]                  cfg_tone_mask,
  input  logic [39:0]                 cfg_tone_bin,
  input  logic                        capture_run,

  // Coefficient staging
  input  logic                        coef_valid,
  input  logic [6:0]                  coef_address,
  input  logic [LANES*16-1:0]         coef_data,
  output logic                        coef_ready,
  input  logic                        coef_swap,
  output logic                        coef_swap_pending,
  output logic                        coef_active,

  // Branch sums to the FFT
  output logic                        branch_valid,
  output logic [4:0]                  branch_index,
  output logic [17:0]                 branch_data,
  output frame_ctx_t                  branch_ctx,
  output logic                        branch_fill,
  output logic                        branch_fft,
  output logic                        branch_restart,
  output logic                        branch_soon,
  output logic                        fft_branch_request,
  output logic                        direct_branch_request,
  output logic                        chn_busy,

  // Status
  output logic [15:0]                 frame_number_latest,
  output logic                        filling,

  // Coefficient macro
  output logic                        coef_enable,
  output logic                        coef_write,
  output logic [7:0]                  coef_mem_address,
  output logic [63:0]                 coef_mem_data,
  input  logic [63:0]                 coef_mem_read_data,

  // History macros
  output logic [HISTORY_MACROS-1:0]   hist_read_enable,
  output logic [8*HISTORY_MACROS-1:0] hist_read_address,
  input  logic [32*HISTORY_MACROS-1:0] hist_read_data,
  output logic [HISTORY_MACROS-1:0]   hist_write_enable,
  output logic [8*HISTORY_MACROS-1:0] hist_write_address,
  output logic [32*HISTORY_MACROS-1:0] hist_write_data,
  output logic [32*HISTORY_MACROS-1:0] hist_write_mask
);

  // Frame completion
  logic        frame_ready;
  logic [2:0]  ready_slot;
  logic [15:0] ready_number;
  logic [4:0]  ready_fill;
  logic        write_busy;

  dufur_chn_sample_write #(
    .LANES (LANES)
  ) u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_first   (sample_first),
    .sample_restart (sample_restart),
    .write_enable   (hist_write_enable[0]),
    .write_address  (hist_write_address[7:0]),
    .write_data     (hist_write_data[31:0]),
    .write_mask     (hist_write_mask[31:0]),
    .frame_ready    (frame_ready),
    .ready_slot     (ready_slot),
    .ready_number   (ready_number),
    .ready_fill     (ready_fill),
    .busy           (write_busy)
  );

  // Schedule and coefficient port
  logic             operand_load;
  logic [LANES-1:0] tap_valid;
  logic             product_load;
  logic             product_first;
  logic             accumulate_load;
  logic             forward_load;
  logic [4:0]       forward_branch;
  logic [2:0]       forward_slot;
  logic             sum_load;
  logic             output_load;
  logic [4:0]       output_branch;
  frame_ctx_t       frame_ctx;
  logic             frame_filling;
  logic             sequencer_busy;

  dufur_chn_sequencer #(
    .LANES          (LANES),
    .HISTORY_MACROS (HISTORY_MACROS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_cfg_n         (rst_cfg_n),
    .frame_ready       (frame_ready),
    .ready_slot        (ready_slot),
    .ready_number      (ready_number),
    .ready_fill        (ready_fill),
    .cfg_tone_mask     (cfg_tone_mask),
    .cfg_tone_bin      (cfg_tone_bin),
    .capture_run       (capture_run),
    .coef_valid        (coef_valid),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .coef_ready        (coef_ready),
    .coef_swap         (coef_swap),
    .coef_swap_pending (coef_swap_pending),
    .coef_active       (coef_active),
    .coef_enable       (coef_enable),
    .coef_write        (coef_write),
    .coef_mem_address  (coef_mem_address),
    .coef_mem_data     (coef_mem_data),
    .hist_read_enable  (hist_read_enable),
    .hist_read_address (hist_read_address),
    .operand_load      (operand_load),
    .tap_valid         (tap_valid),
    .product_load      (product_load),
    .product_first     (product_first),
    .accumulate_load   (accumulate_load),
    .forward_load      (forward_load),
    .forward_branch    (forward_branch),
    .forward_slot      (forward_slot),
    .sum_load          (sum_load),
    .output_load       (output_load),
    .output_branch     (output_branch),
    .frame_ctx         (frame_ctx),
    .frame_filling     (frame_filling),
    .branch_soon       (branch_soon),
    .busy              (sequencer_busy)
  );

  assign frame_number_latest = frame_ctx.number;
  assign filling = frame_filling;

  // Lanes, lane l on the low or high half of history macro l/2
  logic signed [13:0] lane_sample [LANES];
  logic [LANES*31-1:0] partials;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] coefficient;
    logic signed [30:0] partial_sum;

    if (lane < 4) begin : g_coefficient
      assign coefficient = coef_mem_read_data[16*lane +: 16];
    end else begin : g_no_coefficient
      // Lanes 4 and 5 need a second coefficient macro, which this plan lacks
      assign coefficient = 16'd0;
    end

    dufur_chn_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .operand_load     (operand_load),
      .tap_valid        (tap_valid[lane]),
      .history_sample   (hist_read_data[32*(lane/2) + 16*(lane%2) +: 14]),
      .coefficient      (coefficient),
      .product_load     (product_load),
      .product_first    (product_first),
      .accumulate_load  (accumulate_load),
      .sample           (lane_sample[lane]),
      .partial_sum      (partial_sum)
    );

    assign partials[31*lane +: 31] = partial_sum;
  end

  // History passed on from lane 2m+1 to macro m+1
  for (genvar macro = 1; macro < HISTORY_MACROS; macro++) begin : g_forward
    dufur_chn_forward #(
      .MACRO      (macro),
      .WRITE_HIGH (2 * macro + 1 < LANES)
    ) u_forward (
      .clk            (clk),
      .rst_n          (rst_n),
      .forward_load   (forward_load),
      .forward_branch (forward_branch),
      .forward_slot   (forward_slot),
      .sample         (lane_sample[2*macro-1]),
      .write_enable   (hist_write_enable[macro]),
      .write_address  (hist_write_address[8*macro +: 8]),
      .write_data     (hist_write_data[32*macro +: 32]),
      .write_mask     (hist_write_mask[32*macro +: 32])
    );
  end

  // Branch outputs
  dufur_chn_branch_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .partials              (partials),
    .sum_load              (sum_load),
    .output_load           (output_load),
    .output_branch         (output_branch),
    .frame_ctx             (frame_ctx),
    .frame_filling         (frame_filling),
    .branch_valid          (branch_valid),
    .branch_index          (branch_index),
    .branch_data           (branch_data),
    .branch_ctx            (branch_ctx),
    .branch_fill           (branch_fill),
    .branch_fft            (branch_fft),
    .branch_restart        (branch_restart),
    .fft_branch_request    (fft_branch_request),
    .direct_branch_request (direct_branch_request)
  );

  // Clock request, held while any frame, write or swap is in flight
  logic forward_busy;

  always_comb begin
    forward_busy = 1'b0;
    for (int macro = 1; macro < HISTORY_MACROS; macro++) begin
      forward_busy = forward_busy | hist_write_enable[macro];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_busy <= 1'b0;
    end else begin
      chn_busy <= sequencer_busy | write_busy | forward_busy | branch_valid;
    end
  end

  // Checks: a history read and write never meet on one word
  for (genvar macro = 0; macro < HISTORY_MACROS; macro++) begin : g_check
    history_word_conflict: assert property (@(posedge clk) disable iff (!rst_n)
      !(hist_read_enable[macro] && hist_write_enable[macro]
        && hist_read_address[8*macro +: 8] == hist_write_address[8*macro +: 8]));
  end

endmodule
