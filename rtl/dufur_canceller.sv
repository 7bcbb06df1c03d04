// ============================================================================
// dufur_canceller.sv
// Bin buffer, tone issue, leakage cancellation and state read
// ============================================================================

module dufur_canceller
  import dufur_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Bins from the split stage
  input  logic               bin_first,
  input  logic               bin_valid,
  input  logic [4:0]         bin_index,
  input  logic signed [19:0] bin_re,
  input  logic signed [19:0] bin_im,
  input  frame_ctx_t         bin_ctx,
  input  logic               bin_restart,

  // Configuration
  input  logic               cfg_adapt,
  input  logic [15:0]        cfg_cancel_gain,

  // Tone state, port A of u_tone0 and u_tone1
  output logic               tone_read_enable,
  output logic [7:0]         tone_read_address,
  input  logic [63:0]        tone_read_data,

  // To the tone loop
  output logic               frame_start,
  output frame_ctx_t         frame_ctx,
  output logic [3:0]         amplitude_shift,
  output logic               cancel_valid,
  output logic [2:0]         cancel_tone,
  output logic               cancel_first,
  output logic               cancel_second,
  output logic               cancel_last,
  output logic signed [22:0] cancel_re,
  output logic signed [22:0] cancel_im,
  output logic [63:0]        state_data,
  output logic [7:0]         bin_written,

  // Predicted phasor from the tone loop
  input  logic               phasor_valid,
  input  logic [2:0]         phasor_tone,
  input  logic signed [21:0] phasor_re,
  input  logic signed [21:0] phasor_im,

  output logic               cnl_busy,
  output logic               cancel_soon
);

  // ==========================================================================
  // Frame context, first frames and configuration, taken at bin_first
  // ==========================================================================

  logic [7:0] first;
  logic [7:0] second;
  logic [7:0] first_next;
  logic [7:0] second_next;
  logic       adapt;
  logic [3:0] weight_shift;

  // The context of the previous frame still holds its mask at bin_first
  assign first_next  = bin_ctx.mask & (bin_restart ? 8'hFF : ~frame_ctx.mask);
  assign second_next = bin_ctx.mask & first & ~first_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ctx       <= '0;
      first           <= '0;
      second          <= '0;
      adapt           <= 1'b0;
      weight_shift    <= CANCEL_GAIN_RESET[3:0];
      amplitude_shift <= CANCEL_GAIN_RESET[7:4];
    end else if (bin_first) begin
      frame_ctx       <= bin_ctx;
      first           <= first_next;
      second          <= second_next;
      adapt           <= cfg_adapt;
      weight_shift    <= cfg_cancel_gain[3:0];
      amplitude_shift <= cfg_cancel_gain[7:4];
    end
  end

  assign frame_start = bin_first;

  // ==========================================================================
  // Tone issue
  // ==========================================================================

  logic [7:0] bin_write;
  logic       active;
  logic       waiting;
  logic       issue_valid;
  logic [2:0] issue_tone;
  logic [7:0] issue_select;
  logic [7:0] issue_lower;
  logic [7:0] issue_upper;
  logic       issue_last;

  dufur_cnl_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_first    (bin_first),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .mask         (frame_ctx.mask),
    .tone_bin     (frame_ctx.bin),
    .bin_write    (bin_write),
    .active       (active),
    .waiting      (waiting),
    .issue_valid  (issue_valid),
    .issue_tone   (issue_tone),
    .issue_select (issue_select),
    .issue_lower  (issue_lower),
    .issue_upper  (issue_upper),
    .issue_last   (issue_last)
  );

  assign bin_written = bin_write;

  // ==========================================================================
  // Bin buffer, one entry per tone
  // ==========================================================================

  logic signed [19:0] entry_re [8];
  logic signed [19:0] entry_im [8];

  for (genvar t = 0; t < 8; t++) begin : entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_re[t] <= '0;
        entry_im[t] <= '0;
      end else if (bin_write[t]) begin
        entry_re[t] <= bin_re;
        entry_im[t] <= bin_im;
      end
    end
  end

  // ==========================================================================
  // Predicted phasor of each tone for its next frame
  // ==========================================================================

  logic signed [21:0] phasor_store_re [8];
  logic signed [21:0] phasor_store_im [8];

  for (genvar t = 0; t < 8; t++) begin : phasor
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor_store_re[t] <= '0;
        phasor_store_im[t] <= '0;
      end else if (phasor_valid && phasor_tone == 3'(t)) begin
        phasor_store_re[t] <= phasor_re;
        phasor_store_im[t] <= phasor_im;
      end
    end
  end

  // ==========================================================================
  // Tone tags down the pipeline
  // ==========================================================================

  typedef struct packed {
    logic [2:0] tone;
    logic       first;
    logic       second;
    logic       last;
    logic       adapt_lower;
    logic       adapt_upper;
  } tag_t;

  tag_t       issue_tag;
  logic       tag_valid [1:5];
  tag_t       tag [1:5];
  logic [7:0] stage_select;
  logic [7:0] stage_upper;
  logic       track;

  assign track = ~first[issue_tone] & ~second[issue_tone] & adapt;

  always_comb begin
    issue_tag.tone        = issue_tone;
    issue_tag.first       = first[issue_tone];
    issue_tag.second      = second[issue_tone];
    issue_tag.last        = issue_last;
    issue_tag.adapt_lower = track & |issue_lower;
    issue_tag.adapt_upper = track & |issue_upper;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue_valid;
      for (int k = 2; k <= 5; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        tag[k] <= '0;
      end
      stage_select <= '0;
      stage_upper  <= '0;
    end else begin
      if (issue_valid) begin
        tag[1]       <= issue_tag;
        stage_select <= issue_select;
        stage_upper  <= issue_upper;
      end
      for (int k = 2; k <= 5; k++) begin
        if (tag_valid[k-1]) begin
          tag[k] <= tag[k-1];
        end
      end
    end
  end

  // ==========================================================================
  // Operands: lower neighbour in the issue cycle, upper in the next
  // ==========================================================================

  logic               fetch_lower;
  logic               fetch_upper;
  logic [7:0]         neighbour_select;
  logic signed [19:0] neighbour_re;
  logic signed [19:0] neighbour_im;
  logic signed [9:0]  weight_re;
  logic signed [9:0]  weight_im;

  assign fetch_lower      = issue_valid;
  assign fetch_upper      = tag_valid[1];
  assign neighbour_select = fetch_lower ? issue_lower : stage_upper;

  always_comb begin
    neighbour_re = '0;
    neighbour_im = '0;
    for (int t = 0; t < 8; t++) begin
      neighbour_re = neighbour_re | ({20{neighbour_select[t]}} & entry_re[t]);
      neighbour_im = neighbour_im | ({20{neighbour_select[t]}} & entry_im[t]);
    end
  end

  logic               operand_valid;
  logic               operand_side;
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic signed [9:0]  operand_weight_re;
  logic signed [9:0]  operand_weight_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_lower | fetch_upper;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_side      <= 1'b0;
      operand_re        <= '0;
      operand_im        <= '0;
      operand_weight_re <= '0;
      operand_weight_im <= '0;
    end else if (fetch_lower | fetch_upper) begin
      operand_side      <= fetch_upper;
      operand_re        <= neighbour_re;
      operand_im        <= neighbour_im;
      operand_weight_re <= weight_re;
      operand_weight_im <= weight_im;
    end
  end

  // ==========================================================================
  // Own bin and 4 (b - h), fetched one cycle after issue
  // ==========================================================================

  logic signed [19:0] own_re;
  logic signed [19:0] own_im;
  logic signed [21:0] predicted_re;
  logic signed [21:0] predicted_im;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;

  always_comb begin
    own_re       = '0;
    own_im       = '0;
    predicted_re = '0;
    predicted_im = '0;
    for (int t = 0; t < 8; t++) begin
      own_re       = own_re | ({20{stage_select[t]}} & entry_re[t]);
      own_im       = own_im | ({20{stage_select[t]}} & entry_im[t]);
      predicted_re = predicted_re | ({22{stage_select[t]}} & phasor_store_re[t]);
      predicted_im = predicted_im | ({22{stage_select[t]}} & phasor_store_im[t]);
    end
  end

  assign difference_re = 23'(own_re) - 23'(predicted_re);
  assign difference_im = 23'(own_im) - 23'(predicted_im);

  logic signed [19:0] own_stage_re;
  logic signed [19:0] own_stage_im;
  logic signed [24:0] error_base_re;
  logic signed [24:0] error_base_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_stage_re  <= '0;
      own_stage_im  <= '0;
      error_base_re <= '0;
      error_base_im <= '0;
    end else if (tag_valid[1]) begin
      own_stage_re  <= own_re;
      own_stage_im  <= own_im;
      error_base_re <= 25'(difference_re) <<< 2;
      error_base_im <= 25'(difference_im) <<< 2;
    end
  end

  // ==========================================================================
  // Leak products, truncated to sixteenths of a bin LSB
  // ==========================================================================

  logic signed [29:0] full_rr;
  logic signed [29:0] full_ii;
  logic signed [29:0] full_ri;
  logic signed [29:0] full_ir;

  assign full_rr = operand_weight_re * operand_re;
  assign full_ii = operand_weight_im * operand_im;
  assign full_ri = operand_weight_re * operand_im;
  assign full_ir = operand_weight_im * operand_re;

  logic               product_valid;
  logic               product_side;
  logic signed [11:0] product_rr;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_ri;
  logic signed [11:0] product_ir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_side <= 1'b0;
      product_rr   <= '0;
      product_ii   <= '0;
      product_ri   <= '0;
      product_ir   <= '0;
    end else if (operand_valid) begin
      product_side <= operand_side;
      product_rr   <= full_rr[29:18];
      product_ii   <= full_ii[29:18];
      product_ri   <= full_ri[29:18];
      product_ir   <= full_ir[29:18];
    end
  end

  logic signed [12:0] complex_re;
  logic signed [12:0] complex_im;

  assign complex_re = 13'(product_rr) - 13'(product_ii);
  assign complex_im = 13'(product_ri) + 13'(product_ir);

  logic signed [12:0] lower_re;
  logic signed [12:0] lower_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_re <= '0;
      lower_im <= '0;
    end else if (product_valid & ~product_side) begin
      lower_re <= complex_re;
      lower_im <= complex_im;
    end
  end

  // ==========================================================================
  // Cancelled bin and decision-directed error, quarter LSB
  // ==========================================================================

  logic signed [13:0] total_re;
  logic signed [13:0] total_im;
  logic signed [11:0] leak_re;
  logic signed [11:0] leak_im;
  logic signed [22:0] cancelled_re;
  logic signed [22:0] cancelled_im;

  assign total_re     = 14'(lower_re) + 14'(complex_re);
  assign total_im     = 14'(lower_im) + 14'(complex_im);
  assign leak_re      = total_re[13:2];
  assign leak_im      = total_im[13:2];
  assign cancelled_re = (23'(own_stage_re) <<< 2) - 23'(leak_re);
  assign cancelled_im = (23'(own_stage_im) <<< 2) - 23'(leak_im);

  logic signed [24:0] error_re;
  logic signed [24:0] error_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_re <= '0;
      cancel_im <= '0;
      error_re  <= '0;
      error_im  <= '0;
    end else if (product_valid & product_side) begin
      cancel_re <= cancelled_re;
      cancel_im <= cancelled_im;
      error_re  <= error_base_re - 25'(leak_re);
      error_im  <= error_base_im - 25'(leak_im);
    end
  end

  assign cancel_valid  = tag_valid[4];
  assign cancel_tone   = tag[4].tone;
  assign cancel_first  = tag[4].first;
  assign cancel_second = tag[4].second;
  assign cancel_last   = tag[4].last;

  // ==========================================================================
  // Neighbour exponent and mantissa for the weight update
  // ==========================================================================

  logic [18:0]        spread;
  logic [4:0]         exponent;
  logic signed [19:0] normal_re;
  logic signed [19:0] normal_im;

  assign spread = (operand_re[18:0] ^ {19{operand_re[19]}}) | (operand_im[18:0] ^ {19{operand_im[19]}});

  always_comb begin
    exponent = '0;
    for (int i = 0; i < 19; i++) begin
      if (spread[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign normal_re = operand_re <<< (5'd18 - exponent);
  assign normal_im = operand_im <<< (5'd18 - exponent);

  logic               norm_valid;
  logic               norm_side;
  logic [4:0]         norm_exponent;
  logic signed [8:0]  norm_mantissa_re;
  logic signed [8:0]  norm_mantissa_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_side        <= 1'b0;
      norm_exponent    <= '0;
      norm_mantissa_re <= '0;
      norm_mantissa_im <= '0;
    end else if (operand_valid) begin
      norm_side        <= operand_side;
      norm_exponent    <= exponent;
      norm_mantissa_re <= normal_re[19:11];
      norm_mantissa_im <= normal_im[19:11];
    end
  end

  // Each side is kept two cycles for its update job
  logic [4:0]        lower_exponent;
  logic signed [8:0] lower_mantissa_re;
  logic signed [8:0] lower_mantissa_im;
  logic [4:0]        upper_exponent;
  logic signed [8:0] upper_mantissa_re;
  logic signed [8:0] upper_mantissa_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_exponent    <= '0;
      lower_mantissa_re <= '0;
      lower_mantissa_im <= '0;
    end else if (norm_valid & ~norm_side) begin
      lower_exponent    <= norm_exponent;
      lower_mantissa_re <= norm_mantissa_re;
      lower_mantissa_im <= norm_mantissa_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_exponent    <= '0;
      upper_mantissa_re <= '0;
      upper_mantissa_im <= '0;
    end else if (norm_valid & norm_side) begin
      upper_exponent    <= norm_exponent;
      upper_mantissa_re <= norm_mantissa_re;
      upper_mantissa_im <= norm_mantissa_im;
    end
  end

  // ==========================================================================
  // Weights and their update, lower side in I + 4 and upper in I + 5
  // ==========================================================================

  logic       job_lower;
  logic       job_upper;
  logic       weights_busy;
  logic [7:0] weight_clear;

  assign job_lower    = tag_valid[4] & tag[4].adapt_lower;
  assign job_upper    = tag_valid[5] & tag[5].adapt_upper;
  assign weight_clear = {8{bin_first}} & first_next;

  dufur_cnl_weights u_weights (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (weight_clear),
    .fetch_tone      (fetch_lower ? issue_tone : tag[1].tone),
    .fetch_side      (~fetch_lower),
    .fetch_re        (weight_re),
    .fetch_im        (weight_im),
    .job_valid       (job_lower | job_upper),
    .job_tone        (job_lower ? tag[4].tone : tag[5].tone),
    .job_side        (~job_lower),
    .job_error_re    (error_re),
    .job_error_im    (error_im),
    .job_exponent    (job_lower ? lower_exponent : upper_exponent),
    .job_mantissa_re (job_lower ? lower_mantissa_re : upper_mantissa_re),
    .job_mantissa_im (job_lower ? lower_mantissa_im : upper_mantissa_im),
    .gain_shift      (weight_shift),
    .busy            (weights_busy)
  );

  // ==========================================================================
  // State read, words 0 and 1 in I + 11 and I + 12
  // ==========================================================================

  logic [6:10]      read_request;
  logic [2:0]       read_tone [6:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
    end else begin
      read_request[6] <= tag_valid[5] & ~tag[5].first;
      for (int k = 7; k <= 10; k++) begin
        read_request[k] <= read_request[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 6; k <= 10; k++) begin
        read_tone[k] <= '0;
      end
    end else begin
      if (tag_valid[5]) begin
        read_tone[6] <= tag[5].tone;
      end
      for (int k = 7; k <= 10; k++) begin
        if (read_request[k-1]) begin
          read_tone[k] <= read_tone[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_read_enable <= 1'b0;
    end else begin
      tone_read_enable <= read_request[10] | (tone_read_enable & ~tone_read_address[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_read_address <= '0;
    end else if (read_request[10]) begin
      tone_read_address <= {4'h0, read_tone[10], 1'b0};
    end else if (tone_read_enable & ~tone_read_address[0]) begin
      tone_read_address[0] <= 1'b1;
    end
  end

  assign state_data = tone_read_data;

  // ==========================================================================
  // Clock request
  // ==========================================================================

  logic stages_busy;

  always_comb begin
    stages_busy = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      stages_busy = stages_busy | tag_valid[k];
    end
  end

  // A tone whose bin is still to come needs no clock, since bin_soon brings
  // it back for the write. A written tone that waits for issue keeps it.
  assign cnl_busy = waiting | issue_valid | stages_busy | operand_valid | product_valid |
                    norm_valid | weights_busy | |read_request | tone_read_enable;

  // The tone loop's own request, for the edge that takes a cancelled bin and
  // the next one, which passes it on before the tone loop's busy flag holds
  // its clock
  assign cancel_soon = tag_valid[3] | tag_valid[4];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every tone of a frame is issued before the next frame starts
  assert property (@(posedge clk) disable iff (!rst_n) bin_first |-> !active && !issue_valid)
    else $error("bin_first while tones of the previous frame wait");

endmodule
