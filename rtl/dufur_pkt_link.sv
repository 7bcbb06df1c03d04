// ============================================================================
// dufur_pkt_link.sv
// Output FIFO reader driving the output link
// ============================================================================

module dufur_pkt_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_stop_n,

  // Pointers across the clock domains
  input  logic [8:0]  commit_gray,
  output logic [8:0]  read_gray,

  // Output FIFO port B
  output logic        ofifo_read_enable,
  output logic [7:0]  ofifo_read_address,
  input  logic [15:0] ofifo_read_data,

  // BIST stop handshake
  input  logic        link_stop,
  output logic        link_stopped,

  // Link
  output logic [15:0] link_data,
  output logic        link_valid
);

  logic [8:0] commit_synced;
  logic [8:0] commit_binary;
  logic [8:0] read_pointer;
  logic       stop_synced;
  logic       sending;
  logic [4:0] words_left;
  logic       taken;
  logic       data_coming;
  logic       data_ready;
  logic       header_issued;
  logic       header_coming;
  logic       header_ready;
  logic [3:0] header_tones;
  logic [4:0] header_rest;
  logic       read_enable;
  logic       read_clk;

  dufur_sync #(.WIDTH(9)) u_sync_commit_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_gray),
    .q     (commit_synced)
  );

  // The BIST stop handshake is reset by rst_n alone, so that a link reset
  // during BIST neither drops the acknowledge nor lets the reader start
  dufur_sync #(.WIDTH(1)) u_sync_stop (
    .clk   (clk),
    .rst_n (rst_stop_n),
    .d     (link_stop),
    .q     (stop_synced)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      commit_binary[i] = ^(commit_synced >> i);
    end
  end

  // Words after the first four, from the header: 3N - 2 for a phase frame
  // of N tones, 4 for a status frame
  always_comb begin
    header_tones = '0;
    for (int t = 0; t < 8; t++) begin
      header_tones = header_tones + {3'd0, ofifo_read_data[t]};
    end
  end

  assign header_rest = (ofifo_read_data[15:8] == 8'hA0) ? 5'd4 : 5'd3 * {1'b0, header_tones} - 5'd2;

  // Every frame is at least five words, so the first four reads go out
  // before the header is back from the macro
  assign taken = !sending && !ofifo_read_enable && !stop_synced && (commit_binary != read_pointer);

  // Reader clock, open in reset, from the start of a frame until its last
  // word has left, and when the stop request changes
  assign read_enable = !rst_n
                    || taken
                    || sending
                    || ofifo_read_enable
                    || data_coming
                    || data_ready
                    || header_issued
                    || header_coming
                    || header_ready
                    || link_valid
                    || (stop_synced != link_stopped);

  dufur_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending            <= 1'b0;
      words_left         <= '0;
      read_pointer       <= '0;
      read_gray          <= '0;
      ofifo_read_enable  <= 1'b0;
      ofifo_read_address <= '0;
    end else begin
      read_gray <= read_pointer ^ (read_pointer >> 1);
      if (taken) begin
        sending            <= 1'b1;
        words_left         <= 5'd3;
        ofifo_read_enable  <= 1'b1;
        ofifo_read_address <= read_pointer[7:0];
        read_pointer       <= read_pointer + 9'd1;
      end else if (sending) begin
        ofifo_read_enable  <= 1'b1;
        ofifo_read_address <= read_pointer[7:0];
        read_pointer       <= read_pointer + 9'd1;
        if (header_ready) begin
          words_left <= header_rest;
        end else begin
          words_left <= words_left - 5'd1;
        end
        if (!header_ready && (words_left == 5'd1)) begin
          sending <= 1'b0;
        end
      end else begin
        ofifo_read_enable <= 1'b0;
      end
    end
  end

  // Read pipeline: address taken by the macro one edge after it is set,
  // data in the macro's register one edge later
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_coming   <= 1'b0;
      data_ready    <= 1'b0;
      header_issued <= 1'b0;
      header_coming <= 1'b0;
      header_ready  <= 1'b0;
      link_data     <= '0;
      link_valid    <= 1'b0;
    end else begin
      data_coming   <= ofifo_read_enable;
      data_ready    <= data_coming;
      header_issued <= taken;
      header_coming <= header_issued;
      header_ready  <= header_coming;
      link_valid    <= data_ready;
      if (data_ready) begin
        link_data <= ofifo_read_data;
      end
    end
  end

  always_ff @(posedge read_clk or negedge rst_stop_n) begin
    if (!rst_stop_n) begin
      link_stopped <= 1'b0;
    end else begin
      link_stopped <= stop_synced && !sending && !ofifo_read_enable && !data_coming && !data_ready;
    end
  end

endmodule
