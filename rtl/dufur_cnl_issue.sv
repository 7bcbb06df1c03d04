// ============================================================================
// dufur_cnl_issue.sv
// Bin ownership, neighbours and tone issue order
// ============================================================================

module dufur_cnl_issue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bin_first,
  input  logic            bin_valid,
  input  logic [4:0]      bin_index,
  input  logic [7:0]      mask,
  input  logic [7:0][4:0] tone_bin,

  output logic [7:0]      bin_write,
  output logic            active,
  output logic            waiting,

  output logic            issue_valid,
  output logic [2:0]      issue_tone,
  output logic [7:0]      issue_select,
  output logic [7:0]      issue_lower,
  output logic [7:0]      issue_upper,
  output logic            issue_last
);

  // ==========================================================================
  // Neighbours: lower[t][u] when enabled tones t and u sit two bins apart,
  // u below t, so the upper table is its transpose
  // ==========================================================================

  logic [7:0][7:0] lower;
  logic [7:0][7:0] upper;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        lower[t][u] = mask[t] & mask[u] & (tone_bin[u] + 5'd2 == tone_bin[t]);
      end
    end
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        upper[t][u] = lower[u][t];
      end
    end
  end

  // ==========================================================================
  // Bins written this frame
  // ==========================================================================

  // The context register loads at bin_first, whose slot carries bin 0 and
  // never a tone's bin.
  logic [7:0]      written;
  logic [7:0]      written_now;
  logic [7:0]      issued;
  logic [7:0][7:0] older;
  logic [7:0][7:0] older_now;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      bin_write[t] = bin_valid & ~bin_first & mask[t] & (bin_index == tone_bin[t]);
    end
  end

  assign written_now = written | bin_write;

  // older[u][t]: tone u's own bin was written before tone t's
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int t = 0; t < 8; t++) begin
        older_now[u][t] = older[u][t] | (written[u] & bin_write[t]);
      end
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic [7:0] ready;
  logic [7:0] grant;
  logic [7:0] blocked;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      ready[t] = mask[t] & written_now[t] & ~issued[t] & ~bin_first &
                 ~|((lower[t] | upper[t]) & ~written_now);
    end
  end

  // Tone u goes before tone t when its bin came first, or at the same time
  // with a lower number
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      blocked[t] = issue_valid;
      for (int u = 0; u < 8; u++) begin
        if (u != t) begin
          blocked[t] = blocked[t] |
                       (ready[u] & (older_now[u][t] | (~older_now[t][u] & (u < t))));
        end
      end
    end
  end

  assign grant = ready & ~blocked;

  logic [2:0] grant_tone;
  logic [7:0] grant_lower;
  logic [7:0] grant_upper;

  always_comb begin
    grant_tone  = '0;
    grant_lower = '0;
    grant_upper = '0;
    for (int t = 0; t < 8; t++) begin
      if (grant[t]) begin
        grant_tone = 3'(t);
      end
      grant_lower = grant_lower | ({8{grant[t]}} & lower[t]);
      grant_upper = grant_upper | ({8{grant[t]}} & upper[t]);
    end
  end

  // ==========================================================================
  // Frame state and issue register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      issued  <= '0;
      older   <= '0;
    end else if (bin_first) begin
      written <= '0;
      issued  <= '0;
      older   <= '0;
    end else begin
      written <= written_now;
      issued  <= issued | grant;
      older   <= older_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tone   <= '0;
      issue_select <= '0;
      issue_lower  <= '0;
      issue_upper  <= '0;
      issue_last   <= 1'b0;
    end else if (|grant) begin
      issue_tone   <= grant_tone;
      issue_select <= grant;
      issue_lower  <= grant_lower;
      issue_upper  <= grant_upper;
      issue_last   <= ~|(mask & ~(issued | grant));
    end
  end

  assign active = |(mask & ~issued);
  assign waiting = |(mask & written & ~issued);

endmodule
