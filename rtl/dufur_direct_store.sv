// ============================================================================
// dufur_direct_store.sv
// Store of branches 0 to 15 for both bin paths
// ============================================================================

module dufur_direct_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write,
  input  logic [3:0]         write_index,
  input  logic signed [17:0] write_data,
  input  logic [2:0]         read_index,
  output logic signed [17:0] even_entry,
  output logic signed [17:0] odd_entry
);

  logic signed [17:0] entries [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        entries[entry] <= '0;
      end
    end else if (write) begin
      entries[write_index] <= write_data;
    end
  end

  // One port for the even branches and one for the odd: stage 1 reads
  // v[2n] and v[2n+1], a direct step v[32-b], of the parity of b
  assign even_entry = entries[{read_index, 1'b0}];
  assign odd_entry = entries[{read_index, 1'b1}];

endmodule
