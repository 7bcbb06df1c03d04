// ============================================================================
// dufur_chn_sequencer.sv
// Frame schedule, coefficient halves and history read addresses
// ============================================================================

module dufur_chn_sequencer
  import dufur_pkg::*;
#(
  parameter int LANES = 4,
  parameter int HISTORY_MACROS = (LANES + 1) / 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_cfg_n,

  // Completed frames
  input  logic                        frame_ready,
  input  logic [2:0]                  ready_slot,
  input  logic [15:0]                 ready_number,
  input  logic [4:0]                  ready_fill,

  // Configuration
  input  logic [7:0]                  cfg_tone_mask,
  input  logic [39:0]                 cfg_tone_bin,
  input  logic                        capture_run,

  // Coefficient writes and swap
  input  logic                        coef_valid,
  input  logic [6:0]                  coef_address,
  input  logic [LANES*16-1:0]         coef_data,
  output logic                        coef_ready,
  input  logic                        coef_swap,
  output logic                        coef_swap_pending,
  output logic                        coef_active,

  // Coefficient macro
  output logic                        coef_enable,
  output logic                        coef_write,
  output logic [7:0]                  coef_mem_address,
  output logic [63:0]                 coef_mem_data,

  // History reads
  output logic [HISTORY_MACROS-1:0]   hist_read_enable,
  output logic [8*HISTORY_MACROS-1:0] hist_read_address,

  // Lane and sum control
  output logic                        operand_load,
  output logic [LANES-1:0]            tap_valid,
  output logic                        product_load,
  output logic                        product_first,
  output logic                        accumulate_load,
  output logic                        forward_load,
  output logic [4:0]                  forward_branch,
  output logic [2:0]                  forward_slot,
  output logic                        sum_load,
  output logic                        output_load,
  output logic [4:0]                  output_branch,

  // Frame state
  output frame_ctx_t                  frame_ctx,
  output logic                        frame_filling,
  output logic                        branch_soon,
  output logic                        busy
);

  localparam int FILL_FRAMES = 3 * LANES;
  localparam int LAST_STEP = CYCLES_MAC - 1;
  localparam int DEPTH = 8;

  // Frame waiting to start, its record held by the write side until it starts
  logic        start_pending;

  // Running frame
  logic        active;
  logic [6:0]  step;
  logic [4:0]  branch;
  logic [1:0]  phase;
  logic [2:0]  frame_slot;
  logic [4:0]  frame_fill;
  logic        active_half;
  logic        swap_pending;

  // Next state
  logic        last_step;
  logic        start_now;
  logic        read_next;
  logic        swap_now;
  logic        write_now;
  logic [6:0]  step_next;
  logic [4:0]  branch_next;
  logic [1:0]  phase_next;
  logic [2:0]  slot_next;
  logic [4:0]  fill_next;
  logic        half_next;
  logic        start_pending_next;
  logic        swap_pending_next;

  assign last_step = (step == 7'(LAST_STEP));
  assign start_now = start_pending & (~active | last_step);
  assign read_next = start_now | (active & ~last_step);
  assign write_now = coef_valid & coef_ready;

  // A swap waits for the next frame, or for an idle unit with the capture stopped
  assign swap_now = swap_pending & (start_now | (~capture_run & ~active & ~start_pending));

  assign step_next = start_now ? 7'd0 : step + 7'd1;
  assign phase_next = (start_now | phase == 2'd2) ? 2'd0 : phase + 2'd1;
  assign branch_next = start_now ? 5'd0 : (phase == 2'd2) ? branch + 5'd1 : branch;
  assign slot_next = start_now ? ready_slot : frame_slot;
  assign fill_next = start_now ? ready_fill : frame_fill;
  assign half_next = active_half ^ swap_now;
  assign start_pending_next = frame_ready | (start_pending & ~start_now);
  assign swap_pending_next = swap_pending ? ~swap_now : coef_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      branch <= '0;
      phase <= '0;
      frame_slot <= '0;
      frame_fill <= '0;
    end else if (read_next) begin
      active <= 1'b1;
      step <= step_next;
      branch <= branch_next;
      phase <= phase_next;
      frame_slot <= slot_next;
      frame_fill <= fill_next;
    end else begin
      active <= 1'b0;
    end
  end

  // Frame context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ctx <= '0;
    end else if (start_now) begin
      frame_ctx.number <= ready_number;
      frame_ctx.mask <= cfg_tone_mask;
      frame_ctx.bin <= cfg_tone_bin;
    end
  end

  assign frame_filling = (frame_fill != 5'(FILL_FRAMES));

  // Coefficient halves
  // The active half is configuration, so a datapath reset leaves it and a
  // pending swap alone and only rst_n clears them.
  always_ff @(posedge clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      active_half <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      active_half <= half_next;
      swap_pending <= swap_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ~swap_pending_next & ~start_pending_next & ~(read_next & step_next != 7'(LAST_STEP));
    end
  end

  assign coef_active = active_half;
  assign coef_swap_pending = swap_pending;

  // Coefficient port, one read per cycle of a frame, writes in the free cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
      coef_mem_address <= '0;
      coef_mem_data <= '0;
    end else if (read_next) begin
      coef_enable <= 1'b1;
      coef_write <= 1'b0;
      coef_mem_address <= {half_next, step_next};
    end else if (write_now) begin
      coef_enable <= 1'b1;
      coef_write <= 1'b1;
      coef_mem_address <= {~active_half, coef_address};
      coef_mem_data <= 64'(coef_data);
    end else begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
    end
  end

  // History reads, slot s - 6m - k and word b for macro m
  for (genvar macro = 0; macro < HISTORY_MACROS; macro++) begin : g_read
    logic [2:0] read_slot_next;
    logic [2:0] read_slot;

    assign read_slot_next = slot_next - 3'(6 * macro) - 3'(phase_next);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_slot <= '0;
      end else if (read_next) begin
        read_slot <= read_slot_next;
      end
    end

    assign hist_read_enable[macro] = active;
    assign hist_read_address[8*macro +: 8] = {read_slot, branch};
  end

  // Control pipeline, index n holds cycle c + n of step c, index 0 the counters
  logic             pipe_mac    [DEPTH];
  logic             pipe_first  [4];
  logic             pipe_last   [7];
  logic [4:0]       pipe_branch [7];
  logic [2:0]       pipe_slot   [4];
  logic [LANES-1:0] pipe_valid  [3];

  assign pipe_mac[0] = active;
  assign pipe_first[0] = active & (phase == 2'd0);
  assign pipe_last[0] = active & (phase == 2'd2);
  assign pipe_branch[0] = branch;
  assign pipe_slot[0] = frame_slot;

  // Taps that reach before frame 0 of the capture read as zero
  for (genvar lane = 0; lane < LANES; lane++) begin : g_valid
    assign pipe_valid[0][lane] = (5'(3 * lane) + 5'(phase)) <= frame_fill;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index < DEPTH; index++) begin
        pipe_mac[index] <= 1'b0;
      end
      for (int index = 1; index < 4; index++) begin
        pipe_first[index] <= 1'b0;
      end
      for (int index = 1; index < 7; index++) begin
        pipe_last[index] <= 1'b0;
        pipe_branch[index] <= '0;
      end
      for (int index = 1; index < 4; index++) begin
        pipe_slot[index] <= '0;
      end
      for (int index = 1; index < 3; index++) begin
        pipe_valid[index] <= '0;
      end
    end else begin
      for (int index = 1; index < DEPTH; index++) begin
        pipe_mac[index] <= pipe_mac[index-1];
      end
      for (int index = 1; index < 4; index++) begin
        pipe_first[index] <= pipe_first[index-1];
      end
      for (int index = 1; index < 7; index++) begin
        pipe_last[index] <= pipe_last[index-1];
      end
      for (int index = 1; index < 7; index++) begin
        if (pipe_mac[index-1]) begin
          pipe_branch[index] <= pipe_branch[index-1];
        end
      end
      for (int index = 1; index < 4; index++) begin
        if (pipe_mac[index-1]) begin
          pipe_slot[index] <= pipe_slot[index-1];
        end
      end
      for (int index = 1; index < 3; index++) begin
        if (pipe_mac[index-1]) begin
          pipe_valid[index] <= pipe_valid[index-1];
        end
      end
    end
  end

  assign operand_load = pipe_mac[2];
  assign tap_valid = pipe_valid[2];
  assign product_load = pipe_mac[3];
  assign product_first = pipe_first[3];
  assign forward_load = pipe_last[3];
  assign forward_branch = pipe_branch[3];
  assign forward_slot = pipe_slot[3];
  assign accumulate_load = pipe_mac[4];
  assign sum_load = pipe_last[5];
  assign output_load = pipe_last[6];
  assign output_branch = pipe_branch[6];
  assign branch_soon = pipe_mac[7];

  always_comb begin
    busy = start_pending | active | swap_pending | coef_enable;
    for (int index = 0; index < DEPTH; index++) begin
      busy = busy | pipe_mac[index];
    end
  end

  // Checks: exactly 96 MAC cycles per frame, and no frame lost to an overrun
  // The last cycle's state is kept in a register reset with the unit, since
  // $past would carry a value from before a reset that stopped the clock.
  logic [7:0] check_cycles;
  logic       check_active;
  logic [2:0] check_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cycles <= '0;
    end else if (start_now) begin
      check_cycles <= '0;
    end else if (active) begin
      check_cycles <= check_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_active <= 1'b0;
      check_slot <= '0;
    end else begin
      check_active <= active;
      check_slot <= ready_slot;
    end
  end

  logic check_slot_changed;

  assign check_slot_changed = ready_slot != check_slot;

  frame_length_back_to_back: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_now && active && check_cycles != 8'(CYCLES_MAC - 1)));
  frame_length_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(!active && check_active && check_cycles != 8'(CYCLES_MAC)));
  frame_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_ready && start_pending && !start_now));
  record_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_pending && check_slot_changed));

endmodule
