// ============================================================================
// chn_tb.sv
// Unit bench of the channelizer against the bit-accurate model
// ============================================================================

module chn_tb;
  import dufur_pkg::*;

  parameter int    LANES = 4;
  parameter string VECTORS = "tests/cases/unit_chn";

  localparam int HISTORY_MACROS = (LANES + 1) / 2;
  localparam int WIDTH = 16 * LANES;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_BRANCHES = 4096;
  localparam int MAX_FRAMES = 128;
  localparam int TIMEOUT = 200000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // 7.272 ns period, in picoseconds
  always #3636 clk = ~clk;

  // Stimulus
  logic                       sample_valid = 1'b0;
  logic [13:0]                sample_data = '0;
  logic                       sample_first = 1'b0;
  logic                       sample_restart = 1'b0;
  logic                       sample_lost = 1'b0;
  logic [7:0]                 cfg_tone_mask = '0;
  logic [39:0]                cfg_tone_bin = '0;
  logic                       capture_run = 1'b0;
  logic                       coef_valid = 1'b0;
  logic [6:0]                 coef_address = '0;
  logic [WIDTH-1:0]           coef_data = '0;
  logic                       coef_swap = 1'b0;

  // Responses
  logic                        coef_ready;
  logic                        coef_swap_pending;
  logic                        coef_active;
  logic                        branch_valid;
  logic [4:0]                  branch_index;
  logic [17:0]                 branch_data;
  frame_ctx_t                  branch_ctx;
  logic                        branch_fill;
  logic                        branch_soon;
  logic                        chn_busy;
  logic [15:0]                 frame_number_latest;
  logic                        filling;
  logic                        coef_enable;
  logic                        coef_write;
  logic [7:0]                  coef_mem_address;
  logic [63:0]                 coef_mem_data;
  logic [63:0]                 coef_mem_read_data;
  logic [HISTORY_MACROS-1:0]   hist_read_enable;
  logic [8*HISTORY_MACROS-1:0] hist_read_address;
  logic [32*HISTORY_MACROS-1:0] hist_read_data;
  logic [HISTORY_MACROS-1:0]   hist_write_enable;
  logic [8*HISTORY_MACROS-1:0] hist_write_address;
  logic [32*HISTORY_MACROS-1:0] hist_write_data;
  logic [32*HISTORY_MACROS-1:0] hist_write_mask;

  dufur_channelizer #(
    .LANES (LANES)
  ) u_chn (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_cfg_n           (rst_n),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .sample_first        (sample_first),
    .sample_restart      (sample_restart),
    .sample_lost         (sample_lost),
    .cfg_tone_mask       (cfg_tone_mask),
    .cfg_tone_bin        (cfg_tone_bin),
    .capture_run         (capture_run),
    .coef_valid          (coef_valid),
    .coef_address        (coef_address),
    .coef_data           (coef_data),
    .coef_ready          (coef_ready),
    .coef_swap           (coef_swap),
    .coef_swap_pending   (coef_swap_pending),
    .coef_active         (coef_active),
    .branch_valid        (branch_valid),
    .branch_index        (branch_index),
    .branch_data         (branch_data),
    .branch_ctx          (branch_ctx),
    .branch_fill         (branch_fill),
    .branch_soon         (branch_soon),
    .chn_busy            (chn_busy),
    .frame_number_latest (frame_number_latest),
    .filling             (filling),
    .coef_enable         (coef_enable),
    .coef_write          (coef_write),
    .coef_mem_address    (coef_mem_address),
    .coef_mem_data       (coef_mem_data),
    .coef_mem_read_data  (coef_mem_read_data),
    .hist_read_enable    (hist_read_enable),
    .hist_read_address   (hist_read_address),
    .hist_read_data      (hist_read_data),
    .hist_write_enable   (hist_write_enable),
    .hist_write_address  (hist_write_address),
    .hist_write_data     (hist_write_data),
    .hist_write_mask     (hist_write_mask)
  );

  // Memories
  chn_sram_1p_model u_coef (
    .clk        (clk),
    .enable     (coef_enable),
    .write      (coef_write),
    .address    (coef_mem_address),
    .write_data (coef_mem_data),
    .read_data  (coef_mem_read_data)
  );

  logic [HISTORY_MACROS-1:0] hist_conflict;

  for (genvar macro = 0; macro < HISTORY_MACROS; macro++) begin : g_hist
    assign hist_conflict[macro] = (u_hist.conflicts != 0);

    chn_sram_2p_model u_hist (
      .clk           (clk),
      .read_enable   (hist_read_enable[macro]),
      .read_address  (hist_read_address[8*macro +: 8]),
      .read_data     (hist_read_data[32*macro +: 32]),
      .write_enable  (hist_write_enable[macro]),
      .write_address (hist_write_address[8*macro +: 8]),
      .write_data    (hist_write_data[32*macro +: 32]),
      .write_mask    (hist_write_mask[32*macro +: 32])
    );
  end

  // Vectors
  logic [31:0]      samples   [MAX_SAMPLES];
  logic [63:0]      expected  [MAX_BRANCHES];
  logic [47:0]      contexts  [MAX_FRAMES];
  logic [31:0]      control   [3];
  logic [WIDTH-1:0] coef_idle [96];
  logic [WIDTH-1:0] coef_run  [97];

  int run_writes_after;
  int swap_at;
  int frame_total;

  initial begin
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      samples[index] = 32'hffff_ffff;
    end
    $readmemh({VECTORS, "/samples.hex"}, samples);
    $readmemh({VECTORS, $sformatf("/expected_l%0d.hex", LANES)}, expected);
    $readmemh({VECTORS, "/config.hex"}, contexts);
    $readmemh({VECTORS, "/control.hex"}, control);
    $readmemh({VECTORS, $sformatf("/coef_idle_l%0d.hex", LANES)}, coef_idle);
    $readmemh({VECTORS, $sformatf("/coef_run_l%0d.hex", LANES)}, coef_run);
    run_writes_after = int'(control[0]);
    swap_at = int'(control[1]);
    frame_total = int'(control[2]);
  end

  // Bookkeeping, all observed at the falling edge
  int cycle = 0;
  int errors = 0;
  int compared = 0;
  int frame = 0;
  int branch_count = 0;
  int last_branch_cycle = 0;
  int frame_start_cycle = -1000;
  int closest_frames = 1000;
  int last_sample_cycle [$];
  int quickest_frame = 1000;
  int stream_position = 0;
  int soon_cycles = 0;
  int idle_index = 0;
  int run_index = 0;
  int idle_first_cycle = -1;
  int idle_last_cycle = -1;
  bit idle_load = 1'b0;
  bit run_load = 1'b0;
  bit swap_issued = 1'b0;
  bit swap_active_before = 1'b0;
  int swap_requests = 0;
  int swaps_sent = 0;
  logic [3:0] soon_history = '0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Branch sums against the model
  always @(negedge clk) begin
    cycle++;
    soon_history = {soon_history[2:0], branch_soon};
    if (cycle > TIMEOUT) begin
      $fatal(1, "timeout at cycle %0d", cycle);
    end
    if (rst_n) begin
      if (branch_soon) begin
        soon_cycles++;
      end
      if (coef_ready && coef_swap_pending) begin
        fail("coef_ready high while a swap is pending");
      end
      if (branch_valid) begin
        check_branch();
      end
    end
  end

  task automatic check_branch();
    logic [63:0] want;
    logic [47:0] context_word;

    want = expected[branch_count];
    if ($isunknown(branch_data) || $isunknown(branch_index)) begin
      fail("unknown branch output");
    end
    if (branch_count >= 32 * frame_total) begin
      fail("more branch sums than expected");
      return;
    end
    if (!soon_history[0]) begin
      fail("branch_soon low while a branch is presented");
    end
    if (branch_index != want[22:18]) begin
      fail($sformatf("branch index %0d, expected %0d", branch_index, want[22:18]));
    end
    if (branch_data != want[17:0]) begin
      fail($sformatf("frame %0d branch %0d: %0d, expected %0d", frame, branch_index,
                     $signed(branch_data), $signed(want[17:0])));
    end
    if (branch_index != 5'd0 && cycle - last_branch_cycle != 3) begin
      fail($sformatf("branch %0d came %0d cycles after the previous one",
                     branch_index, cycle - last_branch_cycle));
    end
    last_branch_cycle = cycle;

    if (branch_index == 5'd0) begin
      if (last_sample_cycle.size() != 0) begin
        if (cycle - last_sample_cycle[0] < quickest_frame) begin
          quickest_frame = cycle - last_sample_cycle[0];
        end
        void'(last_sample_cycle.pop_front());
      end
      if (cycle - frame_start_cycle < closest_frames) begin
        closest_frames = cycle - frame_start_cycle;
      end
      frame_start_cycle = cycle;
      context_word = contexts[frame];
      if (!soon_history[2] || !soon_history[1]) begin
        fail("branch_soon not high two cycles before branch 0");
      end
      if (branch_ctx.number != want[38:23] || frame_number_latest != want[38:23]) begin
        fail($sformatf("frame number %0d, expected %0d", branch_ctx.number, want[38:23]));
      end
      if (branch_fill != want[39] || filling != want[39]) begin
        fail($sformatf("fill flag %0d, expected %0d", branch_fill, want[39]));
      end
      if (branch_ctx.mask != context_word[47:40] || branch_ctx.bin != context_word[39:0]) begin
        fail("frame context differs from the configuration at the frame start");
      end
      if (frame == swap_at + 1 && (coef_active == swap_active_before || coef_swap_pending)) begin
        fail("swap did not take effect at the next frame start");
      end
    end

    // Configuration of the next frame, set well inside this one
    if (branch_index == 5'd16) begin
      context_word = contexts[frame + 1];
      cfg_tone_mask = context_word[47:40];
      cfg_tone_bin = context_word[39:0];
    end

    // Coefficient load during traffic and the swap
    if (branch_index == 5'd31 && frame == run_writes_after) begin
      run_load = 1'b1;
    end
    if (branch_index == 5'd0 && frame == swap_at) begin
      if (run_index != 96) begin
        fail($sformatf("only %0d traffic writes accepted before the swap", run_index));
      end
      swap_issued = 1'b1;
      swap_active_before = coef_active;
      swap_requests++;
    end

    compared++;
    branch_count++;
    if (branch_index == 5'd31) begin
      frame++;
    end
  endtask

  // Sample 31 of each frame, seen at the edge that takes it
  always @(posedge clk) begin
    if (sample_valid) begin
      stream_position = sample_first ? 1 : stream_position + 1;
      if (stream_position == 32) begin
        last_sample_cycle.push_back(cycle);
      end
    end
  end

  // Coefficient writes, prototype while idle, random words in traffic
  always @(negedge clk) begin
    coef_swap = 1'b0;
    if (swaps_sent < swap_requests) begin
      coef_swap = 1'b1;
      swaps_sent++;
    end
  end

  always @(negedge clk) begin
    if (coef_valid && coef_ready) begin
      if (idle_load) begin
        idle_index++;
        idle_last_cycle = cycle;
      end else begin
        run_index++;
        if (run_index == 97 && swap_issued && coef_active == swap_active_before) begin
          fail("a write was taken before the swap was done");
        end
      end
    end
    coef_valid = 1'b0;
    if (idle_load && idle_index < 96) begin
      coef_valid = 1'b1;
      coef_address = 7'(idle_index);
      coef_data = coef_idle[idle_index];
      if (idle_first_cycle < 0) begin
        idle_first_cycle = cycle;
      end
    end
    if (!idle_load && run_load && (run_index < 96 || (run_index == 96 && swap_issued))) begin
      coef_valid = 1'b1;
      coef_address = (run_index == 96) ? 7'd0 : 7'(run_index);
      coef_data = coef_run[run_index];
    end
  end

  // Capture stream
  task automatic drive_stream();
    logic [31:0] word;
    int gap;

    for (int index = 0; index < MAX_SAMPLES; index++) begin
      word = samples[index];
      if (word == 32'hffff_ffff) begin
        break;
      end
      gap = int'(word[23:16]);
      repeat (gap) begin
        @(negedge clk);
        sample_valid = 1'b0;
        capture_run = word[24];
      end
      if (word[25]) begin
        @(negedge clk);
        sample_valid = 1'b1;
        sample_data = word[13:0];
        sample_first = word[14];
        sample_restart = word[15];
        capture_run = word[24];
      end
    end
    @(negedge clk);
    sample_valid = 1'b0;
    capture_run = 1'b0;
  endtask

  initial begin
    logic [47:0] context_word;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (coef_active !== 1'b0 || coef_swap_pending !== 1'b0 || filling !== 1'b1 || chn_busy !== 1'b0) begin
      fail("state after reset");
    end

    // Idle load into the inactive half, one word per cycle, then an idle swap
    idle_load = 1'b1;
    wait (idle_index == 96);
    @(negedge clk);
    idle_load = 1'b0;
    if (idle_last_cycle - idle_first_cycle > 96) begin
      fail($sformatf("idle load took %0d cycles", idle_last_cycle - idle_first_cycle + 1));
    end
    swap_requests++;
    wait (coef_swap);
    @(negedge clk);
    if (!coef_swap_pending) begin
      fail("swap not pending after the pulse");
    end
    repeat (3) @(negedge clk);
    if (coef_active !== 1'b1 || coef_swap_pending) begin
      fail("idle swap not done at once");
    end

    context_word = contexts[0];
    cfg_tone_mask = context_word[47:40];
    cfg_tone_bin = context_word[39:0];

    drive_stream();

    // Drain, then everything must be quiet
    wait (!chn_busy);
    repeat (4) @(negedge clk);
    if (coef_enable || coef_write || |hist_read_enable || |hist_write_enable) begin
      fail("memory enabled while idle");
    end
    if (branch_count != 32 * frame_total) begin
      fail($sformatf("%0d branch sums, expected %0d", branch_count, 32 * frame_total));
    end
    if (soon_cycles != 96 * frame_total) begin
      fail($sformatf("branch_soon high for %0d cycles, expected %0d", soon_cycles, 96 * frame_total));
    end
    // Sample 31 taken at edge A, branch 0 presented after edge A + 12
    if (quickest_frame != 13) begin
      fail($sformatf("branch 0 came %0d cycles after sample 31, expected 13", quickest_frame));
    end
    if (closest_frames != 96) begin
      fail($sformatf("closest frames %0d cycles apart, the stream must give 96", closest_frames));
    end
    if (run_index != 97) begin
      fail($sformatf("%0d traffic writes accepted, expected 97", run_index));
    end
    if (|hist_conflict) begin
      fail("history read and write met on one word");
    end

    $display("chn_tb LANES=%0d: %0d frames, %0d branch sums compared", LANES, frame, compared);
    $display("%0d passed, %0d failed", compared - errors, errors);
    if (errors != 0) begin
      $fatal(1, "channelizer bench failed");
    end
    $finish;
  end

endmodule
