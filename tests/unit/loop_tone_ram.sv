// ============================================================================
// loop_tone_ram.sv
// Two-port 256x32 tone-state model with the wrapper's read latency
// ============================================================================

module loop_tone_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        forget,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  output int          stale_reads
);

  logic [31:0] memory [256];
  logic        known  [256];
  logic [7:0]  latched_address;
  logic        read_pending;

  initial begin
    stale_reads = 0;
    for (int i = 0; i < 256; i++) begin
      memory[i] = 'x;
      known[i]  = 1'b0;
    end
  end

  // Address taken at edge N, data in the register after edge N + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        latched_address <= read_address;
      end
      if (read_pending) begin
        read_data <= memory[latched_address];
      end
    end
  end

  // A read of a word not written since the last reset of the case
  always @(posedge clk) begin
    if (rst_n && read_enable && !known[read_address]) begin
      stale_reads = stale_reads + 1;
      $error("tone state word %0d read before it was written", read_address);
    end
  end

  always @(posedge clk) begin
    if (write_enable) begin
      memory[write_address] <= write_data;
      known[write_address] = 1'b1;
    end
  end

  always @(posedge forget) begin
    for (int i = 0; i < 256; i++) begin
      known[i] = 1'b0;
    end
  end

endmodule
