// ============================================================================
// dufur_fft_bank.sv
// Eight complex working words with one read and one write
// ============================================================================

module dufur_fft_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  read_index,
  output logic [43:0] read_data,
  input  logic        write,
  input  logic [2:0]  write_index,
  input  logic [43:0] write_data
);

  // Each word holds {re, im}, 22 bits each
  logic [43:0] words [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        words[entry] <= '0;
      end
    end else if (write) begin
      words[write_index] <= write_data;
    end
  end

  assign read_data = words[read_index];

endmodule
