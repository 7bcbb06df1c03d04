// ============================================================================
// dufur_pkt_receiver.sv
// Host link deframer with packet length check
// ============================================================================

module dufur_pkt_receiver #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   host_data,
  input  logic                         host_valid,
  input  logic                         fifo_full,
  output logic                         packet_write,
  output logic [2:0]                   packet_opcode,
  output logic [8+16*LANES-1:0]        packet_payload,
  output logic                         overrun_toggle,
  output logic                         bad_toggle
);

  localparam int PAYLOAD_WIDTH = 8 + 16 * LANES;
  localparam int COUNT_MAX     = 31;

  logic [3:0]               data_q;
  logic                     valid_q;
  logic                     in_packet;
  logic [3:0]               opcode;
  logic [4:0]               count;
  logic [4:0]               length_expected;
  logic                     length_ok;
  logic                     packet_end;
  logic                     deframe_enable;
  logic                     deframe_clk;

  // Input registers at the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q  <= host_data;
      valid_q <= host_valid;
    end
  end

  // Expected length by opcode, opcode included
  always_comb begin
    case (opcode)
      4'h1:    length_expected = 5'd7;
      4'h2:    length_expected = 5'(3 + 4 * LANES);
      4'h3:    length_expected = 5'd1;
      4'h4:    length_expected = 5'd2;
      4'h5:    length_expected = 5'd1;
      4'h6:    length_expected = 5'd1;
      default: length_expected = 5'd0;
    endcase
  end

  assign length_ok  = (count == length_expected);
  assign packet_end = in_packet && !valid_q;

  // Deframer clock, open in reset and from the first nibble of a packet to
  // its close
  assign deframe_enable = !rst_n || valid_q || in_packet;

  dufur_clock_gate u_gate_deframe (
    .clk         (clk),
    .enable      (deframe_enable),
    .test_enable (1'b0),
    .gated_clk   (deframe_clk)
  );

  // Deframing
  always_ff @(posedge deframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet      <= 1'b0;
      opcode         <= '0;
      count          <= '0;
      packet_payload <= '0;
    end else if (valid_q) begin
      if (!in_packet) begin
        in_packet <= 1'b1;
        opcode    <= data_q;
        count     <= 5'd1;
      end else begin
        packet_payload <= {packet_payload[PAYLOAD_WIDTH-5:0], data_q};
        if (count != 5'(COUNT_MAX)) begin
          count <= count + 5'd1;
        end
      end
    end else begin
      in_packet <= 1'b0;
    end
  end

  assign packet_opcode = opcode[2:0];
  assign packet_write  = packet_end && length_ok && !fifo_full;

  // Error events, passed to the core as toggles
  always_ff @(posedge deframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_toggle <= 1'b0;
      bad_toggle     <= 1'b0;
    end else if (packet_end) begin
      if (!length_ok) begin
        bad_toggle <= !bad_toggle;
      end else if (fifo_full) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

endmodule
