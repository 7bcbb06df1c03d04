// ============================================================================
// chn_sram_1p_model.sv
// Behavioural 256x64 single-port SRAM with registered read data
// ============================================================================

module chn_sram_1p_model (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] memory [256];
  logic [63:0] macro_data;
  logic        read_pending;

  // Address taken at edge N, data at the macro after N, registered at N+1
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
    if (enable && write) begin
      memory[address] <= write_data;
    end
    if (enable && !write) begin
      macro_data <= memory[address];
    end
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
