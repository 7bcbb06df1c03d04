// ============================================================================
// dufur_chn_forward.sv
// History writes passed on to the next macro
// ============================================================================

module dufur_chn_forward #(
  parameter int MACRO      = 1,
  parameter bit WRITE_HIGH = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        forward_load,
  input  logic [4:0]  forward_branch,
  input  logic [2:0]  forward_slot,
  input  logic [13:0] sample,

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask
);

  // The sample came from frame age 6(MACRO-1)+5, its copy goes three slots on
  localparam logic [2:0] LOW_OFFSET = 3'(6 * (MACRO - 1) + 5);

  logic [13:0] data;
  logic        high_half;
  logic        high_next;

  assign high_next = WRITE_HIGH & write_enable & ~high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      data <= '0;
      high_half <= 1'b0;
    end else if (forward_load) begin
      write_enable <= 1'b1;
      write_address <= {forward_slot - LOW_OFFSET, forward_branch};
      data <= sample;
      high_half <= 1'b0;
    end else if (high_next) begin
      write_address[7:5] <= write_address[7:5] + 3'd3;
      high_half <= 1'b1;
    end else begin
      write_enable <= 1'b0;
    end
  end

  // The same sample goes to both halves, the mask picks one
  assign write_data = {2'b00, data, 2'b00, data};
  assign write_mask = high_half ? 32'hffff_0000 : 32'h0000_ffff;

endmodule
