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
  input  frame_ctx_t branch_ctx,
  input  logic       branch_fill,
  output logic       buffer_write,
  output logic [3:0] buffer_write_index,
  output logic       even_write,
  output logic [2:0] buffer_even_index,
  output logic [2:0] buffer_odd_index,
  output logic       direct_odd,
  output logic       operand_load_a,
  output logic       operand_load_b,
  output logic       operand_load_imaginary,
  output logic [1:0] operand_source,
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
  output logic       multiplier_direct,
  output logic       multiplier_swap,
  output logic       twiddle_load,
  output logic [4:0] twiddle_angle,
  output logic       multiply,
  output logic       split_load,
  output logic       split_advance,
  output logic       rotate_first,
  output logic       rotate_second,
  output logic       split_first,
  output logic       split_second,
  output logic       pair_eight,
  output logic       direct_init,
  output logic       direct_even_a,
  output logic       direct_even_b,
  output logic       direct_first,
  output logic       direct_second,
  output logic       direct_select_b,
  output logic       output_update,
  output logic       output_first,
  output logic       output_valid,
  output logic [4:0] output_index,
  output logic [1:0] output_source,
  output frame_ctx_t bin_ctx,
  output logic       bin_restart,
  output logic       bin_soon,
  output logic       fft_busy,
  output logic       fft_request
);

  localparam logic [1:0] SOURCE_BANKS = 2'd0;
  localparam logic [1:0] SOURCE_STAGE_ONE = 2'd1;
  localparam logic [1:0] SOURCE_DIRECT = 2'd2;

  localparam logic [1:0] BUTTERFLY = 2'd0;
  localparam logic [1:0] SPLIT = 2'd1;
  localparam logic [1:0] PRELOAD = 2'd2;

  localparam logic [1:0] ONE = 2'd0;
  localparam logic [1:0] MINUS_J = 2'd1;
  localparam logic [1:0] ROTATE = 2'd2;

  localparam logic [1:0] WRITE_SUM = 2'd0;
  localparam logic [1:0] WRITE_LOWER = 2'd1;
  localparam logic [1:0] WRITE_ROTATED = 2'd2;

  localparam logic [1:0] OUTPUT_LOW = 2'd0;
  localparam logic [1:0] OUTPUT_EIGHT = 2'd1;
  localparam logic [1:0] OUTPUT_HIGH = 2'd2;
  localparam logic [1:0] OUTPUT_DIRECT = 2'd3;

  // Tail steps, counted from 1 in the cycle after branch 31
  localparam logic [5:0] FIRST_SLOT_STEP = 6'd31;
  localparam logic [5:0] LAST_STEP = 6'd48;

  // Working word e lives in bank parity(e) at index e[2:0], so that the two
  // words of every butterfly lie in different banks
  function automatic logic bank_of(input logic [3:0] word);
    bank_of = ^word;
  endfunction

  // ==========================================================================
  // Frame in, from branch 0 to branch 31
  // ==========================================================================

  logic        frame_open;
  frame_ctx_t  frame_ctx;
  logic        fill_seen;
  logic        frame_restart;
  logic        frame_fft;
  logic        frame_direct;
  logic        frame_has_b;
  logic        frame_has_tones;
  logic [4:0]  frame_bin_a;
  logic [4:0]  frame_bin_b;
  logic [16:0] frame_need;
  logic        frame_start;
  logic        frame_branch;
  logic        branch_take;
  logic        tail_start;
  logic [3:0]  tone_count;
  logic [4:0]  bin_a;
  logic [4:0]  bin_b;
  logic [16:0] need;

  assign frame_start = branch_valid && branch_index == 5'd0 && !branch_fill;
  assign frame_branch = branch_valid && frame_open && branch_index != 5'd0;
  assign branch_take = frame_start || frame_branch;
  assign tail_start = frame_branch && branch_index == 5'd31;

  // Tone count, the first two tones and the bins in use, from branch 0
  always_comb begin
    tone_count = '0;
    bin_a = '0;
    bin_b = '0;
    need = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (branch_ctx.mask[tone]) begin
        if (tone_count == 4'd0) begin
          bin_a = branch_ctx.bin[tone];
        end
        if (tone_count == 4'd1) begin
          bin_b = branch_ctx.bin[tone];
        end
        if (branch_ctx.bin[tone] >= 5'd1 && branch_ctx.bin[tone] <= 5'd15) begin
          need[branch_ctx.bin[tone]] = 1'b1;
        end
        tone_count = tone_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (branch_valid && branch_index == 5'd0) begin
      frame_open <= !branch_fill;
    end else if (tail_start) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ctx <= '0;
      frame_fft <= 1'b0;
      frame_direct <= 1'b0;
      frame_has_b <= 1'b0;
      frame_has_tones <= 1'b0;
      frame_bin_a <= '0;
      frame_bin_b <= '0;
      frame_need <= '0;
    end else if (frame_start) begin
      frame_ctx <= branch_ctx;
      frame_fft <= tone_count >= 4'd3;
      frame_direct <= tone_count == 4'd1 || tone_count == 4'd2;
      frame_has_b <= tone_count == 4'd2;
      frame_has_tones <= tone_count != 4'd0;
      frame_bin_a <= bin_a;
      frame_bin_b <= bin_b;
      frame_need <= need;
    end
  end

  // ==========================================================================
  // Tail, from branch 31 to the last bin slot
  // ==========================================================================

  logic        tail_active;
  logic [5:0]  tail_step;
  logic        tail_fft;
  logic        tail_direct;
  logic [16:0] tail_need;
  logic [4:0]  tail_bin_a;
  logic        tail_end;

  assign tail_end = tail_active && tail_step == LAST_STEP;

  // The tail counter runs on the trunk, because the unit's own clock stops
  // while a direct-bin frame waits for its bin slots
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_step <= '0;
    end else if (tail_start) begin
      tail_active <= 1'b1;
      tail_step <= 6'd1;
    end else if (tail_end) begin
      tail_active <= 1'b0;
    end else if (tail_active) begin
      tail_step <= tail_step + 6'd1;
    end
  end

  // First frame with bins after a history fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_seen <= 1'b0;
      frame_restart <= 1'b0;
    end else if (branch_valid && branch_index == 5'd0) begin
      fill_seen <= branch_fill;
      frame_restart <= fill_seen & !branch_fill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_restart <= 1'b0;
    end else if (tail_start) begin
      bin_restart <= frame_restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ctx <= '0;
      tail_fft <= 1'b0;
      tail_direct <= 1'b0;
      tail_need <= '0;
      tail_bin_a <= '0;
    end else if (tail_start) begin
      bin_ctx <= frame_ctx;
      tail_fft <= frame_fft;
      tail_direct <= frame_direct;
      tail_need <= frame_need;
      tail_bin_a <= frame_bin_a;
    end
  end

  // ==========================================================================
  // Issue: stage 1 and direct steps with the branches, then the program
  // ==========================================================================

  logic       stage_one;
  logic       direct_start;
  logic       direct_step;
  logic [2:0] stage_one_n;
  logic [4:0] direct_n;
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

  assign stage_one = frame_branch && frame_fft && branch_index >= 5'd17 && branch_index[0];
  assign direct_start = frame_branch && frame_direct && branch_index == 5'd16;
  assign direct_step = frame_branch && frame_direct && branch_index >= 5'd17;
  assign stage_one_n = branch_index[3:1];
  assign direct_n = 5'd0 - branch_index;

  // The program stays at its idle word on the direct path, so that the
  // bank read ports and operand multiplexers hold still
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

  // Input buffer
  assign buffer_write = branch_take && branch_index <= 5'd15
                     && (frame_start ? branch_ctx.mask != '0 : frame_has_tones);
  assign buffer_write_index = branch_index[3:0];
  assign even_write = frame_branch && frame_fft && branch_index >= 5'd16 && !branch_index[0];
  assign buffer_even_index = stage_one ? stage_one_n : direct_n[3:1];
  assign buffer_odd_index = stage_one ? stage_one_n : direct_n[3:1];
  assign direct_odd = direct_n[0];

  // Operands
  assign operand_load_a = stage_one || direct_start || direct_step || tail_butterfly || tail_split;
  assign operand_load_b = stage_one || direct_start || direct_step || tail_butterfly || tail_preload;
  assign operand_load_imaginary = stage_one || tail_issue;
  always_comb begin
    if (tail_issue) begin
      operand_source = SOURCE_BANKS;
    end else if (stage_one) begin
      operand_source = SOURCE_STAGE_ONE;
    end else begin
      operand_source = SOURCE_DIRECT;
    end
  end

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
  assign issue_any = stage_one || tail_butterfly || tail_split || direct_start || direct_step;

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
  logic       c1_direct_init;
  logic       c1_direct;
  logic [3:0] c1_a;
  logic [3:0] c1_b;
  logic [1:0] c1_twiddle;
  logic [4:0] c1_angle;
  logic       c1_pair_eight;
  logic [4:0] c1_n;
  logic       c1_rotate;
  logic       c1_trivial;
  logic       c2_rotate;
  logic       c2_split;
  logic       c2_direct;
  logic [3:0] c2_b;
  logic [4:0] c2_n;
  logic       c2_pair_eight;
  logic       c3_rotate;
  logic       c3_split;
  logic       c3_direct;
  logic [3:0] c3_b;
  logic       c3_pair_eight;
  logic       c4_rotate;
  logic       c4_split;
  logic       c4_direct;
  logic [3:0] c4_b;
  logic       c4_pair_eight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_butterfly <= 1'b0;
      c1_split <= 1'b0;
      c1_direct_init <= 1'b0;
      c1_direct <= 1'b0;
    end else begin
      c1_butterfly <= issue_butterfly;
      c1_split <= tail_split;
      c1_direct_init <= direct_start;
      c1_direct <= direct_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_a <= '0;
      c1_b <= '0;
      c1_twiddle <= ONE;
      c1_angle <= '0;
      c1_pair_eight <= 1'b0;
      c1_n <= '0;
    end else if (issue_any) begin
      c1_a <= issue_a;
      c1_b <= issue_b;
      c1_twiddle <= issue_twiddle;
      c1_angle <= issue_angle;
      c1_pair_eight <= program_pair == 4'd8;
      c1_n <= direct_n;
    end
  end

  assign c1_rotate = c1_butterfly && c1_twiddle == ROTATE;
  assign c1_trivial = c1_butterfly && c1_twiddle != ROTATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_rotate <= 1'b0;
      c2_split <= 1'b0;
      c2_direct <= 1'b0;
      c3_rotate <= 1'b0;
      c3_split <= 1'b0;
      c3_direct <= 1'b0;
      c4_rotate <= 1'b0;
      c4_split <= 1'b0;
      c4_direct <= 1'b0;
    end else begin
      c2_rotate <= c1_rotate;
      c2_split <= c1_split;
      c2_direct <= c1_direct;
      c3_rotate <= c2_rotate;
      c3_split <= c2_split;
      c3_direct <= c2_direct;
      c4_rotate <= c3_rotate;
      c4_split <= c3_split;
      c4_direct <= c3_direct;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_b <= '0;
      c2_n <= '0;
      c2_pair_eight <= 1'b0;
    end else if (c1_rotate || c1_split || c1_direct) begin
      c2_b <= c1_b;
      c2_n <= c1_n;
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
  assign minus_j = c1_twiddle == MINUS_J;
  assign halves_used = c1_butterfly;
  assign multiplier_load = c1_rotate || (c1_split && !c1_pair_eight) || c1_direct;
  assign multiplier_direct = c1_direct;
  assign split_load = c1_split;
  assign direct_init = c1_direct_init;
  assign direct_even_a = !frame_bin_a[0];
  assign direct_even_b = !frame_bin_b[0];

  // Twiddles: the operation's own at step 1, tone b's at step 2
  logic [4:0] angle_a;
  logic [4:0] angle_b;

  assign angle_a = 5'(c1_n * frame_bin_a);
  assign angle_b = 5'(c2_n * frame_bin_b);
  assign twiddle_load = multiplier_load || (c2_direct && frame_has_b);
  always_comb begin
    if (c1_direct) begin
      twiddle_angle = angle_a;
    end else if (c2_direct) begin
      twiddle_angle = angle_b;
    end else begin
      twiddle_angle = c1_angle;
    end
  end

  // Steps 2 and 3: products, real part first
  assign multiply = c2_rotate || (c2_split && !c2_pair_eight) || c2_direct
                 || c3_rotate || (c3_split && !c3_pair_eight) || (c3_direct && frame_has_b);
  assign multiplier_swap = c2_rotate || (c2_split && !c2_pair_eight);
  assign split_advance = c2_split;

  // Steps 3 and 4: product sums
  assign rotate_first = c3_rotate;
  assign rotate_second = c4_rotate;
  assign split_first = c3_split;
  assign split_second = c4_split;
  assign pair_eight = (c3_split && c3_pair_eight) || (c4_split && c4_pair_eight);
  assign direct_first = c3_direct;
  assign direct_second = c4_direct && frame_has_b;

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
  // Bin slots: pair p in slots 2p (bin p) and 2p + 1 (bin 16 - p), bin 8 in
  // slot 16
  // ==========================================================================

  logic [5:0] slot;
  logic [4:0] slot_bin;

  assign slot = tail_step - FIRST_SLOT_STEP;
  assign slot_bin = slot[0] ? 5'd16 - 5'(slot[4:1]) : 5'(slot[4:1]);
  assign output_update = tail_active && tail_step >= FIRST_SLOT_STEP;
  assign output_first = slot == 6'd0;
  assign output_valid = slot <= 6'd16 && tail_need[slot_bin];
  assign output_index = slot_bin;
  assign direct_select_b = slot_bin != tail_bin_a;

  always_comb begin
    if (tail_direct) begin
      output_source = OUTPUT_DIRECT;
    end else if (slot[0]) begin
      output_source = OUTPUT_HIGH;
    end else if (slot == 6'd16) begin
      output_source = OUTPUT_EIGHT;
    end else begin
      output_source = OUTPUT_LOW;
    end
  end

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  logic frame_open_next;
  logic tail_active_next;

  assign frame_open_next = (branch_valid && branch_index == 5'd0) ? !branch_fill
                         : (tail_start ? 1'b0 : frame_open);
  assign tail_active_next = tail_start || (tail_active && !tail_end);

  // bin_soon asks for the canceller and tone loop clocks in the two cycles
  // before bin_first and each written bin and in its own cycle. A bin is
  // seen one step after its slot is issued.
  function automatic logic slot_event(input logic [5:0] step, input logic [16:0] need);
    logic [5:0] position;
    logic [4:0] bin;
    position = step - (FIRST_SLOT_STEP + 6'd1);
    bin = position[0] ? 5'd16 - 5'(position[4:1]) : 5'(position[4:1]);
    slot_event = position == 6'd0 || (position <= 6'd16 && need[bin]);
  endfunction

  logic [2:0] bin_ahead;

  always_comb begin
    for (int ahead = 0; ahead < 3; ahead++) begin
      bin_ahead[ahead] = tail_active && slot_event(tail_step + 6'(ahead + 1), tail_need);
    end
  end

  // Tail edges, requested two steps ahead: every step of the program on the
  // FFT path, and on both paths the slot of bin_first and of each written bin
  // and the slot after it, which clears the strobes. The edges of branch
  // arrivals come from the channelizer's request and those of the operation
  // pipeline from its stage flags.
  logic tail_request;
  logic tail_request_next;
  logic stages_busy;

  assign tail_request_next = (tail_start && frame_fft)
                          || (tail_active && tail_fft && tail_step <= LAST_STEP - 6'd2)
                          || bin_ahead[1] || bin_ahead[2];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
      bin_soon <= 1'b0;
      tail_request <= 1'b0;
    end else begin
      fft_busy <= frame_open_next || tail_active_next;
      bin_soon <= |bin_ahead;
      tail_request <= tail_request_next;
    end
  end

  assign stages_busy = c1_butterfly || c1_split || c1_direct_init || c1_direct
                    || c2_rotate || c2_split || c2_direct
                    || c3_rotate || c3_split || c3_direct;
  assign fft_request = tail_request || stages_busy;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // One issue per cycle, one write per bank and cycle, and the frame spacing
  // that lets the tail finish before the next frame's branch 16
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(stage_one) + 32'(tail_issue) + 32'(direct_start) + 32'(direct_step) <= 1)
        else $error("FFT issue collision");
      assert ((write_sum & write_lower) == '0 && (write_sum & write_rotated) == '0
              && (write_lower & write_rotated) == '0)
        else $error("FFT bank write collision");
      assert (!(tail_start && tail_active))
        else $error("FFT frame arrived before the previous tail ended");
      assert (!(frame_branch && branch_index == 5'd16 && tail_active))
        else $error("FFT branch 16 arrived during the previous tail");
    end
  end

endmodule
