// ============================================================================
// dufur_fft_output.sv
// Bin output registers
// ============================================================================

module dufur_fft_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic        first,
  input  logic        valid,
  input  logic [4:0]  index,
  input  logic [1:0]  source,
  input  logic [39:0] pair_low,
  input  logic [39:0] pair_eight,
  input  logic [39:0] pair_high,
  input  logic [39:0] direct_word,
  output logic        bin_first,
  output logic        bin_valid,
  output logic [4:0]  bin_index,
  output logic [19:0] bin_re,
  output logic [19:0] bin_im
);

  logic [39:0] word;

  always_comb begin
    case (source)
      2'd0:    word = pair_low;
      2'd1:    word = pair_eight;
      2'd2:    word = pair_high;
      default: word = direct_word;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_first <= 1'b0;
      bin_valid <= 1'b0;
    end else if (update) begin
      bin_first <= first;
      bin_valid <= valid;
    end
  end

  // Index and data change only when a bin is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index <= '0;
      bin_re <= '0;
      bin_im <= '0;
    end else if (update && valid) begin
      bin_index <= index;
      bin_re <= word[39:20];
      bin_im <= word[19:0];
    end
  end

endmodule
