// ============================================================================
// dufur_direct_slots.sv
// Frame record, tail counter and bin slots on the trunk
// ============================================================================

module dufur_direct_slots
  import dufur_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        branch_valid,
  input  logic [4:0]  branch_index,
  input  frame_ctx_t  branch_ctx,
  input  logic        branch_fill,
  input  logic        branch_fft,
  input  logic        branch_restart,
  input  logic [39:0] pair_low,
  input  logic [39:0] pair_eight,
  input  logic [39:0] pair_high,
  input  logic [39:0] direct_word,
  output logic        frame_open,
  output logic        tail_active,
  output logic [5:0]  tail_step,
  output logic        tail_fft,
  output logic        select_b,
  output logic        bin_first,
  output logic        bin_valid,
  output logic [4:0]  bin_index,
  output logic [19:0] bin_re,
  output logic [19:0] bin_im,
  output frame_ctx_t  bin_ctx,
  output logic        bin_restart,
  output logic        bin_soon,
  output logic        first_soon,
  output logic        fft_busy
);

  localparam logic [1:0] OUTPUT_LOW = 2'd0;
  localparam logic [1:0] OUTPUT_EIGHT = 2'd1;
  localparam logic [1:0] OUTPUT_HIGH = 2'd2;
  localparam logic [1:0] OUTPUT_DIRECT = 2'd3;

  // Tail steps, counted from 1 in the cycle after branch 31
  localparam logic [5:0] FIRST_SLOT_STEP = 6'd31;
  localparam logic [5:0] LAST_STEP = 6'd48;

  // ==========================================================================
  // Frame record and tail
  // ==========================================================================

  // These registers run on the trunk, so that a frame with no tone still
  // writes bin_first and a path whose branch is stopped keeps its slots
  logic tail_start;
  logic tail_end;

  assign tail_start = branch_valid && frame_open && branch_index == 5'd31;
  assign tail_end = tail_active && tail_step == LAST_STEP;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (branch_valid && branch_index == 5'd0) begin
      frame_open <= !branch_fill;
    end else if (tail_start) begin
      frame_open <= 1'b0;
    end
  end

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

  // The path and context of the frame hold through its slots, while the
  // next frame's branches arrive on either path
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tail_fft <= 1'b0;
      bin_ctx <= '0;
      bin_restart <= 1'b0;
    end else if (tail_start) begin
      tail_fft <= branch_fft;
      bin_ctx <= branch_ctx;
      bin_restart <= branch_restart;
    end
  end

  // ==========================================================================
  // Bins in use and the first tone's bin
  // ==========================================================================

  logic [16:0] need;
  logic [3:0]  tone_count;
  logic [4:0]  bin_a;

  always_comb begin
    need = '0;
    tone_count = '0;
    bin_a = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (bin_ctx.mask[tone]) begin
        if (tone_count == 4'd0) begin
          bin_a = bin_ctx.bin[tone];
        end
        if (bin_ctx.bin[tone] >= 5'd1 && bin_ctx.bin[tone] <= 5'd15) begin
          need[bin_ctx.bin[tone]] = 1'b1;
        end
        tone_count = tone_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Bin slots: pair p in slots 2p (bin p) and 2p + 1 (bin 16 - p), bin 8 in
  // slot 16
  // ==========================================================================

  logic [5:0] slot;
  logic [4:0] slot_bin;
  logic       output_update;
  logic       output_first;
  logic       output_valid;
  logic [1:0] output_source;

  assign slot = tail_step - FIRST_SLOT_STEP;
  assign slot_bin = slot[0] ? 5'd16 - 5'(slot[4:1]) : 5'(slot[4:1]);
  assign output_update = tail_active && tail_step >= FIRST_SLOT_STEP;
  assign output_first = slot == 6'd0;
  assign output_valid = slot <= 6'd16 && need[slot_bin];
  assign select_b = slot_bin != bin_a;

  // The one multiplexer of the two paths
  always_comb begin
    if (!tail_fft) begin
      output_source = OUTPUT_DIRECT;
    end else if (slot[0]) begin
      output_source = OUTPUT_HIGH;
    end else if (slot == 6'd16) begin
      output_source = OUTPUT_EIGHT;
    end else begin
      output_source = OUTPUT_LOW;
    end
  end

  dufur_fft_output u_output (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .update      (output_update),
    .first       (output_first),
    .valid       (output_valid),
    .index       (slot_bin),
    .source      (output_source),
    .pair_low    (pair_low),
    .pair_eight  (pair_eight),
    .pair_high   (pair_high),
    .direct_word (direct_word),
    .bin_first   (bin_first),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_re      (bin_re),
    .bin_im      (bin_im)
  );

  // ==========================================================================
  // Requests and busy flag
  // ==========================================================================

  // bin_soon asks for the canceller clock in the two cycles before bin_first
  // and each written bin and in its own cycle, first_soon for the tone loop
  // in the cycle before bin_first. A bin is seen one step after its slot.
  function automatic logic slot_event(input logic [5:0] step, input logic [16:0] used);
    logic [5:0] position;
    logic [4:0] bin;
    position = step - (FIRST_SLOT_STEP + 6'd1);
    bin = position[0] ? 5'd16 - 5'(position[4:1]) : 5'(position[4:1]);
    slot_event = position == 6'd0 || (position <= 6'd16 && used[bin]);
  endfunction

  logic [2:0] bin_ahead;
  logic       frame_open_next;
  logic       tail_active_next;

  always_comb begin
    for (int ahead = 0; ahead < 3; ahead++) begin
      bin_ahead[ahead] = tail_active && slot_event(tail_step + 6'(ahead + 1), need);
    end
  end

  assign frame_open_next = (branch_valid && branch_index == 5'd0) ? !branch_fill
                         : (tail_start ? 1'b0 : frame_open);
  assign tail_active_next = tail_start || (tail_active && !tail_end);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bin_soon <= 1'b0;
      first_soon <= 1'b0;
      fft_busy <= 1'b0;
    end else begin
      bin_soon <= |bin_ahead;
      first_soon <= tail_active && tail_step == FIRST_SLOT_STEP - 6'd1;
      fft_busy <= frame_open_next || tail_active_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Exactly one bin_first per frame, between its branch 31 and its last slot.
  // The flag feeds nothing but the checks.
  logic first_owed;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_owed <= 1'b0;
    end else if (tail_start) begin
      first_owed <= 1'b1;
    end else if (bin_first) begin
      first_owed <= 1'b0;
    end
  end

  one_first_per_frame: assert property (@(posedge clk_core) disable iff (!rst_n)
      bin_first |-> first_owed)
    else $error("bin_first without a frame that owes one");
  first_before_last_slot: assert property (@(posedge clk_core) disable iff (!rst_n)
      tail_end |-> !first_owed)
    else $error("frame ended its slots without bin_first");

  // Frame spacing that lets a tail end before the next frame's multiplier
  // work, on either path
  tail_overlap: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(tail_start && tail_active))
    else $error("frame arrived before the previous tail ended");
  branch_sixteen_in_tail: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(branch_valid && frame_open && branch_index == 5'd16 && tail_active))
    else $error("branch 16 arrived during the previous tail");

endmodule
