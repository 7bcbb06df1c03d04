// ============================================================================
// fft_tb.sv
// Unit testbench of the FFT and direct-bin units against the model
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
  // Clocks: the trunk, and the two unit clocks through root gate models whose
  // enable registers sample the requests one cycle ahead of the gates
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fft_enable = 1'b0;
  logic direct_enable = 1'b0;
  logic fft_latch;
  logic direct_latch;
  logic clk_fft;
  logic clk_direct;

  always #3.636 clk = ~clk;

  logic fft_branch_request = 1'b0;
  logic direct_branch_request = 1'b0;
  logic fft_request;
  logic direct_request;
  logic fft_busy;

  always @(posedge clk) begin
    fft_enable <= fft_branch_request | fft_request;
    direct_enable <= direct_request;
  end

  always_latch begin
    if (!clk) begin
      fft_latch = fft_enable;
      direct_latch = direct_enable;
    end
  end

  assign clk_fft = clk & fft_latch;
  assign clk_direct = clk & direct_latch;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic               branch_valid = 1'b0;
  logic [4:0]         branch_index = '0;
  logic [17:0]        branch_data = '0;
  frame_ctx_t         branch_ctx = '0;
  logic               branch_fill = 1'b0;
  logic               branch_fft = 1'b0;
  logic               branch_restart = 1'b0;
  logic               bin_first;
  logic               bin_valid;
  logic [4:0]         bin_index;
  logic [19:0]        bin_re;
  logic [19:0]        bin_im;
  frame_ctx_t         bin_ctx;
  logic               bin_restart;
  logic               bin_soon;
  logic               first_soon;
  logic               frame_open;
  logic               tail_active;
  logic [5:0]         tail_step;
  logic               tail_fft;
  logic signed [17:0] store_even;
  logic signed [17:0] store_odd;
  logic               multiplier_load;
  logic               multiplier_swap;
  logic signed [22:0] multiplier_first;
  logic signed [22:0] multiplier_second;
  logic               twiddle_load;
  logic [4:0]         twiddle_angle;
  logic               multiply;
  logic               multiplier_request;
  logic signed [40:0] first_product;
  logic signed [40:0] second_product;
  logic [39:0]        pair_low;
  logic [39:0]        pair_eight;
  logic [39:0]        pair_high;

  dufur_direct_bins u_direct (
    .clk                (clk_direct),
    .clk_core           (clk),
    .rst_n              (rst_n),
    .branch_valid       (branch_valid),
    .branch_index       (branch_index),
    .branch_data        (branch_data),
    .branch_ctx         (branch_ctx),
    .branch_fill        (branch_fill),
    .branch_fft         (branch_fft),
    .branch_restart     (branch_restart),
    .branch_request     (direct_branch_request),
    .frame_open         (frame_open),
    .tail_active        (tail_active),
    .tail_step          (tail_step),
    .tail_fft           (tail_fft),
    .store_even         (store_even),
    .store_odd          (store_odd),
    .multiplier_load    (multiplier_load),
    .multiplier_swap    (multiplier_swap),
    .multiplier_first   (multiplier_first),
    .multiplier_second  (multiplier_second),
    .twiddle_load       (twiddle_load),
    .twiddle_angle      (twiddle_angle),
    .multiply           (multiply),
    .multiplier_request (multiplier_request),
    .first_product      (first_product),
    .second_product     (second_product),
    .pair_low           (pair_low),
    .pair_eight         (pair_eight),
    .pair_high          (pair_high),
    .bin_first          (bin_first),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .bin_ctx            (bin_ctx),
    .bin_restart        (bin_restart),
    .bin_soon           (bin_soon),
    .first_soon         (first_soon),
    .fft_busy           (fft_busy),
    .direct_request     (direct_request)
  );

  dufur_fft u_fft (
    .clk                (clk_fft),
    .clk_core           (clk),
    .rst_n              (rst_n),
    .branch_valid       (branch_valid),
    .branch_index       (branch_index),
    .branch_data        (branch_data),
    .branch_fft         (branch_fft),
    .frame_open         (frame_open),
    .tail_active        (tail_active),
    .tail_step          (tail_step),
    .tail_fft           (tail_fft),
    .bin_ctx            (bin_ctx),
    .store_even         (store_even),
    .store_odd          (store_odd),
    .multiplier_load    (multiplier_load),
    .multiplier_swap    (multiplier_swap),
    .multiplier_first   (multiplier_first),
    .multiplier_second  (multiplier_second),
    .twiddle_load       (twiddle_load),
    .twiddle_angle      (twiddle_angle),
    .multiply           (multiply),
    .multiplier_request (multiplier_request),
    .first_product      (first_product),
    .second_product     (second_product),
    .pair_low           (pair_low),
    .pair_eight         (pair_eight),
    .pair_high          (pair_high),
    .fft_request        (fft_request)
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
  int fft_edges = 0;
  int direct_edges = 0;
  int multiply_count [MAX_FRAMES];
  int register_writes [MAX_FRAMES];
  logic frame_cut = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // A frame is in flight from its branch 0 to the end of its tail, or to the
  // reset that cuts it. Its path follows from its tone count.
  function automatic logic in_flight(int frame, int offset);
    int stop;
    stop = int'(frame_word(frame, 1)[31:16]);
    if (frame_word(frame, 1)[1]) begin
      return 1'b0;
    end
    if (stop != 0) begin
      return offset >= 0 && offset <= stop + 3;
    end
    return offset >= 0 && offset <= 93 + 49;
  endfunction

  function automatic logic path_in_flight(int offset_cycle, logic fft_path);
    int tones;
    for (int frame = 0; frame < frame_count; frame++) begin
      tones = ones(frame_word(frame, 0)[47:40]);
      if (in_flight(frame, offset_cycle - start_cycle[frame])
          && (fft_path ? tones >= 3 : tones >= 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The FFT's branch runs only while a frame on its path is in flight, and
  // the direct-bin branch only while a frame with a tone is
  always @(posedge clk_fft) begin
    fft_edges++;
    if (rst_n && !path_in_flight(cycle - 1, 1'b1)) begin
      fail("FFT clock edge with no frame on the FFT path in flight");
    end
  end

  always @(posedge clk_direct) begin
    direct_edges++;
    if (rst_n && !path_in_flight(cycle - 1, 1'b0)) begin
      fail("direct-bin clock edge with no frame with a tone in flight");
    end
  end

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

  // A load counts only when the unit's clock takes it in this cycle
  function automatic logic clk_direct_open();
    return direct_enable === 1'b1;
  endfunction

  function automatic logic fft_latch_next();
    return fft_enable === 1'b1;
  endfunction

  // Activity of the arithmetic, counted against the frame whose
  // branches or tail are in progress
  task automatic count_activity();
    int frame;
    frame = drive_frame;
    if (frame >= frame_count || cycle < start_cycle[frame] + 48) begin
      frame = frame - 1;
    end
    if (frame >= 0 && frame < frame_count) begin
      if (u_direct.u_multiplier.multiply === 1'b1 && clk_direct_open()) begin
        multiply_count[frame]++;
      end
      if (u_fft.bank_write !== 2'b00 && fft_latch_next()) begin
        register_writes[frame]++;
      end
    end
  endtask

  // The channelizer's path bit, restart bit and clock requests
  function automatic logic three_or_more(logic [7:0] mask);
    return ones(mask) >= 3;
  endfunction

  task automatic request(int frame, int offset);
    int upcoming;
    logic fill;
    logic [7:0] mask;
    logic output_fft;
    logic output_tones;
    fill = frame_word(frame, 1)[1];
    mask = frame_word(frame, 0)[47:40];
    if (offset >= -1 && offset <= 92 && (offset + 1) % 3 == 0 && !frame_cut) begin
      upcoming = (offset + 1) / 3;
      output_fft = upcoming == 0 ? !fill && three_or_more(mask) : branch_fft;
      output_tones = upcoming == 0 ? !fill && mask != '0 : !branch_fill && branch_ctx.mask != '0;
      fft_branch_request = upcoming >= 16 && output_fft;
      direct_branch_request = output_tones && (upcoming < 16 || !output_fft);
    end
    if (branch_valid && branch_index[4] && branch_index[0] && branch_fft) begin
      fft_branch_request = 1'b1;
    end
    if (branch_valid && branch_index > 5'd16 && !branch_fill && !branch_fft && branch_ctx.mask != '0) begin
      direct_branch_request = 1'b1;
    end
  endtask

  // Inputs for this cycle. A reset cuts the frame short, as it resets the
  // channelizer too.
  task automatic drive();
    int offset;
    int stop;
    branch_valid = 1'b0;
    fft_branch_request = 1'b0;
    direct_branch_request = 1'b0;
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
      frame_cut = 1'b1;
      branch_ctx = '0;
      branch_fill = 1'b0;
      branch_fft = 1'b0;
      branch_restart = 1'b0;
    end
    if (offset >= 0 && offset <= 93 && offset % 3 == 0 && !frame_cut) begin
      branch_valid = 1'b1;
      branch_index = 5'(offset / 3);
      branch_data = frame_word(drive_frame, 2 + offset / 3)[17:0];
      if (offset == 0) begin
        branch_restart = branch_fill && !frame_word(drive_frame, 1)[1];
        branch_ctx = frame_word(drive_frame, 0);
        branch_fill = frame_word(drive_frame, 1)[1];
        branch_fft = !branch_fill && three_or_more(branch_ctx.mask);
      end
    end
    request(drive_frame, offset);
    if (offset == 93) begin
      drive_frame++;
      frame_cut = 1'b0;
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
    int idle_direct;
    wait (frame_count > 0);
    wait (drive_frame == frame_count);
    repeat (120) @(negedge clk);
    idle_edges = fft_edges;
    idle_direct = direct_edges;
    repeat (IDLE_CHECK) @(negedge clk);
    if (fft_edges != idle_edges || direct_edges != idle_direct) begin
      fail($sformatf("unit clocks ran %0d and %0d edges while idle", fft_edges - idle_edges,
                     direct_edges - idle_direct));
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
    $display("unit-fft: %0d FFT edges, %0d direct-bin edges", fft_edges, direct_edges);
    $display("unit-fft: %0d passed, %0d failed", checked, errors);
    if (errors != 0) begin
      $fatal(1, "unit-fft failed");
    end
    $finish;
  end

endmodule
