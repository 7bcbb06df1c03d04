// ============================================================================
// dufur_reset_sync.sv
// Reset synchronizer, asynchronous assert and two-stage release
// ============================================================================

module dufur_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the raw reset reaches the flip-flops, so that only rst_n
  // resets them. test_mode changes only while rst_n is asserted. The bypass
  // is an OR, not a mux, because stage2 is low whenever rst_n_async is, and
  // a mux gets a consensus gate in synthesis that passes the raw reset on
  // in functional mode too.
  assign rst_n = stage2 | (test_mode & rst_n_async);

endmodule
