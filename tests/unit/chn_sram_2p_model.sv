// ============================================================================
// chn_sram_2p_model.sv
// Behavioural 256x32 two-port SRAM with masked writes
// ============================================================================

module chn_sram_2p_model (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  logic [31:0] memory [256];
  logic [31:0] macro_data;
  logic        read_pending;
  int          conflicts;

  initial begin
    conflicts = 0;
  end

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_enable) begin
      macro_data <= memory[read_address];
    end
    if (read_pending) begin
      read_data <= macro_data;
    end
    if (write_enable) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
    end
  end

  // The macro has no collision logic, so a read of a word being written is an error
  always @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address) begin
      conflicts = conflicts + 1;
    end
  end

endmodule
