// ============================================================================
// dufur_fft_control.sv
// Frame sequencing, operation issue and bin slots
// ============================================================================

module dufur_fft_control
  import dufur_pkg::*;
(
  input  logic       clk,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       branch_valid,
  input  logic [4:0] branch_index,
  input  logic       branch_fft,
  input  logic       frame_open,
  input  logic       tail_active,
  input  logic [5:0] tail_step,
  input  logic       tail_fft,
  input  frame_ctx_t bin_ctx,
  output logic       even_write,
  output logic       operand_load_a,
  output logic       operand_load_b,
  output logic       operand_load_imaginary,
  output logic       operand_stage_one,
  output logic       operand_bank_a,
  output logic       operand_bank_b,
  output logic [2:0] bank_read_index_0,
  output logic [2:0] bank_read_index_1,
  output logic       conjugate,
  output logic       minus_j,
  output logic       halves_used,
  output logic [1:0] bank_write,
  output logic [2:0] bank_write_index_0,
  output logic [2:0] bank_write_index_1,
  output logic [1:0] bank_write_source_0,
  output logic [1:0] bank_write_source_1,
  output logic       multiplier_load,
  output logic       multiplier_swap,
  output logic       twiddle_load,
  output logic [4:0] twiddle_angle,
  output logic       multiply,
  output logic       multiplier_request,
  output logic       split_load,
  output logic       split_advance,
  output logic       rotate_first,
  output logic       rotate_second,
  output logic       split_first,
  output logic       split_second,
  output logic       pair_eight,
  output logic       fft_request
);

  localparam logic [1:0] BUTTERFLY = 2'd0;
  localparam logic [1:0] SPLIT = 2'd1;
  localparam logic [1:0] PRELOAD = 2'd2;

  localparam logic [1:0] ONE = 2'd0;
  localparam logic [1:0] MINUS_J = 2'd1;
  localparam logic [1:0] ROTATE = 2'd2;

  localparam logic [1:0] WRITE_SUM = 2'd0;
  localparam logic [1:0] WRITE_LOWER = 2'd1;
  localparam logic [1:0] WRITE_ROTATED = 2'd2;

  // Tail steps, counted by the bin slot sequencer from 1 in the cycle after
  // branch 31
  localparam logic [5:0] LAST_STEP = 6'd48;

  // Working word e lives in bank parity(e) at index e[2:0], so that the two
  // words of every butterfly lie in different banks
  function automatic logic bank_of(input logic [3:0] word);
    bank_of = ^word;
  endfunction

  // ==========================================================================
  // Frame on the FFT path, from the channelizer's path bit
  // ==========================================================================

  logic        fft_branch;
  logic        tail_start;
  logic [16:0] tail_need;

  assign fft_branch = branch_valid && frame_open && branch_fft && branch_index[4];
  assign tail_start = fft_branch && branch_index == 5'd31;

  // Bins in use, from the context of the running tail
  always_comb begin
    tail_need = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (bin_ctx.mask[tone] && bin_ctx.bin[tone] >= 5'd1 && bin_ctx.bin[tone] <= 5'd15) begin
        tail_need[bin_ctx.bin[tone]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Issue: stage 1 with the odd branches, then the program
  // ==========================================================================

  logic       stage_one;
  logic [2:0] stage_one_n;
  logic       program_valid;
  logic [1:0] program_kind;
  logic [3:0] program_a;
  logic [3:0] program_b;
  logic [1:0] program_twiddle;
  logic [4:0] program_angle;
  logic [3:0] program_pair;
  logic       pair_needed;
  logic       tail_issue;
  logic       tail_butterfly;
  logic       tail_split;
  logic       tail_preload;

  assign stage_one = fft_branch && branch_index != 5'd16 && branch_index[0];
  assign stage_one_n = branch_index[3:1];

  // The program stays at its idle word outside an FFT-path tail, so that
  // the bank read ports and operand multiplexers hold still
  logic [5:0] program_step;

  assign program_step = (tail_active && tail_fft) ? tail_step : 6'd0;

  dufur_fft_program u_program (
    .step      (program_step),
    .valid     (program_valid),
    .kind      (program_kind),
    .address_a (program_a),
    .address_b (program_b),
    .twiddle   (program_twiddle),
    .angle     (program_angle),
    .pair      (program_pair)
  );

  // Split pairs run only for bins in use
  assign pair_needed = tail_need[5'(program_pair)] || tail_need[5'd16 - 5'(program_pair)];
  assign tail_issue = tail_active && tail_fft && program_valid
                   && (program_kind == BUTTERFLY || pair_needed);
  assign tail_butterfly = tail_issue && program_kind == BUTTERFLY;
  assign tail_split = tail_issue && program_kind == SPLIT;
  assign tail_preload = tail_issue && program_kind == PRELOAD;

  // Even branches wait in a register for the odd one of their butterfly
  assign even_write = fft_branch && !branch_index[0];

  // Operands
  assign operand_load_a = stage_one || tail_butterfly || tail_split;
  assign operand_load_b = stage_one || tail_butterfly || tail_preload;
  assign operand_load_imaginary = stage_one || tail_issue;
  assign operand_stage_one = !tail_issue;

  // Z[16-k] enters conjugated, except for pair 8
  assign conjugate = tail_preload && program_pair != 4'd8;

  // Bank reads, word a from one bank and word b from the other
  assign operand_bank_a = bank_of(program_a);
  assign operand_bank_b = bank_of(program_b);
  assign bank_read_index_0 = operand_bank_a ? program_b[2:0] : program_a[2:0];
  assign bank_read_index_1 = operand_bank_a ? program_a[2:0] : program_b[2:0];

  // Operation issued in this cycle
  logic       issue_butterfly;
  logic       issue_any;
  logic [3:0] issue_a;
  logic [3:0] issue_b;
  logic [1:0] issue_twiddle;
  logic [4:0] issue_angle;

  assign issue_butterfly = stage_one || tail_butterfly;
  assign issue_any = stage_one || tail_butterfly || tail_split;

  always_comb begin
    if (stage_one) begin
      issue_a = {1'b0, stage_one_n};
      issue_b = {1'b1, stage_one_n};
      issue_angle = {1'b0, stage_one_n, 1'b0};
      if (stage_one_n == 3'd0) begin
        issue_twiddle = ONE;
      end else if (stage_one_n == 3'd4) begin
        issue_twiddle = MINUS_J;
      end else begin
        issue_twiddle = ROTATE;
      end
    end else begin
      issue_a = program_a;
      issue_b = program_b;
      issue_angle = program_angle;
      issue_twiddle = program_twiddle;
    end
  end

  // ==========================================================================
  // Pipeline: sums (1), products (2, 3), product sums (3, 4)
  // ==========================================================================

  logic       c1_butterfly;
  logic       c1_split;
  logic [3:0] c1_a;
  logic [3:0] c1_b;
  logic [1:0] c1_twiddle;
  logic [4:0] c1_angle;
  logic       c1_pair_eight;
  logic       c1_rotate;
  logic       c1_trivial;
  logic       c2_rotate;
  logic       c2_split;
  logic [3:0] c2_b;
  logic       c2_pair_eight;
  logic       c3_rotate;
  logic       c3_split;
  logic [3:0] c3_b;
  logic       c3_pair_eight;
  logic       c4_rotate;
  logic       c4_split;
  logic [3:0] c4_b;
  logic       c4_pair_eight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_butterfly <= 1'b0;
      c1_split <= 1'b0;
    end else begin
      c1_butterfly <= issue_butterfly;
      c1_split <= tail_split;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_a <= '0;
      c1_b <= '0;
      c1_twiddle <= ONE;
      c1_angle <= '0;
      c1_pair_eight <= 1'b0;
    end else if (issue_any) begin
      c1_a <= issue_a;
      c1_b <= issue_b;
      c1_twiddle <= issue_twiddle;
      c1_angle <= issue_angle;
      c1_pair_eight <= program_pair == 4'd8;
    end
  end

  assign c1_rotate = c1_butterfly && c1_twiddle == ROTATE;
  assign c1_trivial = c1_butterfly && c1_twiddle != ROTATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_rotate <= 1'b0;
      c2_split <= 1'b0;
      c3_rotate <= 1'b0;
      c3_split <= 1'b0;
      c4_rotate <= 1'b0;
      c4_split <= 1'b0;
    end else begin
      c2_rotate <= c1_rotate;
      c2_split <= c1_split;
      c3_rotate <= c2_rotate;
      c3_split <= c2_split;
      c4_rotate <= c3_rotate;
      c4_split <= c3_split;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_b <= '0;
      c2_pair_eight <= 1'b0;
    end else if (c1_rotate || c1_split) begin
      c2_b <= c1_b;
      c2_pair_eight <= c1_pair_eight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_b <= '0;
      c3_pair_eight <= 1'b0;
    end else if (c2_rotate || c2_split) begin
      c3_b <= c2_b;
      c3_pair_eight <= c2_pair_eight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_b <= '0;
      c4_pair_eight <= 1'b0;
    end else if (c3_rotate || c3_split) begin
      c4_b <= c3_b;
      c4_pair_eight <= c3_pair_eight;
    end
  end

  // Step 1: add and subtract, trivial writes, multiplier operands
  logic c1_multiply;
  logic c2_multiply;
  logic c3_multiply;

  assign c1_multiply = c1_rotate || (c1_split && !c1_pair_eight);
  assign c2_multiply = c2_rotate || (c2_split && !c2_pair_eight);
  assign c3_multiply = c3_rotate || (c3_split && !c3_pair_eight);
  assign minus_j = c1_twiddle == MINUS_J;
  assign halves_used = c1_butterfly;
  assign multiplier_load = c1_multiply;
  assign split_load = c1_split;
  assign twiddle_load = c1_multiply;
  assign twiddle_angle = c1_angle;

  // Steps 2 and 3: products, real part first
  assign multiply = c2_multiply || c3_multiply;
  assign multiplier_swap = c2_multiply;
  assign split_advance = c2_split;

  // Steps 3 and 4: product sums
  assign rotate_first = c3_rotate;
  assign rotate_second = c4_rotate;
  assign split_first = c3_split;
  assign split_second = c4_split;
  assign pair_eight = (c3_split && c3_pair_eight) || (c4_split && c4_pair_eight);

  // Bank writes: the upper and trivial lower words at step 1, the rotated
  // lower word at step 4
  logic [1:0] write_sum;
  logic [1:0] write_lower;
  logic [1:0] write_rotated;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_sum[bank] = c1_butterfly && bank_of(c1_a) == 1'(bank);
      write_lower[bank] = c1_trivial && bank_of(c1_b) == 1'(bank);
      write_rotated[bank] = c4_rotate && bank_of(c4_b) == 1'(bank);
    end
  end

  assign bank_write = write_sum | write_lower | write_rotated;

  always_comb begin
    if (write_rotated[0]) begin
      bank_write_source_0 = WRITE_ROTATED;
      bank_write_index_0 = c4_b[2:0];
    end else if (write_sum[0]) begin
      bank_write_source_0 = WRITE_SUM;
      bank_write_index_0 = c1_a[2:0];
    end else begin
      bank_write_source_0 = WRITE_LOWER;
      bank_write_index_0 = c1_b[2:0];
    end
  end

  always_comb begin
    if (write_rotated[1]) begin
      bank_write_source_1 = WRITE_ROTATED;
      bank_write_index_1 = c4_b[2:0];
    end else if (write_sum[1]) begin
      bank_write_source_1 = WRITE_SUM;
      bank_write_index_1 = c1_a[2:0];
    end else begin
      bank_write_source_1 = WRITE_LOWER;
      bank_write_index_1 = c1_b[2:0];
    end
  end

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  // Tail edges, requested two steps ahead: every step of the program. The
  // edges of branch arrivals come from the channelizer's request and those
  // of the operation pipeline from its stage flags.
  logic tail_request;
  logic tail_request_next;
  logic stages_busy;
  logic issue_multiply;

  assign tail_request_next = tail_start
                          || (tail_active && tail_fft && tail_step <= LAST_STEP - 6'd2);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tail_request <= 1'b0;
    end else begin
      tail_request <= tail_request_next;
    end
  end

  assign stages_busy = c1_butterfly || c1_split
                    || c2_rotate || c2_split
                    || c3_rotate || c3_split;
  assign fft_request = tail_request || stages_busy;

  // The multipliers sit in the direct-bin unit, whose clock is asked for the
  // operand load, the two products and nothing else
  assign issue_multiply = (issue_butterfly && issue_twiddle == ROTATE)
                       || (tail_split && program_pair != 4'd8);
  assign multiplier_request = issue_multiply || c1_multiply || c2_multiply;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // One issue per cycle and one write per bank and cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(stage_one) + 32'(tail_issue) <= 1)
        else $error("FFT issue collision");
      assert ((write_sum & write_lower) == '0 && (write_sum & write_rotated) == '0
              && (write_lower & write_rotated) == '0)
        else $error("FFT bank write collision");
    end
  end

endmodule
