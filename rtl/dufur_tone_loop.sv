// ============================================================================
// dufur_tone_loop.sv
// CORDIC angle, PI filter, NCO, fringe count and state write
// ============================================================================

module dufur_tone_loop
  import dufur_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        cfg_loop_gain,

  // From the canceller
  input  logic               frame_start,
  input  frame_ctx_t         frame_ctx,
  input  logic [3:0]         amplitude_shift,
  input  logic               cancel_valid,
  input  logic [2:0]         cancel_tone,
  input  logic               cancel_first,
  input  logic               cancel_second,
  input  logic               cancel_last,
  input  logic signed [22:0] cancel_re,
  input  logic signed [22:0] cancel_im,
  input  logic [63:0]        state_data,
  input  logic [7:0]         bin_written,

  // Predicted phasor to the canceller
  output logic               phasor_valid,
  output logic [2:0]         phasor_tone,
  output logic signed [21:0] phasor_re,
  output logic signed [21:0] phasor_im,

  // Tone state, port B of u_tone0 and u_tone1
  output logic               tone_write_enable,
  output logic [7:0]         tone_write_address,
  output logic [63:0]        tone_write_data,

  // Phase records
  output logic               phase_valid,
  output logic [2:0]         phase_tone,
  output logic [47:0]        phase_value,
  output logic               phase_done,
  output frame_ctx_t         phase_ctx,

  output logic               tlp_busy,
  output logic               phasor_soon
);

  localparam logic [15:0] AMPLITUDE_SCALE = 16'd24167;

  // ==========================================================================
  // Loop gains, sampled per frame
  // ==========================================================================

  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_shift <= LOOP_GAIN_RESET[3:0];
      integral_shift     <= LOOP_GAIN_RESET[7:4];
    end else if (frame_start) begin
      proportional_shift <= cfg_loop_gain[3:0];
      integral_shift     <= cfg_loop_gain[7:4];
    end
  end

  // ==========================================================================
  // CORDIC input: cancelled bin, or the rotation of the next prediction
  // ==========================================================================

  // Rotation requests from the NCO stage, and its one-cycle skid
  logic               nco_valid;
  logic [2:0]         nco_tone;
  logic [19:0]        nco_angle;
  logic [21:0]        nco_amplitude;
  logic               skid_valid;
  logic [2:0]         skid_tone;
  logic [19:0]        skid_angle;
  logic [21:0]        skid_amplitude;

  logic               rotation_request;
  logic [2:0]         rotation_tone;
  logic [19:0]        rotation_angle;
  logic signed [24:0] rotation_amplitude;

  assign rotation_request   = skid_valid | nco_valid;
  assign rotation_tone      = skid_valid ? skid_tone : nco_tone;
  assign rotation_angle     = skid_valid ? skid_angle : nco_angle;
  assign rotation_amplitude = skid_valid ? {3'b000, skid_amplitude} : {3'b000, nco_amplitude};

  // Vectoring pre-rotation into the right half-plane
  logic signed [24:0] vector_x;
  logic signed [24:0] vector_y;
  logic               vector_negative;

  assign vector_x        = 25'(cancel_re);
  assign vector_y        = 25'(cancel_im);
  assign vector_negative = cancel_re[22];

  // Rotation pre-rotation by the top two bits of the angle
  logic signed [24:0] rotate_x;
  logic signed [24:0] rotate_y;

  always_comb begin
    case (rotation_angle[19:18])
      2'd0: begin
        rotate_x = rotation_amplitude;
        rotate_y = '0;
      end
      2'd1: begin
        rotate_x = '0;
        rotate_y = rotation_amplitude;
      end
      2'd2: begin
        rotate_x = -rotation_amplitude;
        rotate_y = '0;
      end
      default: begin
        rotate_x = '0;
        rotate_y = -rotation_amplitude;
      end
    endcase
  end

  logic               start_valid;
  logic               start_rotate;
  logic signed [24:0] start_x;
  logic signed [24:0] start_y;
  logic [19:0]        start_z;
  logic [5:0]         start_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= cancel_valid | rotation_request;
    end
  end

  // A vectoring takes the input first, a rotation waits one cycle at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_rotate <= 1'b0;
      start_x      <= '0;
      start_y      <= '0;
      start_z      <= '0;
      start_tag    <= '0;
    end else if (cancel_valid) begin
      start_rotate <= 1'b0;
      start_x      <= vector_negative ? -vector_x : vector_x;
      start_y      <= vector_negative ? -vector_y : vector_y;
      start_z      <= vector_negative ? 20'h80000 : 20'h00000;
      start_tag    <= {cancel_tone, cancel_first, cancel_second, cancel_last};
    end else if (rotation_request) begin
      start_rotate <= 1'b1;
      start_x      <= rotate_x;
      start_y      <= rotate_y;
      start_z      <= {2'b00, rotation_angle[17:0]};
      start_tag    <= {rotation_tone, 3'b000};
    end
  end

  logic               cordic_valid;
  logic               cordic_rotate;
  logic signed [24:0] cordic_x;
  logic signed [24:0] cordic_y;
  logic [19:0]        cordic_z;
  logic [5:0]         cordic_tag;
  logic               cordic_busy;

  dufur_tlp_cordic #(
    .TAG_WIDTH (6)
  ) u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (start_valid),
    .in_rotate  (start_rotate),
    .in_x       (start_x),
    .in_y       (start_y),
    .in_z       (start_z),
    .in_tag     (start_tag),
    .out_valid  (cordic_valid),
    .out_rotate (cordic_rotate),
    .out_x      (cordic_x),
    .out_y      (cordic_y),
    .out_z      (cordic_z),
    .out_tag    (cordic_tag),
    .busy       (cordic_busy)
  );

  // ==========================================================================
  // Predicted phasor, rounded to bin LSB
  // ==========================================================================

  logic signed [24:0] phasor_x_rounded;
  logic signed [24:0] phasor_y_rounded;

  assign phasor_x_rounded = (cordic_x + 25'sd2) >>> 2;
  assign phasor_y_rounded = (cordic_y + 25'sd2) >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_valid <= 1'b0;
    end else begin
      phasor_valid <= cordic_valid & cordic_rotate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_tone <= '0;
      phasor_re   <= '0;
      phasor_im   <= '0;
    end else if (cordic_valid & cordic_rotate) begin
      phasor_tone <= cordic_tag[5:3];
      phasor_re   <= phasor_x_rounded[21:0];
      phasor_im   <= phasor_y_rounded[21:0];
    end
  end

  // ==========================================================================
  // Phase error and amplitude scaling, state word 0 in the read register
  // ==========================================================================

  logic        measure_valid;
  logic [2:0]  measure_tone;
  logic        measure_first;
  logic        measure_second;
  logic        measure_last;
  logic [19:0] measure_angle;
  logic [31:0] measure_predicted;
  logic [19:0] measure_error;
  logic [39:0] measure_product;

  assign measure_valid     = cordic_valid & ~cordic_rotate;
  assign measure_tone      = cordic_tag[5:3];
  assign measure_first     = cordic_tag[2];
  assign measure_second    = cordic_tag[1];
  assign measure_last      = cordic_tag[0];
  assign measure_angle     = cordic_z;
  assign measure_predicted = measure_first ? {measure_angle, 12'h000} : state_data[31:0];
  assign measure_error     = measure_angle - measure_predicted[31:12];
  assign measure_product   = cordic_x[23:0] * AMPLITUDE_SCALE;

  logic               filter_valid;
  logic [2:0]         filter_tone;
  logic               filter_first;
  logic               filter_second;
  logic               filter_last;
  logic signed [19:0] filter_error;
  logic [31:0]        filter_measured;
  logic [31:0]        filter_predicted;
  logic signed [31:0] filter_frequency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_tone      <= '0;
      filter_first     <= 1'b0;
      filter_second    <= 1'b0;
      filter_last      <= 1'b0;
      filter_error     <= '0;
      filter_measured  <= '0;
      filter_predicted <= '0;
      filter_frequency <= '0;
    end else if (measure_valid) begin
      filter_tone      <= measure_tone;
      filter_first     <= measure_first;
      filter_second    <= measure_second;
      filter_last      <= measure_last;
      filter_error     <= measure_error;
      filter_measured  <= measure_product[37:6];
      filter_predicted <= measure_predicted;
      filter_frequency <= measure_first ? 32'sd0 : state_data[63:32];
    end
  end

  // ==========================================================================
  // PI filter and amplitude update, state word 1 in the read register
  // ==========================================================================

  logic [3:0]         kp;
  logic [3:0]         ki;
  logic signed [31:0] error_wide;
  logic signed [31:0] proportional;
  logic signed [31:0] integral;
  logic signed [33:0] phase_sum;
  logic signed [32:0] frequency_sum;
  logic signed [31:0] frequency_next;
  logic [31:0]        amplitude_read;
  logic signed [32:0] amplitude_difference;

  // The second frame takes the measured step whole
  assign kp             = filter_second ? 4'd0 : proportional_shift;
  assign ki             = filter_second ? 4'd0 : integral_shift;
  assign error_wide     = {filter_error, 12'h000};
  assign proportional   = error_wide >>> kp;
  assign integral       = error_wide >>> ki;
  assign phase_sum      = $signed({2'b00, filter_predicted}) + 34'(proportional);
  assign frequency_sum  = 33'(filter_frequency) + 33'(integral);

  always_comb begin
    if (frequency_sum > 33'sh0_7FFF_FFFF) begin
      frequency_next = 32'sh7FFF_FFFF;
    end else if (frequency_sum < -33'sh0_8000_0000) begin
      frequency_next = -32'sh8000_0000;
    end else begin
      frequency_next = frequency_sum[31:0];
    end
  end

  // A first frame starts from the measured amplitude
  assign amplitude_read       = filter_first ? filter_measured : state_data[63:32];
  assign amplitude_difference = $signed({1'b0, filter_measured}) - $signed({1'b0, amplitude_read});

  logic               nco_stage_valid;
  logic [2:0]         nco_stage_tone;
  logic               nco_stage_last;
  logic [31:0]        nco_phase;
  logic signed [1:0]  nco_carry;
  logic signed [31:0] nco_frequency;
  logic [31:0]        nco_amplitude_old;
  logic signed [32:0] nco_amplitude_difference;
  logic [31:0]        nco_fringe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_stage_valid <= 1'b0;
    end else begin
      nco_stage_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_stage_tone           <= '0;
      nco_stage_last           <= 1'b0;
      nco_phase                <= '0;
      nco_carry                <= '0;
      nco_frequency            <= '0;
      nco_amplitude_old        <= '0;
      nco_amplitude_difference <= '0;
      nco_fringe               <= '0;
    end else if (filter_valid) begin
      nco_stage_tone           <= filter_tone;
      nco_stage_last           <= filter_last;
      nco_phase                <= phase_sum[31:0];
      nco_carry                <= phase_sum[33:32];
      nco_frequency            <= frequency_next;
      nco_amplitude_old        <= amplitude_read;
      nco_amplitude_difference <= amplitude_difference;
      nco_fringe               <= filter_first ? 32'h0000_0000 : state_data[31:0];
    end
  end

  // ==========================================================================
  // NCO advance and fringe count of the new phase
  // ==========================================================================

  logic signed [33:0] next_sum;
  logic [31:0]        fringe_phase;
  logic signed [32:0] amplitude_step;
  logic [31:0]        amplitude_next;

  assign next_sum       = $signed({2'b00, nco_phase}) + 34'(nco_frequency);
  assign fringe_phase   = nco_fringe + 32'(nco_carry);
  assign amplitude_step = nco_amplitude_difference >>> amplitude_shift;
  assign amplitude_next = nco_amplitude_old + amplitude_step[31:0];

  logic               record_valid;
  logic [2:0]         record_tone;
  logic               record_last;
  logic [31:0]        record_fringe;
  logic signed [1:0]  record_carry;
  logic [15:0]        record_fraction;
  logic [31:0]        record_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= nco_stage_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_tone      <= '0;
      record_last      <= 1'b0;
      record_fringe    <= '0;
      record_carry     <= '0;
      record_fraction  <= '0;
      record_amplitude <= '0;
      nco_angle        <= '0;
      nco_amplitude    <= '0;
      nco_tone         <= '0;
    end else if (nco_stage_valid) begin
      record_tone      <= nco_stage_tone;
      record_last      <= nco_stage_last;
      record_fringe    <= fringe_phase;
      record_carry     <= next_sum[33:32];
      record_fraction  <= nco_phase[31:16];
      record_amplitude <= amplitude_next;
      nco_angle        <= next_sum[31:12];
      nco_amplitude    <= amplitude_next[31:10];
      nco_tone         <= nco_stage_tone;
    end
  end

  assign nco_valid = record_valid;

  // ==========================================================================
  // State write, two words, and the phase record
  // ==========================================================================

  logic [31:0] fringe_next;
  logic        done_pending;

  assign fringe_next = record_fringe + 32'(record_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_write_enable <= 1'b0;
    end else begin
      tone_write_enable <= nco_stage_valid | record_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_write_address <= '0;
      tone_write_data    <= '0;
    end else if (nco_stage_valid) begin
      tone_write_address <= {4'h0, nco_stage_tone, 1'b0};
      tone_write_data    <= {nco_frequency, next_sum[31:0]};
    end else if (record_valid) begin
      tone_write_address <= {4'h0, record_tone, 1'b1};
      tone_write_data    <= {record_amplitude, fringe_next};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_done  <= 1'b0;
    end else begin
      phase_valid <= record_valid;
      phase_done  <= done_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_tone  <= '0;
      phase_value <= '0;
    end else if (record_valid) begin
      phase_tone  <= record_tone;
      phase_value <= {record_fringe, record_fraction};
    end
  end

  assign phase_ctx = frame_ctx;

  // ==========================================================================
  // Rotation skid and end of frame
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid   <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      skid_valid   <= nco_valid & cancel_valid;
      done_pending <= record_valid & record_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_tone      <= '0;
      skid_angle     <= '0;
      skid_amplitude <= '0;
    end else if (nco_valid & cancel_valid) begin
      skid_tone      <= nco_tone;
      skid_angle     <= nco_angle;
      skid_amplitude <= nco_amplitude;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  assign tlp_busy = start_valid | cordic_busy | cordic_valid | phasor_valid | filter_valid |
                    nco_stage_valid | record_valid | skid_valid | done_pending |
                    tone_write_enable | phase_valid | phase_done;

  // The canceller's own request for the edge that stores a phasor
  assign phasor_soon = cordic_valid & cordic_rotate;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Loop latency: word 1 of each tone's state within 26 cycles of its bin
  logic [7:0] word1_written;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      word1_written[t] = tone_write_enable && tone_write_address == 8'(2 * t + 1);
    end
  end

  dufur_tlp_latency_check #(
    .TONES (8),
    .LIMIT (26)
  ) u_latency_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .bin_written   (bin_written),
    .state_written (word1_written)
  );

  // A rotation never waits behind another rotation
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && cancel_valid))
    else $error("rotation skid blocked by a vectoring");

endmodule
