// ============================================================================
// dufur_pkt_coef.sv
// Coefficient staging FIFO and half swap handshake
// ============================================================================

module dufur_pkt_coef #(
  parameter int LANES = 4,
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // From the decoder
  input  logic                  packet_valid,
  input  logic                  push,
  input  logic [6:0]            push_address,
  input  logic [16*LANES-1:0]   push_data,
  input  logic                  swap_request,
  input  logic                  reset_request,
  output logic                  full,
  output logic                  empty,
  output logic                  swap_busy,

  // To the channelizer
  output logic                  coef_valid,
  input  logic                  coef_ready,
  output logic [6:0]            coef_address,
  output logic [16*LANES-1:0]   coef_data,
  output logic                  coef_swap,
  input  logic                  coef_swap_pending,
  output logic                  coef_pending
);

  localparam int COEF_WIDTH = 16 * LANES;
  localparam int POINTER    = $clog2(DEPTH);

  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_WARM,
    SWAP_PULSE,
    SWAP_WAIT
  } swap_state_t;

  logic [6:0]            entry_address [DEPTH];
  logic [COEF_WIDTH-1:0] entry_data    [DEPTH];
  logic [POINTER:0]      write_pointer;
  logic [POINTER:0]      read_pointer;
  logic                  pop;
  logic [1:0]            pending_history;
  logic                  clock_running;
  swap_state_t           swap_state;
  logic                  staging_enable;
  logic                  staging_clk;

  // Staging clock, open in reset, while a packet waits, while a word or a
  // swap is pending and until the request history has emptied. A waiting
  // packet stands in for push, which is decoded from host-side registers
  // behind a timing exception and so cannot time a gate.
  assign staging_enable = !rst_n || packet_valid || coef_pending || (pending_history != 2'd0);

  dufur_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (1'b0),
    .gated_clk   (staging_clk)
  );

  // Staging storage
  assign empty = (write_pointer == read_pointer);
  assign full  = (write_pointer == {~read_pointer[POINTER], read_pointer[POINTER-1:0]});
  assign pop   = coef_valid && coef_ready;

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_address[i] <= '0;
        entry_data[i]    <= '0;
      end
    end else if (push) begin
      write_pointer                           <= write_pointer + 1'b1;
      entry_address[write_pointer[POINTER-1:0]] <= push_address;
      entry_data[write_pointer[POINTER-1:0]]    <= push_data;
    end
  end

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign coef_address = entry_address[read_pointer[POINTER-1:0]];
  assign coef_data    = entry_data[read_pointer[POINTER-1:0]];

  // The channelizer clock runs two edges after coef_pending rises, so a
  // word or a swap is offered only once the request has stood two cycles
  assign coef_pending  = !empty || swap_busy;
  assign clock_running = &pending_history;

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_history <= '0;
    end else begin
      pending_history <= {pending_history[0], coef_pending};
    end
  end

  // No word is offered while the decoder requests a datapath reset. That
  // reset asserts just after the next edge and clears the channelizer's
  // port registers before the macro's write, so a word taken at that edge
  // would be lost. The word waits here, where only rst_n clears it.
  assign coef_valid = !empty && clock_running && !reset_request;

  // Swap request, one pulse, then wait for the channelizer to finish it
  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_state <= SWAP_IDLE;
      coef_swap  <= 1'b0;
    end else begin
      coef_swap <= 1'b0;
      case (swap_state)
        SWAP_IDLE: begin
          if (swap_request) begin
            swap_state <= SWAP_WARM;
          end
        end
        SWAP_WARM: begin
          if (clock_running) begin
            swap_state <= SWAP_PULSE;
            coef_swap  <= 1'b1;
          end
        end
        SWAP_PULSE: begin
          swap_state <= SWAP_WAIT;
        end
        default: begin
          if (!coef_swap_pending) begin
            swap_state <= SWAP_IDLE;
          end
        end
      endcase
    end
  end

  assign swap_busy = (swap_state != SWAP_IDLE);

endmodule
