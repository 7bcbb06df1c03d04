// ============================================================================
// dufur_capture.sv
// ADC input register and clock-crossing sample FIFO
// ============================================================================

module dufur_capture (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [13:0] adc_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        capture_run,
  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic        sample_first,
  output logic        sample_restart,
  output logic        sample_lost,
  output logic        cap_busy
);

  localparam int DEPTH = 16;

  // Entry: {lost, first, sample}
  logic [15:0] fifo [DEPTH];

  // ADC side
  logic [13:0] adc_sample;
  logic        adc_run;
  logic        adc_active;
  logic [4:0]  sample_index;
  logic        lost_pending;
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_adc;
  logic        fifo_full;
  logic [4:0]  write_binary_next;

  // Core side
  logic [4:0]  write_gray_core;
  logic        active_core;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic        fifo_empty;
  logic [15:0] read_word;
  logic        run_previous;
  logic        restart_pending;

  // ==========================================================================
  // ADC side
  // ==========================================================================

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_sample <= '0;
    end else begin
      adc_sample <= adc_data;
    end
  end

  dufur_sync #(
    .WIDTH (1)
  ) u_sync_run (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (capture_run),
    .q     (adc_run)
  );

  dufur_sync #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (read_gray),
    .q     (read_gray_adc)
  );

  assign fifo_full         = write_gray == {~read_gray_adc[4:3], read_gray_adc[2:0]};
  assign write_binary_next = write_binary + 5'd1;

  // Frame position runs on while the FIFO is full, so that a lost sample
  // keeps the frame boundaries in place
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sample_index <= '0;
    end else if (adc_run) begin
      sample_index <= sample_index + 5'd1;
    end else begin
      sample_index <= '0;
    end
  end

  // Write pointer and lost flag
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      lost_pending <= 1'b0;
    end else if (adc_run && fifo_full) begin
      lost_pending <= 1'b1;
    end else if (adc_run) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      lost_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        fifo[i] <= '0;
      end
    end else if (adc_run && !fifo_full) begin
      fifo[write_binary[3:0]] <= {lost_pending, sample_index == 5'd0, adc_sample};
    end
  end

  // Falls one edge after the last write, so that the core side sees the
  // last write pointer no later than the end of activity
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      adc_active <= 1'b0;
    end else begin
      adc_active <= adc_run;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  dufur_sync #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  dufur_sync #(
    .WIDTH (1)
  ) u_sync_active (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (adc_active),
    .q     (active_core)
  );

  assign fifo_empty       = read_gray == write_gray_core;
  assign read_binary_next = read_binary + 5'd1;
  assign read_word        = fifo[read_binary[3:0]];

  // Read pointer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!fifo_empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Sample transfer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      sample_data  <= '0;
      sample_first <= 1'b0;
      sample_lost  <= 1'b0;
    end else if (!fifo_empty) begin
      sample_valid <= 1'b1;
      sample_data  <= read_word[13:0];
      sample_first <= read_word[14];
      sample_lost  <= read_word[15];
    end else begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_lost  <= 1'b0;
    end
  end

  // Restart mark, held for the whole first frame after a start or reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_previous    <= 1'b0;
      restart_pending <= 1'b1;
      sample_restart  <= 1'b0;
    end else begin
      run_previous <= capture_run;
      if (!fifo_empty && read_word[14]) begin
        sample_restart <= restart_pending;
      end
      if (capture_run && !run_previous) begin
        restart_pending <= 1'b1;
      end else if (!fifo_empty && read_word[14]) begin
        restart_pending <= 1'b0;
      end
    end
  end

  assign cap_busy = active_core | !fifo_empty | sample_valid;

endmodule
