// ============================================================================
// dufur_chn_lane.sv
// One multiply-accumulate lane of the channelizer
// ============================================================================

module dufur_chn_lane (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               operand_load,
  input  logic               tap_valid,
  input  logic [13:0]        history_sample,
  input  logic [15:0]        coefficient,

  input  logic               product_load,
  input  logic               product_first,
  input  logic               accumulate_load,

  output logic signed [13:0] sample,
  output logic signed [30:0] partial_sum
);

  logic        [15:0] coefficient_q;
  logic signed [21:0] product_high;
  logic signed [22:0] product_low;
  logic               first;
  logic signed [30:0] high_term;
  logic signed [30:0] low_term;
  logic signed [30:0] base;

  // Operands, registered after the wrapper's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      coefficient_q <= '0;
    end else if (operand_load) begin
      sample <= tap_valid ? history_sample : 14'd0;
      coefficient_q <= coefficient;
    end
  end

  // The 14x16 product is split at coefficient bit 8 so that it fits one stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
      first <= 1'b0;
    end else if (product_load) begin
      product_high <= sample * $signed(coefficient_q[15:8]);
      product_low <= sample * $signed({1'b0, coefficient_q[7:0]});
      first <= product_first;
    end
  end

  // Accumulate the three steps of a branch
  assign high_term = {product_high[21], product_high, 8'd0};
  assign low_term = {{8{product_low[22]}}, product_low};
  assign base = first ? 31'sd0 : partial_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else if (accumulate_load) begin
      partial_sum <= base + high_term + low_term;
    end
  end

endmodule
