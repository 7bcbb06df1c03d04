// ============================================================================
// dufur_pkt_fifo.sv
// Eight-entry dual-clock packet FIFO with Gray pointers
// ============================================================================

module dufur_pkt_fifo #(
  parameter int WIDTH = 75
) (
  // Host side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // Core side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray_synced;
  logic [3:0]       write_gray_synced;

  // Write pointer and storage, clocked in reset and on writes. Every gate of
  // the unit is open in reset, so that a two-state simulation that starts in
  // reset, with no edge of it, still clears the registers behind the gate.
  // The test enables are tied low and join scan_en with the inferred gates
  // at scan insertion.
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = !write_rst_n || write_enable;

  dufur_clock_gate u_gate_entry (
    .clk         (write_clk),
    .enable      (entry_enable),
    .test_enable (1'b0),
    .gated_clk   (entry_clk)
  );

  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge entry_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge entry_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
    end else begin
      entry[write_binary[2:0]] <= write_data;
    end
  end

  dufur_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  // Read pointer, clocked in reset and while a packet waits
  logic read_pointer_enable;
  logic read_pointer_clk;

  assign read_pointer_enable = !read_rst_n || read_valid;

  dufur_clock_gate u_gate_read (
    .clk         (read_clk),
    .enable      (read_pointer_enable),
    .test_enable (1'b0),
    .gated_clk   (read_pointer_clk)
  );

  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_pointer_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  dufur_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_valid = (read_gray != write_gray_synced);

  // The entry is read in the core domain only after its pointer has passed
  // the synchronizer, so it has been stable for at least two core cycles
  assign read_data = entry[read_binary[2:0]];

endmodule
