// ============================================================================
// dufur_fft_input.sv
// First-half branch buffer and even-branch register
// ============================================================================

module dufur_fft_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write,
  input  logic [3:0]         write_index,
  input  logic               even_write,
  input  logic signed [17:0] branch_data,
  input  logic [2:0]         even_index,
  input  logic [2:0]         odd_index,
  output logic signed [17:0] even_entry,
  output logic signed [17:0] odd_entry,
  output logic signed [17:0] even_data
);

  logic signed [17:0] buffer [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        buffer[entry] <= '0;
      end
    end else if (write) begin
      buffer[write_index] <= branch_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_data <= '0;
    end else if (even_write) begin
      even_data <= branch_data;
    end
  end

  // One port for the even branches and one for the odd: stage 1 reads
  // v[2n] and v[2n+1], a direct step v[32-b], of the parity of b
  assign even_entry = buffer[{even_index, 1'b0}];
  assign odd_entry = buffer[{odd_index, 1'b1}];

endmodule
