// ============================================================================
// dufur_pkt_status.sv
// Status counters, flags and the periodic status timer
// ============================================================================

module dufur_pkt_status (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        overrun_toggle,
  input  logic        bad_toggle,
  input  logic        sample_lost,
  input  logic [1:0]  frame_dropped,
  input  logic        config_refused,
  input  logic        bist_refused,
  input  logic        bist_busy,
  input  logic        swap_request,

  // Status requests
  input  logic        status_request,
  input  logic [15:0] status_period,
  input  logic        period_written,
  output logic        request_pending,
  output logic        periodic_pending,
  input  logic        status_taken,

  // Flag word, sampled with word 1 and cleared at the frame's commit
  input  logic        flags_sampled,
  input  logic        status_commit,
  output logic        reload,
  output logic        sticky_config_refused,
  output logic        sticky_bist_refused,

  // Counters
  output logic [15:0] lost_count,
  output logic [15:0] overrun_count,
  output logic [15:0] bad_count,
  output logic [15:0] dropped_count
);

  logic [1:0]  toggle_synced;
  logic [1:0]  toggle_previous;
  logic        overrun_event;
  logic        bad_event;
  logic [15:0] dropped_increment;
  logic        bist_busy_previous;
  logic [1:0]  clear_on_commit;
  logic [9:0]  prescale;
  logic [15:0] period_count;
  logic        period_elapsed;
  logic        count_enable;
  logic        count_clk;
  logic        timer_enable;
  logic        timer_clk;

  // Host-domain events
  dufur_sync #(.WIDTH(2)) u_sync_events (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bad_toggle, overrun_toggle}),
    .q     (toggle_synced)
  );

  assign overrun_event = toggle_synced[0] ^ toggle_previous[0];
  assign bad_event     = toggle_synced[1] ^ toggle_previous[1];

  // Counter clock, open in reset and in the cycles that bring an event
  assign count_enable = !rst_n || sample_lost || overrun_event || bad_event || (frame_dropped != 2'd0);

  dufur_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (1'b0),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= '0;
    end else begin
      toggle_previous <= toggle_synced;
    end
  end

  assign dropped_increment = {15'd0, frame_dropped[0]} + {15'd0, frame_dropped[1]};

  // Saturating counters
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count    <= '0;
      overrun_count <= '0;
      bad_count     <= '0;
      dropped_count <= '0;
    end else begin
      if (sample_lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end
      if (overrun_event && (overrun_count != 16'hFFFF)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (bad_event && (bad_count != 16'hFFFF)) begin
        bad_count <= bad_count + 16'd1;
      end
      if (dropped_count > 16'hFFFF - dropped_increment) begin
        dropped_count <= 16'hFFFF;
      end else begin
        dropped_count <= dropped_count + dropped_increment;
      end
    end
  end

  // Sticky flags
  // An event after the flag word was taken keeps its flag for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_config_refused <= 1'b0;
      sticky_bist_refused   <= 1'b0;
      clear_on_commit       <= '0;
    end else begin
      if (config_refused) begin
        sticky_config_refused <= 1'b1;
      end else if (status_commit && clear_on_commit[0]) begin
        sticky_config_refused <= 1'b0;
      end
      if (bist_refused) begin
        sticky_bist_refused <= 1'b1;
      end else if (status_commit && clear_on_commit[1]) begin
        sticky_bist_refused <= 1'b0;
      end
      if (flags_sampled) begin
        clear_on_commit <= {sticky_bist_refused, sticky_config_refused} & ~{bist_refused, config_refused};
      end else begin
        clear_on_commit <= clear_on_commit & ~{bist_refused, config_refused};
      end
    end
  end

  // Reload flag, set when BIST ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_previous <= 1'b0;
      reload             <= 1'b0;
    end else begin
      bist_busy_previous <= bist_busy;
      if (bist_busy_previous && !bist_busy) begin
        reload <= 1'b1;
      end else if (swap_request) begin
        reload <= 1'b0;
      end
    end
  end

  // Timer clock, open in reset and while STATUS_PERIOD is not 0. A new
  // STATUS_PERIOD always comes with period_written, which clears the timer,
  // so the timer stands at 0 while the gate is closed.
  assign timer_enable = !rst_n || (status_period != 16'd0) || period_written;

  dufur_clock_gate u_gate_timer (
    .clk         (clk),
    .enable      (timer_enable),
    .test_enable (1'b0),
    .gated_clk   (timer_clk)
  );

  // Periodic timer in units of 1024 core cycles
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale     <= '0;
      period_count <= '0;
    end else if (period_written || (status_period == 16'd0)) begin
      prescale     <= '0;
      period_count <= '0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023) begin
        if (period_elapsed) begin
          period_count <= '0;
        end else begin
          period_count <= period_count + 16'd1;
        end
      end
    end
  end

  assign period_elapsed = (prescale == 10'd1023) && (period_count == status_period - 16'd1);

  // Pending status frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending  <= 1'b0;
      periodic_pending <= 1'b0;
    end else begin
      if (status_request) begin
        request_pending <= 1'b1;
      end else if (status_taken && request_pending) begin
        request_pending <= 1'b0;
      end
      if (period_elapsed && !(period_written || (status_period == 16'd0))) begin
        periodic_pending <= 1'b1;
      end else if (status_taken && !request_pending) begin
        periodic_pending <= 1'b0;
      end
    end
  end

endmodule
