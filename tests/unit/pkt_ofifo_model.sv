// ============================================================================
// pkt_ofifo_model.sv
// Behavioural two-clock 256x16 SRAM for the packet bench
// ============================================================================

module pkt_ofifo_model (
  // Port A, write
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic [7:0]  a_address,
  input  logic [15:0] a_write_data,

  // Port B, read
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  output logic [15:0] b_read_data,

  input  logic        scramble,
  output int          collisions,
  output int          overwrites
);

  logic [15:0] memory [256];
  logic [15:0] macro_data;
  logic [7:0]  read_address;
  logic        read_pending;
  logic        unread [256];

  initial begin
    collisions = 0;
    overwrites = 0;
    for (int i = 0; i < 256; i++) begin
      unread[i] = 1'b0;
    end
  end

  // The macro takes the address at one edge and the wrapper registers the
  // word at the next, so a write to that word in between is a collision
  always @(posedge a_clk) begin
    if (a_enable) begin
      memory[a_address] <= a_write_data;
      if (unread[a_address]) begin
        overwrites = overwrites + 1;
      end
      unread[a_address] = 1'b1;
      if (read_pending && (a_address == read_address)) begin
        collisions = collisions + 1;
      end
    end
  end

  // A word written and never read must not be written again
  always @(posedge b_clk) begin
    if (b_rst_n && b_enable) begin
      unread[b_address] = 1'b0;
    end
  end

  always @(negedge b_rst_n) begin
    for (int i = 0; i < 256; i++) begin
      unread[i] = 1'b0;
    end
  end

  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      read_pending <= 1'b0;
      b_read_data  <= '0;
    end else begin
      read_pending <= b_enable;
      if (b_enable) begin
        read_address <= b_address;
        macro_data   <= memory[b_address];
      end
      if (read_pending) begin
        b_read_data <= macro_data;
      end
    end
  end

  // BIST leaves other contents behind
  always @(posedge scramble) begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 16'hDE00 + 16'(i);
    end
  end

endmodule
