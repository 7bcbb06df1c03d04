// ============================================================================
// dufur_cnl_weights.sv
// Canceller weights and their decision-directed update
// ============================================================================

module dufur_cnl_weights (
  input  logic               clk,
  input  logic               rst_n,

  // Clear at a tone's first frame
  input  logic [7:0]         clear,

  // Applied weight, w >> 10
  input  logic [2:0]         fetch_tone,
  input  logic               fetch_side,
  output logic signed [9:0]  fetch_re,
  output logic signed [9:0]  fetch_im,

  // Update of one weight per cycle
  input  logic               job_valid,
  input  logic [2:0]         job_tone,
  input  logic               job_side,
  input  logic signed [24:0] job_error_re,
  input  logic signed [24:0] job_error_im,
  input  logic [4:0]         job_exponent,
  input  logic signed [8:0]  job_mantissa_re,
  input  logic signed [8:0]  job_mantissa_im,
  input  logic [3:0]         gain_shift,

  output logic               busy
);

  localparam int WIDTH = 20;

  logic signed [WIDTH-1:0] weight_re [8][2];
  logic signed [WIDTH-1:0] weight_im [8][2];

  // ==========================================================================
  // Applied weight
  // ==========================================================================

  logic signed [WIDTH-1:0] fetched_re;
  logic signed [WIDTH-1:0] fetched_im;

  assign fetched_re = weight_re[fetch_tone][fetch_side];
  assign fetched_im = weight_im[fetch_tone][fetch_side];
  assign fetch_re   = fetched_re[WIDTH-1:10];
  assign fetch_im   = fetched_im[WIDTH-1:10];

  // ==========================================================================
  // Error scaled by the neighbour's exponent, saturated to 24 bits
  // ==========================================================================

  function automatic logic signed [23:0] scale(input logic signed [24:0] error,
                                               input logic [4:0] exponent);
    logic signed [42:0] wide;
    wide = 43'(error) <<< (5'd18 - exponent);
    if (wide > 43'sd8388607) begin
      scale = 24'sh7F_FFFF;
    end else if (wide < -43'sd8388608) begin
      scale = -24'sh80_0000;
    end else begin
      scale = wide[23:0];
    end
  endfunction

  logic                    scaled_valid;
  logic [2:0]              scaled_tone;
  logic                    scaled_side;
  logic signed [23:0]      scaled_re;
  logic signed [23:0]      scaled_im;
  logic signed [8:0]       scaled_mantissa_re;
  logic signed [8:0]       scaled_mantissa_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= job_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_tone        <= '0;
      scaled_side        <= 1'b0;
      scaled_re          <= '0;
      scaled_im          <= '0;
      scaled_mantissa_re <= '0;
      scaled_mantissa_im <= '0;
    end else if (job_valid) begin
      scaled_tone        <= job_tone;
      scaled_side        <= job_side;
      scaled_re          <= scale(job_error_re, job_exponent);
      scaled_im          <= scale(job_error_im, job_exponent);
      scaled_mantissa_re <= job_mantissa_re;
      scaled_mantissa_im <= job_mantissa_im;
    end
  end

  // ==========================================================================
  // Error times the conjugate of the neighbour's mantissa
  // ==========================================================================

  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [32:0] product_ir;
  logic signed [32:0] product_ri;

  assign product_rr = scaled_re * scaled_mantissa_re;
  assign product_ii = scaled_im * scaled_mantissa_im;
  assign product_ir = scaled_im * scaled_mantissa_re;
  assign product_ri = scaled_re * scaled_mantissa_im;

  logic                    step_valid;
  logic [2:0]              step_tone;
  logic                    step_side;
  logic signed [33:0]      correlation_re;
  logic signed [33:0]      correlation_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tone      <= '0;
      step_side      <= 1'b0;
      correlation_re <= '0;
      correlation_im <= '0;
    end else if (scaled_valid) begin
      step_tone      <= scaled_tone;
      step_side      <= scaled_side;
      correlation_re <= 34'(product_rr) + 34'(product_ii);
      correlation_im <= 34'(product_ir) - 34'(product_ri);
    end
  end

  // ==========================================================================
  // Step rounded by the gain shift, saturated to 21 bits
  // ==========================================================================

  function automatic logic signed [20:0] round_step(input logic signed [33:0] value,
                                                    input logic [3:0] shift);
    logic signed [34:0] half;
    logic signed [34:0] shifted;
    half    = (shift == 4'd0) ? 35'sd0 : (35'sd1 <<< (shift - 4'd1));
    shifted = (35'(value) + half) >>> shift;
    if (shifted > 35'sd1048575) begin
      round_step = 21'sh0F_FFFF;
    end else if (shifted < -35'sd1048576) begin
      round_step = -21'sh10_0000;
    end else begin
      round_step = shifted[20:0];
    end
  endfunction

  logic                    add_valid;
  logic [2:0]              add_tone;
  logic                    add_side;
  logic signed [20:0]      add_re;
  logic signed [20:0]      add_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= step_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_tone <= '0;
      add_side <= 1'b0;
      add_re   <= '0;
      add_im   <= '0;
    end else if (step_valid) begin
      add_tone <= step_tone;
      add_side <= step_side;
      add_re   <= round_step(correlation_re, gain_shift);
      add_im   <= round_step(correlation_im, gain_shift);
    end
  end

  // ==========================================================================
  // Accumulate, bounded to the weight range
  // ==========================================================================

  function automatic logic signed [WIDTH-1:0] bound(input logic signed [WIDTH+1:0] value);
    if (value > (22'sd1 <<< (WIDTH - 1)) - 22'sd1) begin
      bound = {1'b0, {(WIDTH - 1){1'b1}}};
    end else if (value < -(22'sd1 <<< (WIDTH - 1))) begin
      bound = {1'b1, {(WIDTH - 1){1'b0}}};
    end else begin
      bound = value[WIDTH-1:0];
    end
  endfunction

  logic signed [WIDTH+1:0] sum_re;
  logic signed [WIDTH+1:0] sum_im;

  assign sum_re = 22'(weight_re[add_tone][add_side]) + 22'(add_re);
  assign sum_im = 22'(weight_im[add_tone][add_side]) + 22'(add_im);

  for (genvar t = 0; t < 8; t++) begin : tone
    for (genvar side = 0; side < 2; side++) begin : neighbour
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          weight_re[t][side] <= '0;
          weight_im[t][side] <= '0;
        end else if (clear[t]) begin
          weight_re[t][side] <= '0;
          weight_im[t][side] <= '0;
        end else if (add_valid && add_tone == 3'(t) && add_side == 1'(side)) begin
          weight_re[t][side] <= bound(sum_re);
          weight_im[t][side] <= bound(sum_im);
        end
      end
    end
  end

  assign busy = scaled_valid | step_valid | add_valid;

endmodule
