// ============================================================================
// dufur_pkt_decoder.sv
// Packet dispatch, reset requests and BIST acceptance
// ============================================================================

module dufur_pkt_decoder #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Packet FIFO head
  input  logic                    fifo_valid,
  input  logic [2:0]              fifo_opcode,
  input  logic [8+16*LANES-1:0]   fifo_payload,
  output logic                    fifo_pop,

  // Conditions
  input  logic                    staging_full,
  input  logic                    staging_empty,
  input  logic                    swap_busy,
  input  logic                    bist_active,
  input  logic                    status_request_pending,
  input  logic                    config_busy,
  input  logic                    tones_enabled,
  input  logic                    ofifo_empty,
  input  logic                    datapath_busy,
  input  logic                    bist_busy,
  input  logic                    link_reset_due,

  // Actions
  output logic                    reg_write,
  output logic [7:0]              reg_address,
  output logic [15:0]             reg_data,
  output logic                    coef_push,
  output logic [6:0]              coef_push_address,
  output logic [16*LANES-1:0]     coef_push_data,
  output logic                    swap_request,
  output logic                    status_request,
  output logic                    bist_request,
  output logic                    bist_refused,
  output logic                    reset_dp_request,
  output logic                    reset_cap_request,
  output logic                    reset_link_request
);

  localparam int PAYLOAD_WIDTH = 8 + 16 * LANES;
  localparam int COEF_WIDTH    = 16 * LANES;

  localparam logic [2:0] OP_REG_WRITE      = 3'd1;
  localparam logic [2:0] OP_COEF_WRITE     = 3'd2;
  localparam logic [2:0] OP_COEF_SWAP      = 3'd3;
  localparam logic [2:0] OP_RESET          = 3'd4;
  localparam logic [2:0] OP_BIST_START     = 3'd5;
  localparam logic [2:0] OP_STATUS_REQUEST = 3'd6;

  logic       ready;
  logic [2:0] reset_hold;
  logic       bist_accept;
  logic [7:0] coef_word;
  logic       state_enable;
  logic       state_clk;

  // Readiness of the packet at the head of the FIFO
  always_comb begin
    case (fifo_opcode)
      OP_REG_WRITE:      ready = !config_busy;
      OP_COEF_WRITE:     ready = !staging_full && !swap_busy && !bist_active;
      OP_COEF_SWAP:      ready = staging_empty && !swap_busy;
      OP_RESET:          ready = (reset_hold == 3'd0);
      OP_BIST_START:     ready = staging_empty && !swap_busy && !config_busy && !status_request_pending
                                 && !reset_dp_request && !reset_link_request && !link_reset_due;
      OP_STATUS_REQUEST: ready = !bist_active && !status_request_pending;
      default:           ready = 1'b1;
    endcase
  end

  assign fifo_pop = fifo_valid && ready;

  // Register and coefficient fields
  assign reg_write   = fifo_pop && (fifo_opcode == OP_REG_WRITE);
  assign reg_address = fifo_payload[23:16];
  assign reg_data    = fifo_payload[15:0];

  // Word addresses above 95 lie outside a coefficient half and are ignored
  assign coef_word         = fifo_payload[PAYLOAD_WIDTH-1:COEF_WIDTH];
  assign coef_push         = fifo_pop && (fifo_opcode == OP_COEF_WRITE) && (coef_word < 8'd96);
  assign coef_push_address = coef_word[6:0];
  assign coef_push_data    = fifo_payload[COEF_WIDTH-1:0];

  assign swap_request   = fifo_pop && (fifo_opcode == OP_COEF_SWAP);
  assign status_request = fifo_pop && (fifo_opcode == OP_STATUS_REQUEST);

  // State clock, open in reset, while a packet waits and until a reset or
  // BIST request has ended
  assign state_enable = !rst_n || fifo_valid || (reset_hold != 3'd0) || bist_request || bist_refused;

  dufur_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (1'b0),
    .gated_clk   (state_clk)
  );

  // Reset levels, four core cycles
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold         <= '0;
      reset_dp_request   <= 1'b0;
      reset_cap_request  <= 1'b0;
      reset_link_request <= 1'b0;
    end else if (fifo_pop && (fifo_opcode == OP_RESET)) begin
      reset_hold         <= 3'd4;
      reset_dp_request   <= fifo_payload[0];
      reset_cap_request  <= fifo_payload[1];
      reset_link_request <= fifo_payload[2];
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
      if (reset_hold == 3'd1) begin
        reset_dp_request   <= 1'b0;
        reset_cap_request  <= 1'b0;
        reset_link_request <= 1'b0;
      end
    end
  end

  // BIST acceptance
  // capture_run follows the mask one cycle later, so the mask stands for it.
  // BIST_START waits behind a link or datapath reset until the frame
  // builder is in reset (link_reset_due, synchronized, has fallen), so that
  // it finds the output FIFO as that reset leaves it.
  assign bist_accept = !tones_enabled && !datapath_busy && ofifo_empty && !bist_active;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= 1'b0;
      if (fifo_pop && (fifo_opcode == OP_BIST_START)) begin
        if (bist_accept) begin
          bist_request <= 1'b1;
        end else begin
          bist_refused <= 1'b1;
        end
      end else if (bist_busy) begin
        bist_request <= 1'b0;
      end
    end
  end

endmodule
