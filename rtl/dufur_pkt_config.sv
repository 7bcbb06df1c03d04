// ============================================================================
// dufur_pkt_config.sv
// Configuration registers and tone placement check
// ============================================================================

module dufur_pkt_config
  import dufur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] data,
  input  logic        bist_active,
  output logic [7:0]  tone_mask,
  output logic [39:0] tone_bin,
  output logic        adapt,
  output logic [15:0] status_period,
  output logic [15:0] loop_gain,
  output logic [15:0] cancel_gain,
  output logic        capture_run,
  output logic        period_written,
  output logic        refused,
  output logic        busy
);

  localparam logic [7:0] ADDR_TONE_ENABLE   = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS_PERIOD = 8'h02;
  localparam logic [7:0] ADDR_LOOP_GAIN     = 8'h10;
  localparam logic [7:0] ADDR_CANCEL_GAIN   = 8'h11;

  logic        write_mask;
  logic        write_bin;
  logic [2:0]  bin_tone;
  logic [4:0]  bin_value;
  logic [7:0]  near;
  logic        placement_pending;
  logic        pending_is_mask;
  logic        pending_blocked;
  logic [2:0]  pending_tone;
  logic [4:0]  pending_bin;
  logic [7:0]  pending_mask;
  logic [7:0]  pending_near;
  logic        pending_in_range;
  logic [27:0] conflict;
  logic [7:0]  in_range;
  logic        legal_mask;
  logic        legal_bin;
  logic        accept;
  logic        register_enable;
  logic        register_clk;

  assign write_mask = write && (address == ADDR_TONE_ENABLE);
  assign write_bin  = write && (address[7:3] == 5'b00001);
  assign bin_tone   = address[2:0];
  assign bin_value  = data[4:0];

  // Tones closer than two bins conflict
  always_comb begin
    logic [5:0] difference;
    for (int u = 0; u < TONES; u++) begin
      difference = {1'b0, bin_value} - {1'b0, tone_bin[5*u +: 5]};
      near[u]    = (difference == 6'd0) || (difference == 6'd1) || (difference == 6'h3F);
    end
  end

  // Register clock, open in reset, while a packet waits, for the placement
  // check and in the cycle that ends a pulse. A waiting packet stands in for
  // the write, which is decoded from host-side registers behind a timing
  // exception and so cannot time a gate.
  assign register_enable = !rst_n || packet_valid || placement_pending || refused || period_written;

  dufur_clock_gate u_gate_register (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (1'b0),
    .gated_clk   (register_clk)
  );

  // A placement write is checked in the cycle after it arrives, so the
  // decoder holds the next register write and BIST_START for that cycle
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      placement_pending <= 1'b0;
      pending_is_mask   <= 1'b0;
      pending_blocked   <= 1'b0;
      pending_tone      <= '0;
      pending_bin       <= '0;
      pending_mask      <= '0;
      pending_near      <= '0;
      pending_in_range  <= 1'b0;
    end else begin
      placement_pending <= write_mask || write_bin;
      if (write_mask || write_bin) begin
        pending_is_mask  <= write_mask;
        pending_blocked  <= write_mask && bist_active;
        pending_tone     <= bin_tone;
        pending_bin      <= bin_value;
        pending_mask     <= data[7:0];
        pending_near     <= near;
        pending_in_range <= (bin_value != 5'd0) && (bin_value[4] == 1'b0);
      end
    end
  end

  assign busy = placement_pending;

  // Enabled tones must all be in range and free of conflicts. Conflicts
  // between every pair of tones are kept up to date as bins are written.
  always_comb begin
    int k;
    k          = 0;
    legal_mask = ((in_range | ~pending_mask) == 8'hFF);
    for (int i = 0; i < TONES; i++) begin
      for (int j = i + 1; j < TONES; j++) begin
        if (pending_mask[i] && pending_mask[j] && conflict[k]) begin
          legal_mask = 1'b0;
        end
        k++;
      end
    end
  end

  assign legal_bin = !tone_mask[pending_tone]
                  || (pending_in_range && ((pending_near & tone_mask & ~(8'd1 << pending_tone)) == 8'd0));

  assign accept = !pending_blocked && (pending_is_mask ? legal_mask : legal_bin);

  // Registers
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt          <= 1'b1;
      status_period  <= '0;
      loop_gain      <= LOOP_GAIN_RESET;
      cancel_gain    <= CANCEL_GAIN_RESET;
      period_written <= 1'b0;
    end else begin
      period_written <= 1'b0;
      if (write) begin
        case (address)
          ADDR_CONTROL:       adapt <= data[0];
          ADDR_LOOP_GAIN:     loop_gain <= data;
          ADDR_CANCEL_GAIN:   cancel_gain <= data;
          ADDR_STATUS_PERIOD: begin
            status_period  <= data;
            period_written <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_mask <= '0;
      for (int t = 0; t < TONES; t++) begin
        tone_bin[5*t +: 5] <= 5'(1 + 2 * t);
      end
      conflict <= '0;
      in_range <= '1;
      refused  <= 1'b0;
    end else begin
      refused <= placement_pending && !accept;
      if (placement_pending && accept && pending_is_mask) begin
        tone_mask <= pending_mask;
      end
      if (placement_pending && accept && !pending_is_mask) begin
        // A constant index per tone. The mutation flow reads a variable
        // part-select here as a select with a negative base, and the
        // two-state simulator then computes it wrongly.
        for (int t = 0; t < TONES; t++) begin
          if (3'(t) == pending_tone) begin
            tone_bin[5*t +: 5] <= pending_bin;
          end
        end
        in_range[pending_tone] <= pending_in_range;
        for (int i = 0, k = 0; i < TONES; i++) begin
          for (int j = i + 1; j < TONES; j++, k++) begin
            if (3'(i) == pending_tone) begin
              conflict[k] <= pending_near[j];
            end else if (3'(j) == pending_tone) begin
              conflict[k] <= pending_near[i];
            end
          end
        end
      end
    end
  end

  // Capture runs while any tone is enabled. It also follows BIST, so it
  // stays on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_run <= 1'b0;
    end else begin
      capture_run <= (tone_mask != 8'd0) && !bist_active;
    end
  end

endmodule
