// ============================================================================
// fft_tb.sv
// Unit testbench of the FFT against the reference model
// ============================================================================

module fft_tb;

  import dufur_pkg::*;

  localparam int MAX_FRAMES = 256;
  localparam int FRAME_WORDS = 34;
  localparam int MAX_BINS = 4096;
  localparam int FIRST_START = 20;
  localparam int FIRST_AFTER_LAST_BRANCH = 32;
  localparam int IDLE_CHECK = 60;

  // ==========================================================================
  // Clocks: the trunk, and the unit clock through a root gate model whose
  // enable register samples the request one cycle ahead of the gate
  // ==========================================================================

  logic clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_latch;
  logic clk_fft;
  logic rst_n = 1'b0;

  always #3.636 clk = ~clk;

  logic branch_soon = 1'b0;
  logic fft_busy;

  always @(posedge clk) begin
    gate_enable <= branch_soon | fft_busy;
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign clk_fft = clk & gate_latch;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic        branch_valid = 1'b0;
  logic [4:0]  branch_index = '0;
  logic [17:0] branch_data = '0;
  frame_ctx_t  branch_ctx = '0;
  logic        branch_fill = 1'b0;
  logic        bin_first;
  logic        bin_valid;
  logic [4:0]  bin_index;
  logic [19:0] bin_re;
  logic [19:0] bin_im;
  frame_ctx_t  bin_ctx;
  logic        bin_soon;

  dufur_fft dut (
    .clk          (clk_fft),
    .clk_core     (clk),
    .rst_n        (rst_n),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_data  (branch_data),
    .branch_ctx   (branch_ctx),
    .branch_fill  (branch_fill),
    .bin_first    (bin_first),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_ctx      (bin_ctx),
    .bin_soon     (bin_soon),
    .fft_busy     (fft_busy),
    .fft_request  ()
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [63:0] frames [MAX_FRAMES * FRAME_WORDS];
  logic [71:0] expected [MAX_BINS];
  logic [31:0] counts [2];
  string       folder;
  int          frame_count;
  int          bin_count;
  int          start_cycle [MAX_FRAMES];

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_fft";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/frames.hex"}, frames);
    $readmemh({folder, "/expected.hex"}, expected);
    frame_count = int'(counts[0]);
    bin_count = int'(counts[1]);
    start_cycle[0] = FIRST_START;
    for (int frame = 1; frame < frame_count; frame++) begin
      start_cycle[frame] = start_cycle[frame-1] + int'(frames[(frame-1) * FRAME_WORDS + 1][47:32]);
    end
  end

  function automatic logic [63:0] frame_word(int frame, int word);
    return frames[frame * FRAME_WORDS + word];
  endfunction

  function automatic int ones(logic [7:0] mask);
    int total;
    total = 0;
    for (int tone = 0; tone < 8; tone++) begin
      total += int'(mask[tone]);
    end
    return total;
  endfunction

  // Multiplier cycles a frame should take: two per rotation and split pair
  // with the FFT, one per folded branch pair and tone with direct bins
  function automatic int multiplies(int frame);
    frame_ctx_t ctx;
    logic [16:0] need;
    int tones;
    int total;
    ctx = frame_word(frame, 0);
    need = '0;
    for (int tone = 0; tone < 8; tone++) begin
      if (ctx.mask[tone] && ctx.bin[tone] >= 1 && ctx.bin[tone] <= 15) begin
        need[ctx.bin[tone]] = 1'b1;
      end
    end
    tones = ones(ctx.mask);
    if (tones == 0) begin
      return 0;
    end
    if (tones <= 2) begin
      return 15 * tones;
    end
    total = 2 * (6 + 4);
    for (int pair = 1; pair <= 7; pair++) begin
      if (need[pair] || need[16-pair]) begin
        total += 2;
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Stimulus and checks, both at the falling edge of the trunk clock
  // ==========================================================================

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int drive_frame = 0;
  int first_frame = 0;
  int next_bin = 0;
  int first_cycle = -1;
  int output_frame = -1;
  int soon_run = 0;
  int reset_left = 0;
  int unit_edges = 0;
  int multiply_count [MAX_FRAMES];
  int register_writes [MAX_FRAMES];

  always @(posedge clk_fft) begin
    unit_edges++;
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Outputs seen in this cycle
  task automatic monitor();
    logic [71:0] want;
    int frame;

    if ($isunknown({bin_first, bin_valid, bin_soon, fft_busy})) begin
      fail("unknown control output");
    end

    if (bin_first) begin
      while (first_frame < frame_count && !frame_word(first_frame, 1)[0]) begin
        first_frame++;
      end
      if (first_frame >= frame_count) begin
        fail("bin_first with no frame left");
      end else begin
        if (bin_ctx !== frame_word(first_frame, 0)) begin
          fail($sformatf("frame %0d: bin_ctx %h", first_frame, bin_ctx));
        end
        if (cycle - (start_cycle[first_frame] + 93) != FIRST_AFTER_LAST_BRANCH) begin
          fail($sformatf("frame %0d: bin_first %0d cycles after branch 31", first_frame,
                         cycle - (start_cycle[first_frame] + 93)));
        end
        if (soon_run < 2) begin
          fail($sformatf("frame %0d: bin_soon only %0d cycles ahead", first_frame, soon_run));
        end
        output_frame = first_frame;
        first_cycle = cycle;
        first_frame++;
      end
    end

    if (bin_valid) begin
      if (!bin_soon) begin
        fail("bin written without bin_soon");
      end
      if (next_bin >= bin_count) begin
        fail($sformatf("extra bin %0d", bin_index));
      end else begin
        want = expected[next_bin];
        frame = int'(want[71:56]);
        if (frame != output_frame || cycle - first_cycle != int'(want[55:48])
            || bin_index !== want[44:40] || bin_re !== want[39:20] || bin_im !== want[19:0]) begin
          fail($sformatf("frame %0d slot %0d bin %0d (%0d, %0d), expected frame %0d slot %0d bin %0d (%0d, %0d)",
                         output_frame, cycle - first_cycle, bin_index, $signed(bin_re), $signed(bin_im),
                         frame, want[55:48], want[44:40], $signed(want[39:20]), $signed(want[19:0])));
        end else begin
          checked++;
        end
        next_bin++;
      end
    end

    soon_run = bin_soon ? soon_run + 1 : 0;
  endtask

  // Activity of the FFT arithmetic, counted against the frame whose
  // branches or tail are in progress
  task automatic count_activity();
    int frame;
    frame = drive_frame;
    if (frame >= frame_count || cycle < start_cycle[frame] + 48) begin
      frame = frame - 1;
    end
    if (frame >= 0 && frame < frame_count) begin
      if (dut.multiply === 1'b1) begin
        multiply_count[frame]++;
      end
      if (dut.bank_write !== 2'b00) begin
        register_writes[frame]++;
      end
    end
  endtask

  // Inputs for this cycle
  task automatic drive();
    int offset;
    int stop;
    branch_valid = 1'b0;
    branch_soon = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0;
    end
    if (drive_frame >= frame_count) begin
      return;
    end
    offset = cycle - start_cycle[drive_frame];
    stop = int'(frame_word(drive_frame, 1)[31:16]);
    if (stop != 0 && offset == stop) begin
      rst_n = 1'b0;
      reset_left = 3;
    end
    if (offset >= -2 && offset <= 93) begin
      branch_soon = 1'b1;
    end
    if (offset >= 0 && offset <= 93 && offset % 3 == 0) begin
      branch_valid = 1'b1;
      branch_index = 5'(offset / 3);
      branch_data = frame_word(drive_frame, 2 + offset / 3)[17:0];
      if (offset == 0) begin
        branch_ctx = frame_word(drive_frame, 0);
        branch_fill = frame_word(drive_frame, 1)[1];
      end
    end
    if (offset == 93) begin
      drive_frame++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle == 5) begin
      rst_n = 1'b1;
    end
    if (cycle > 5) begin
      monitor();
      count_activity();
    end
    drive();
    cycle++;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    int idle_edges;
    int producing;
    wait (frame_count > 0);
    wait (drive_frame == frame_count);
    repeat (120) @(negedge clk);
    idle_edges = unit_edges;
    repeat (IDLE_CHECK) @(negedge clk);
    if (unit_edges != idle_edges) begin
      fail($sformatf("unit clock ran %0d edges while idle", unit_edges - idle_edges));
    end
    if (next_bin != bin_count) begin
      fail($sformatf("%0d of %0d bins written", next_bin, bin_count));
    end
    producing = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_word(frame, 1)[0]) begin
        producing++;
        if (multiply_count[frame] != multiplies(frame)) begin
          fail($sformatf("frame %0d: %0d multiplier cycles, expected %0d", frame,
                         multiply_count[frame], multiplies(frame)));
        end
        if (ones(frame_word(frame, 0)[47:40]) <= 2 && register_writes[frame] != 0) begin
          fail($sformatf("frame %0d: FFT registers written with direct bins", frame));
        end
      end else if (frame_word(frame, 1)[1] && multiply_count[frame] + register_writes[frame] != 0) begin
        fail($sformatf("frame %0d: arithmetic during a fill frame", frame));
      end
    end
    if (first_frame < frame_count) begin
      while (first_frame < frame_count && !frame_word(first_frame, 1)[0]) begin
        first_frame++;
      end
    end
    if (first_frame != frame_count) begin
      fail("frames without bin_first");
    end
    $display("unit-fft: %0d frames, %0d bins compared", frame_count, checked);
    $display("unit-fft: %0d passed, %0d failed", checked, errors);
    if (errors != 0) begin
      $fatal(1, "unit-fft failed");
    end
    $finish;
  end

endmodule
