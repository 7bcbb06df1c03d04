// ============================================================================
// dufur_tlp_latency_check.sv
// Loop latency assertion from bin write to state write
// ============================================================================

module dufur_tlp_latency_check #(
  parameter int TONES = 8,
  parameter int LIMIT = 26
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TONES-1:0] bin_written,
  input  logic [TONES-1:0] state_written
);

  // Cycles since each tone's own bin was written, counted only while its
  // state write is outstanding. The counters feed nothing but the assertion
  // and are reset with the loop, so a frame cut short by a reset leaves no
  // stale start behind, as a $past window across a stopped clock would.
  logic [TONES-1:0]      open;
  logic [TONES-1:0][5:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      age <= '0;
    end else begin
      for (int tone = 0; tone < TONES; tone++) begin
        if (bin_written[tone]) begin
          open[tone] <= 1'b1;
          age[tone] <= 6'd1;
        end else if (state_written[tone]) begin
          open[tone] <= 1'b0;
        end else if (open[tone]) begin
          age[tone] <= age[tone] + 6'd1;
        end
      end
    end
  end

  // The cycle of the bin write counts as cycle 1, as the budget does
  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    latency: assert property (@(posedge clk) disable iff (!rst_n)
        !(open[tone] && !state_written[tone] && age[tone] >= 6'(LIMIT)))
      else $error("tone %0d: state written more than %0d cycles after its bin", tone, LIMIT);
  end

endmodule
