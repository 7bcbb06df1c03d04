// ============================================================================
// dufur_pkt_framer.sv
// Phase and status frame builder, output FIFO write side
// ============================================================================

module dufur_pkt_framer
  import dufur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Phase records from the tone loop
  input  logic        phase_valid,
  input  logic [2:0]  phase_tone,
  input  logic [47:0] phase_value,
  input  logic        phase_done,
  input  frame_ctx_t  phase_ctx,

  // Status frame contents
  input  logic        status_due,
  output logic        status_taken,
  output logic        flags_sampled,
  output logic        status_commit,
  input  logic [15:0] status_flags,
  input  logic [7:0]  status_tone_enable,
  input  logic [15:0] status_frame_number,
  input  logic [15:0] status_lost,
  input  logic [15:0] status_overrun,
  input  logic [15:0] status_bad,
  input  logic [15:0] status_dropped,

  // Control
  input  logic        bist_active,
  input  logic        link_reset_request,
  output logic        link_reset_due,
  input  logic        ofifo_clear,
  output logic [1:0]  frame_dropped,
  output logic        ofifo_empty,

  // Output FIFO port A
  output logic        ofifo_write_enable,
  output logic [7:0]  ofifo_write_address,
  output logic [15:0] ofifo_write_data,

  // Pointers across the clock domains
  output logic [8:0]  commit_gray,
  input  logic [8:0]  read_gray
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_FIT,
    FRAME_WRITE,
    FRAME_COMMIT
  } frame_state_t;

  logic [47:0]  record [TONES];
  logic [7:0]   present;
  logic [7:0]   present_now;
  logic         pending_phase;
  logic [7:0]   pending_mask;
  logic [15:0]  pending_number;
  logic [4:0]   pending_length;
  logic [3:0]   mask_count;
  logic         phase_complete;
  logic         phase_accept;
  logic         pending_clear;
  logic         fits;

  frame_state_t state;
  logic         status_kind;
  logic [4:0]   length;
  logic [4:0]   words_left;
  logic [2:0]   word_index;
  logic [1:0]   part;
  logic [7:0]   remaining;
  logic [2:0]   tone;
  logic [47:0]  tone_record;
  logic [15:0]  word;

  logic [8:0]   write_pointer;
  logic [8:0]   commit_pointer;
  logic [8:0]   read_gray_synced;
  logic [8:0]   read_binary;
  logic [8:0]   used;

  logic         record_enable;
  logic         record_clk;
  logic         frame_enable;
  logic         frame_clk;

  // Record clock, open in reset and for each record
  assign record_enable = !rst_n || phase_valid;

  dufur_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (1'b0),
    .gated_clk   (record_clk)
  );

  // Phase records by tone
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TONES; t++) begin
        record[t] <= '0;
      end
    end else if (phase_valid) begin
      record[phase_tone] <= phase_value;
    end
  end

  // Frame clock, open in reset and while records, a frame, a drop or a
  // link reset request are under way. An idle builder has its pulses low,
  // but for status_commit in the cycle after a commit.
  assign frame_enable = !rst_n
                     || link_reset_request
                     || phase_valid
                     || phase_done
                     || ofifo_clear
                     || pending_phase
                     || status_due
                     || status_commit
                     || (state != FRAME_IDLE)
                     || (frame_dropped != 2'd0);

  dufur_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (1'b0),
    .gated_clk   (frame_clk)
  );

  // A frame whose records did not all arrive since the last phase_done
  // straddled a reset of this side and is not sent
  assign present_now = present | (phase_valid ? (8'd1 << phase_tone) : 8'd0);

  always_comb begin
    mask_count = '0;
    for (int t = 0; t < TONES; t++) begin
      mask_count = mask_count + {3'd0, phase_ctx.mask[t]};
    end
  end

  assign fits           = ({1'b0, used} + {5'd0, length}) <= 10'd256;
  assign phase_complete = phase_done && (phase_ctx.mask != 8'd0) && ((present_now & phase_ctx.mask) == phase_ctx.mask);
  assign pending_clear  = !status_kind && (((state == FRAME_FIT) && !fits) || (state == FRAME_COMMIT));
  assign phase_accept   = phase_complete && !bist_active;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      present        <= '0;
      pending_phase  <= 1'b0;
      pending_mask   <= '0;
      pending_number <= '0;
      pending_length <= '0;
    end else if (ofifo_clear) begin
      present       <= '0;
      pending_phase <= 1'b0;
    end else begin
      present <= phase_done ? 8'd0 : present_now;
      if (phase_accept) begin
        pending_phase  <= 1'b1;
        pending_mask   <= phase_ctx.mask;
        pending_number <= phase_ctx.number;
        pending_length <= 5'd2 + 5'd3 * {1'b0, mask_count};
      end else if (pending_clear) begin
        pending_phase <= 1'b0;
      end
    end
  end

  // A frame is dropped when it does not fit, and when it arrives during BIST
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= '0;
    end else begin
      frame_dropped[0] <= (state == FRAME_FIT) && !fits && !ofifo_clear;
      frame_dropped[1] <= phase_complete && bist_active && !ofifo_clear;
    end
  end

  // One record buffer serves both the frame being written and the next,
  // so the next frame's records must wait until this one is committed
  assert property (@(posedge clk) disable iff (!rst_n) phase_valid |-> !pending_phase)
    else $error("phase record before the previous frame was written");

  // Space left, from the read pointer of the host side
  dufur_sync #(.WIDTH(9)) u_sync_read_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= write_pointer - read_binary;
    end
  end

  assign ofifo_empty = (state == FRAME_IDLE) && !pending_phase && (used == 9'd0);

  // Next tone of the frame, lowest first
  always_comb begin
    tone = 3'd0;
    for (int t = TONES - 1; t >= 0; t--) begin
      if (remaining[t]) begin
        tone = 3'(t);
      end
    end
  end

  assign tone_record = record[tone];

  // Word to write
  always_comb begin
    if (status_kind) begin
      case (word_index)
        3'd0:    word = 16'hA008;
        3'd1:    word = status_flags;
        3'd2:    word = {8'h00, status_tone_enable};
        3'd3:    word = status_frame_number;
        3'd4:    word = status_lost;
        3'd5:    word = status_overrun;
        3'd6:    word = status_bad;
        default: word = status_dropped;
      endcase
    end else if (word_index == 3'd0) begin
      word = {8'h50, pending_mask};
    end else if (word_index == 3'd1) begin
      word = pending_number;
    end else begin
      case (part)
        2'd0:    word = tone_record[47:32];
        2'd1:    word = tone_record[31:16];
        default: word = tone_record[15:0];
      endcase
    end
  end

  // A link or datapath reset request reaches this side only through the
  // host domain, two or three host_clk edges after the decoder executed it,
  // while the packets behind it go on at once. From the request until this
  // side's reset asserts, no status frame is started, so that a status
  // request that follows the RESET stays pending through the reset and is
  // answered after it. The flag is cleared only by that reset.
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_due <= 1'b0;
    end else if (link_reset_request) begin
      link_reset_due <= 1'b1;
    end
  end

  // The flag word is taken at the edge that stores it for the macro
  assign flags_sampled = (state == FRAME_WRITE) && status_kind && (word_index == 3'd1);

  // Frame sequencing
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= FRAME_IDLE;
      status_kind         <= 1'b0;
      length              <= '0;
      words_left          <= '0;
      word_index          <= '0;
      part                <= '0;
      remaining           <= '0;
      write_pointer       <= '0;
      commit_pointer      <= '0;
      commit_gray         <= '0;
      ofifo_write_enable  <= 1'b0;
      ofifo_write_address <= '0;
      ofifo_write_data    <= '0;
      status_taken        <= 1'b0;
      status_commit       <= 1'b0;
    end else begin
      ofifo_write_enable <= 1'b0;
      status_taken       <= 1'b0;
      status_commit      <= 1'b0;
      if (ofifo_clear) begin
        state         <= FRAME_IDLE;
        write_pointer <= commit_pointer;
      end else begin
        case (state)
          FRAME_IDLE: begin
            if (!bist_active && pending_phase) begin
              state       <= FRAME_FIT;
              status_kind <= 1'b0;
              length      <= pending_length;
            end else if (!bist_active && status_due && !link_reset_request && !link_reset_due) begin
              state        <= FRAME_FIT;
              status_kind  <= 1'b1;
              length       <= 5'd8;
              status_taken <= 1'b1;
            end
          end
          FRAME_FIT: begin
            word_index <= '0;
            part       <= '0;
            words_left <= length;
            remaining  <= pending_mask;
            if (!fits) begin
              state <= FRAME_IDLE;
            end else begin
              state <= FRAME_WRITE;
            end
          end
          FRAME_WRITE: begin
            ofifo_write_enable  <= 1'b1;
            ofifo_write_address <= write_pointer[7:0];
            ofifo_write_data    <= word;
            write_pointer       <= write_pointer + 9'd1;
            words_left          <= words_left - 5'd1;
            if (status_kind || (word_index < 3'd2)) begin
              word_index <= word_index + 3'd1;
            end else if (part == 2'd2) begin
              part      <= 2'd0;
              remaining <= remaining & ~(8'd1 << tone);
            end else begin
              part <= part + 2'd1;
            end
            if (words_left == 5'd1) begin
              state <= FRAME_COMMIT;
            end
          end
          default: begin
            // The last word reaches the macro at this edge, so the frame
            // becomes visible to the reader together with it
            state          <= FRAME_IDLE;
            commit_pointer <= write_pointer;
            commit_gray    <= write_pointer ^ (write_pointer >> 1);
            status_commit  <= status_kind;
          end
        endcase
      end
    end
  end

endmodule
