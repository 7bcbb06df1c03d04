// ============================================================================
// dufur_chn_sample_write.sv
// Frame tracking and history writes from the capture stream
// ============================================================================

module dufur_chn_sample_write #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [13:0] sample_data,
  input  logic        sample_first,
  input  logic        sample_restart,

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,

  output logic        frame_ready,
  output logic [2:0]  ready_slot,
  output logic [15:0] ready_number,
  output logic [4:0]  ready_fill,

  output logic        busy
);

  localparam int FILL_FRAMES = 3 * LANES;
  localparam int DEPTH = 4;

  // Frame being received
  logic        in_frame;
  logic        frame_done;
  logic [4:0]  position;
  logic [2:0]  write_slot;
  logic [15:0] write_number;
  logic [4:0]  write_fill;

  logic        start_of_frame;
  logic        continue_frame;
  logic        accept;
  logic        last_sample;
  logic [2:0]  slot_new;
  logic [15:0] number_new;
  logic [4:0]  fill_new;

  assign start_of_frame = sample_valid & sample_first;
  assign continue_frame = sample_valid & ~sample_first & in_frame & ~frame_done;
  assign accept = start_of_frame | continue_frame;
  assign last_sample = continue_frame & (position == 5'd31);

  // A cut-short frame gives its slot and number to the next frame
  always_comb begin
    slot_new = write_slot;
    number_new = write_number;
    fill_new = write_fill;
    if (frame_done) begin
      slot_new = write_slot + 3'd1;
      number_new = write_number + 16'd1;
      fill_new = (write_fill == 5'(FILL_FRAMES)) ? write_fill : write_fill + 5'd1;
    end
    if (sample_restart) begin
      number_new = '0;
      fill_new = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_done <= 1'b0;
      position <= '0;
      write_slot <= '0;
      write_number <= '0;
      write_fill <= '0;
    end else if (start_of_frame) begin
      in_frame <= 1'b1;
      frame_done <= 1'b0;
      position <= 5'd1;
      write_slot <= slot_new;
      write_number <= number_new;
      write_fill <= fill_new;
    end else if (continue_frame) begin
      position <= position + 5'd1;
      frame_done <= last_sample;
    end
  end

  // Record of the completed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_slot <= '0;
      ready_number <= '0;
      ready_fill <= '0;
    end else if (last_sample) begin
      ready_slot <= write_slot;
      ready_number <= write_number;
      ready_fill <= write_fill;
    end
  end

  // Write queue
  logic [13:0] queue_sample   [DEPTH];
  logic [4:0]  queue_position [DEPTH];
  logic [2:0]  queue_slot     [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        second_half;
  logic        pop;
  logic [13:0] data;

  assign pop = (count != 3'd0) & second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_sample[entry] <= '0;
        queue_position[entry] <= '0;
        queue_slot[entry] <= '0;
      end
    end else if (accept) begin
      queue_sample[tail] <= sample_data;
      queue_position[tail] <= start_of_frame ? 5'd0 : position;
      queue_slot[tail] <= start_of_frame ? slot_new : write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (accept & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~accept) begin
        count <= count - 3'd1;
      end
    end
  end

  // Each sample is written twice, low half of its slot, then high half three slots on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
      data <= '0;
      frame_ready <= 1'b0;
    end else if (count == 3'd0) begin
      write_enable <= 1'b0;
      frame_ready <= 1'b0;
    end else if (!second_half) begin
      second_half <= 1'b1;
      write_enable <= 1'b1;
      write_address <= {queue_slot[head], queue_position[head]};
      data <= queue_sample[head];
      frame_ready <= (queue_position[head] == 5'd31);
    end else begin
      second_half <= 1'b0;
      write_enable <= 1'b1;
      write_address <= {queue_slot[head] + 3'd3, queue_position[head]};
      frame_ready <= 1'b0;
    end
  end

  // second_half is set while the low-half write is presented
  assign write_data = {2'b00, data, 2'b00, data};
  assign write_mask = second_half ? 32'h0000_ffff : 32'hffff_0000;

  assign busy = (count != 3'd0) | write_enable | frame_ready;

  // Checks
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && !pop && count == 3'(DEPTH)));

endmodule
