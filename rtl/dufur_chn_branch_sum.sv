// ============================================================================
// dufur_chn_branch_sum.sv
// Lane sum, rounding and saturation of the branch outputs
// ============================================================================

module dufur_chn_branch_sum
  import dufur_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES*31-1:0] partials,
  input  logic               sum_load,
  input  logic               output_load,
  input  logic [4:0]         output_branch,
  input  frame_ctx_t         frame_ctx,
  input  logic               frame_filling,

  output logic               branch_valid,
  output logic [4:0]         branch_index,
  output logic [17:0]        branch_data,
  output frame_ctx_t         branch_ctx,
  output logic               branch_fill
);

  localparam int TOTAL_WIDTH = 31 + $clog2(LANES);
  localparam int SHIFT = 12;
  localparam int KEEP = TOTAL_WIDTH - SHIFT;

  logic signed [TOTAL_WIDTH-1:0] sum_next;
  logic signed [KEEP-1:0]        shifted;
  logic                          in_range;
  logic        [17:0]            saturated;

  // Lane partial sums and the rounding constant
  always_comb begin
    sum_next = TOTAL_WIDTH'(1 << (SHIFT - 1));
    for (int lane = 0; lane < LANES; lane++) begin
      sum_next = sum_next + TOTAL_WIDTH'($signed(partials[31*lane +: 31]));
    end
  end

  // Round half up, keeping the bits above the rounding point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
    end else if (sum_load) begin
      shifted <= sum_next[TOTAL_WIDTH-1:SHIFT];
    end
  end

  // Saturate to 18 bits
  assign in_range = (shifted[KEEP-1:17] == '0) | (shifted[KEEP-1:17] == '1);
  assign saturated = in_range ? shifted[17:0] : {shifted[KEEP-1], {17{~shifted[KEEP-1]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_index <= '0;
      branch_data <= '0;
      branch_ctx <= '0;
      branch_fill <= 1'b0;
    end else begin
      branch_valid <= output_load;
      if (output_load) begin
        branch_index <= output_branch;
        branch_data <= saturated;
      end
      if (output_load && output_branch == 5'd0) begin
        branch_ctx <= frame_ctx;
        branch_fill <= frame_filling;
      end
    end
  end

endmodule
