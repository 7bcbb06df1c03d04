// ============================================================================
// pkt_tb.sv
// Unit testbench of the packet interface
// ============================================================================

`timescale 1ps/1ps

module pkt_tb;

  import dufur_pkg::*;

  localparam int LANES            = 4;
  localparam int CORE_HALF        = 3636;
  localparam int HOST_HALF        = 10000;
  localparam int HOST_INPUT_DELAY = 9000;
  localparam int BIST_CYCLES      = 600;
  localparam logic [5:0] BIST_PASS_PATTERN = 6'b101101;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_n    = 1'b0;

  initial begin
    #1234;
    forever #CORE_HALF clk_core = !clk_core;
  end

  initial begin
    forever #HOST_HALF clk_host = !clk_host;
  end

  logic rst_core_n;
  logic rst_host_n;
  logic rst_link_n;
  logic rst_frame_n;
  logic rst_dp_n;
  logic link_reset_n;
  logic dp_reset_n;

  logic reset_dp_request;
  logic reset_cap_request;
  logic reset_link_request;

  // Clock-and-reset unit, as far as this unit sees it
  assign link_reset_n = rst_n && !reset_link_request && !reset_dp_request;
  assign dp_reset_n   = rst_n && !reset_dp_request;

  // Reset synchronizers: asynchronous assert, release after two edges
  logic [1:0] core_stages;
  logic [1:0] host_stages;
  logic [1:0] frame_stages;
  logic [1:0] link_stages;
  logic [1:0] dp_stages;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) core_stages <= 2'b00;
    else core_stages <= {core_stages[0], 1'b1};
  end

  always @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) host_stages <= 2'b00;
    else host_stages <= {host_stages[0], 1'b1};
  end

  always @(posedge clk_core or negedge link_reset_n) begin
    if (!link_reset_n) frame_stages <= 2'b00;
    else frame_stages <= {frame_stages[0], 1'b1};
  end

  always @(posedge clk_host or negedge link_reset_n) begin
    if (!link_reset_n) link_stages <= 2'b00;
    else link_stages <= {link_stages[0], 1'b1};
  end

  always @(posedge clk_core or negedge dp_reset_n) begin
    if (!dp_reset_n) dp_stages <= 2'b00;
    else dp_stages <= {dp_stages[0], 1'b1};
  end

  assign rst_core_n  = core_stages[1];
  assign rst_host_n  = host_stages[1];
  assign rst_frame_n = frame_stages[1];
  assign rst_link_n  = link_stages[1];
  assign rst_dp_n    = dp_stages[1];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]          host_data  = 4'h0;
  logic                host_valid = 1'b0;
  logic [15:0]         link_data;
  logic                link_valid;
  logic [7:0]          cfg_tone_mask;
  logic [39:0]         cfg_tone_bin;
  logic                cfg_adapt;
  logic [15:0]         cfg_loop_gain;
  logic [15:0]         cfg_cancel_gain;
  logic                capture_run;
  logic                coef_valid;
  logic [6:0]          coef_address;
  logic [LANES*16-1:0] coef_data;
  logic                coef_swap;
  logic                coef_pending;
  logic                coef_ready        = 1'b0;
  logic                coef_swap_pending = 1'b0;
  logic                coef_active       = 1'b0;
  logic                bist_request;
  logic                bist_busy         = 1'b0;
  logic                bist_done         = 1'b0;
  logic [5:0]          bist_pass         = 6'd0;
  logic                bist_link_stop    = 1'b0;
  logic                ofifo_clear       = 1'b0;
  logic                bist_link_stopped;
  logic [15:0]         frame_number_latest = 16'h1234;
  logic                filling           = 1'b0;
  logic                sample_lost       = 1'b0;
  logic                phase_valid       = 1'b0;
  logic [2:0]          phase_tone        = 3'd0;
  logic [47:0]         phase_value       = 48'd0;
  logic                phase_done        = 1'b0;
  frame_ctx_t          phase_ctx         = '0;
  logic                ofifo_write_enable;
  logic [7:0]          ofifo_write_address;
  logic [15:0]         ofifo_write_data;
  logic                ofifo_read_enable;
  logic [7:0]          ofifo_read_address;
  logic [15:0]         ofifo_read_data;
  logic                scramble = 1'b0;
  int                  collisions;
  int                  overwrites;

  dufur_packet #(.LANES(LANES)) u_dut (
    .clk_host            (clk_host),
    .rst_host_n          (rst_host_n),
    .rst_link_n          (rst_link_n),
    .host_data           (host_data),
    .host_valid          (host_valid),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_frame_n         (rst_frame_n),
    .cfg_tone_mask       (cfg_tone_mask),
    .cfg_tone_bin        (cfg_tone_bin),
    .cfg_adapt           (cfg_adapt),
    .cfg_loop_gain       (cfg_loop_gain),
    .cfg_cancel_gain     (cfg_cancel_gain),
    .capture_run         (capture_run),
    .coef_valid          (coef_valid),
    .coef_address        (coef_address),
    .coef_data           (coef_data),
    .coef_swap           (coef_swap),
    .coef_pending        (coef_pending),
    .coef_ready          (coef_ready),
    .coef_swap_pending   (coef_swap_pending),
    .coef_active         (coef_active),
    .reset_dp_request    (reset_dp_request),
    .reset_cap_request   (reset_cap_request),
    .reset_link_request  (reset_link_request),
    .bist_request        (bist_request),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_link_stop      (bist_link_stop),
    .ofifo_clear         (ofifo_clear),
    .bist_link_stopped   (bist_link_stopped),
    .datapath_busy       (1'b0),
    .frame_number_latest (frame_number_latest),
    .filling             (filling),
    .sample_lost         (sample_lost),
    .phase_valid         (phase_valid),
    .phase_tone          (phase_tone),
    .phase_value         (phase_value),
    .phase_done          (phase_done),
    .phase_ctx           (phase_ctx),
    .ofifo_write_enable  (ofifo_write_enable),
    .ofifo_write_address (ofifo_write_address),
    .ofifo_write_data    (ofifo_write_data),
    .ofifo_read_enable   (ofifo_read_enable),
    .ofifo_read_address  (ofifo_read_address),
    .ofifo_read_data     (ofifo_read_data)
  );

  pkt_ofifo_model u_ofifo (
    .a_clk        (clk_core),
    .a_enable     (ofifo_write_enable),
    .a_address    (ofifo_write_address),
    .a_write_data (ofifo_write_data),
    .b_clk        (clk_host),
    .b_rst_n      (rst_link_n),
    .b_enable     (ofifo_read_enable),
    .b_address    (ofifo_read_address),
    .b_read_data  (ofifo_read_data),
    .scramble     (scramble),
    .collisions   (collisions),
    .overwrites   (overwrites)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge clk_host);
  endtask

  // ==========================================================================
  // Host input link driver
  // ==========================================================================

  logic [4:0] host_queue [$];

  always @(posedge clk_host) begin
    #HOST_INPUT_DELAY;
    if (host_queue.size() > 0) begin
      {host_valid, host_data} = host_queue.pop_front();
    end else begin
      host_valid = 1'b0;
      host_data  = 4'h0;
    end
  end

  task automatic push_nibbles(input logic [3:0] nibbles [$], input int gap);
    foreach (nibbles[i]) begin
      host_queue.push_back({1'b1, nibbles[i]});
    end
    repeat (gap) begin
      host_queue.push_back(5'd0);
    end
  endtask

  task automatic wait_host_idle();
    while (host_queue.size() != 0) begin
      @(posedge clk_host);
    end
    host_cycles(4);
    core_cycles(12);
  endtask

  // Packet encoders, most significant nibble first
  task automatic send_reg_write(input logic [7:0] address, input logic [15:0] data, input int gap = 1);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h1);
    for (int i = 1; i >= 0; i--) nibbles.push_back(address[4*i +: 4]);
    for (int i = 3; i >= 0; i--) nibbles.push_back(data[4*i +: 4]);
    push_nibbles(nibbles, gap);
  endtask

  logic [6:0]  coef_expect_address [$];
  logic [63:0] coef_expect_data    [$];
  logic        coef_expect_half    [$];
  logic        expected_active = 1'b0;

  task automatic send_coef_write(input logic [7:0] address, input logic [63:0] data, input bit expected = 1'b1, input int gap = 1);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h2);
    for (int i = 1; i >= 0; i--) nibbles.push_back(address[4*i +: 4]);
    for (int i = 15; i >= 0; i--) nibbles.push_back(data[4*i +: 4]);
    push_nibbles(nibbles, gap);
    if (expected && (address < 8'd96)) begin
      coef_expect_address.push_back(address[6:0]);
      coef_expect_data.push_back(data);
      coef_expect_half.push_back(!expected_active);
    end
  endtask

  task automatic send_single(input logic [3:0] opcode, input int gap = 1);
    logic [3:0] nibbles [$];
    nibbles.push_back(opcode);
    push_nibbles(nibbles, gap);
  endtask

  task automatic send_coef_swap();
    send_single(4'h3);
    expected_active = !expected_active;
  endtask

  task automatic send_reset(input logic [3:0] domains);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h4);
    nibbles.push_back(domains);
    push_nibbles(nibbles, 1);
  endtask

  task automatic send_raw(input logic [3:0] opcode, input int length);
    logic [3:0] nibbles [$];
    nibbles.push_back(opcode);
    for (int i = 1; i < length; i++) nibbles.push_back(4'(i));
    push_nibbles(nibbles, 1);
  endtask

  // ==========================================================================
  // Channelizer model: coefficient port behind its root clock gate
  // ==========================================================================

  logic chn_gate_enable = 1'b0;
  bit   chn_ready_allowed = 1'b1;
  int   chn_swap_delay = 0;
  int   chn_countdown = 0;
  int   chn_words = 0;
  int   chn_swaps = 0;
  logic chn_gate_now;

  always @(posedge clk_core) begin
    chn_gate_now = chn_gate_enable;
    chn_gate_enable <= coef_pending || coef_swap_pending;
    if (coef_valid && coef_ready) begin
      check(chn_gate_now, "coefficient word offered while the channelizer clock is stopped");
      chn_words++;
      if (coef_expect_address.size() == 0) begin
        check(1'b0, $sformatf("unexpected coefficient word at %0d", coef_address));
      end else begin
        check(coef_address == coef_expect_address.pop_front(), "coefficient address");
        check(coef_data == coef_expect_data.pop_front(), "coefficient data");
        check(!coef_active == coef_expect_half.pop_front(), "coefficient word lands in the wrong half");
      end
    end
    if (coef_swap) begin
      check(chn_gate_now, "swap offered while the channelizer clock is stopped");
      chn_swaps++;
      if (chn_swap_delay == 0) begin
        coef_active <= !coef_active;
      end else begin
        coef_swap_pending <= 1'b1;
        chn_countdown = chn_swap_delay;
      end
    end else if (coef_swap_pending) begin
      chn_countdown--;
      if (chn_countdown == 0) begin
        coef_active       <= !coef_active;
        coef_swap_pending <= 1'b0;
      end
    end
    coef_ready <= chn_ready_allowed && ($urandom_range(3) != 0);
  end

  // ==========================================================================
  // Memory BIST model
  // ==========================================================================

  bit      bist_window = 1'b0;
  int      bist_runs   = 0;
  longint  bist_end_time = 0;

  initial begin
    forever begin
      @(posedge clk_core iff bist_request);
      core_cycles(3);
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      core_cycles(3);
      check(!bist_request, "bist_request still high after bist_busy");
      bist_link_stop <= 1'b1;
      @(posedge clk_core iff bist_link_stopped);
      bist_window = 1'b1;
      scramble    = 1'b1;
      core_cycles(BIST_CYCLES);
      scramble    = 1'b0;
      ofifo_clear <= 1'b1;
      core_cycles(1);
      ofifo_clear <= 1'b0;
      core_cycles(1);
      bist_window = 1'b0;
      bist_link_stop <= 1'b0;
      @(posedge clk_core iff !bist_link_stopped);
      core_cycles(2);
      bist_done <= 1'b1;
      bist_pass <= BIST_PASS_PATTERN;
      bist_busy <= 1'b0;
      bist_end_time = $time;
      bist_runs++;
    end
  end

  // No access to the output FIFO while BIST owns it
  always @(posedge clk_core) begin
    if (bist_window) begin
      check(!ofifo_write_enable, "output FIFO written during BIST");
    end
  end

  always @(posedge clk_host) begin
    if (bist_window) begin
      check(!ofifo_read_enable, "output FIFO read during BIST");
    end
  end

  // ==========================================================================
  // Tone loop model
  // ==========================================================================

  logic [15:0] expected_words  [4096][26];
  int          expected_length [4096];
  bit          expected_live   [4096];
  longint      expected_time   [4096];
  int          phase_sent      = 0;
  int          phase_received  = 0;
  logic [15:0] next_number     = 16'd100;

  int record_spacing = 2;

  task automatic send_phase_frame(input logic [7:0] mask, input bit immediate = 1'b0);
    logic [47:0] values [8];
    int          order [$];
    int          index;
    int          word;
    int          pick;
    int          swap_value;
    logic [15:0] number;
    number = next_number;
    next_number++;
    for (int t = 0; t < 8; t++) begin
      values[t] = {16'($urandom), $urandom};
      if (mask[t]) begin
        order.push_back(t);
      end
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      pick        = $urandom_range(i);
      swap_value  = order[i];
      order[i]    = order[pick];
      order[pick] = swap_value;
    end
    index = number[11:0];
    expected_time[index] = $time;
    phase_ctx.number = number;
    phase_ctx.mask   = mask;
    phase_ctx.bin    = cfg_tone_bin;
    if (mask != 8'd0) begin
      expected_words[index][0] = {8'h50, mask};
      expected_words[index][1] = number;
      word = 2;
      for (int t = 0; t < 8; t++) begin
        if (mask[t]) begin
          expected_words[index][word]     = values[t][47:32];
          expected_words[index][word + 1] = values[t][31:16];
          expected_words[index][word + 2] = values[t][15:0];
          word += 3;
        end
      end
      expected_length[index] = word;
      expected_live[index]   = 1'b1;
      phase_sent++;
    end
    foreach (order[i]) begin
      if (!immediate || (i != 0)) begin
        @(posedge clk_core);
        #1;
      end
      phase_valid = 1'b1;
      phase_tone  = 3'(order[i]);
      phase_value = values[order[i]];
      phase_done  = 1'b0;
      if ((i == order.size() - 1) && $urandom_range(1)) begin
        phase_done = 1'b1;
      end
      if (record_spacing > 1) begin
        @(posedge clk_core);
        #1;
        phase_valid = 1'b0;
      end
    end
    if (!phase_done) begin
      @(posedge clk_core);
      #1;
      phase_done = 1'b1;
    end
    @(posedge clk_core);
    #1;
    phase_done = 1'b0;
    phase_valid = 1'b0;
  endtask

  // Full-load frames at the frame rate, in the background
  int stream_frames = 0;

  initial begin
    forever begin
      @(posedge clk_core iff (stream_frames > 0));
      while (stream_frames > 0) begin
        send_phase_frame(8'hFF);
        core_cycles(110 - 19);
        stream_frames--;
      end
    end
  end

  task automatic wait_stream();
    while (stream_frames > 0) begin
      @(posedge clk_core);
    end
  endtask

  function automatic int missing_frames();
    int count = 0;
    for (int i = 0; i < 4096; i++) begin
      if (expected_live[i]) count++;
    end
    return count;
  endfunction

  task automatic forget_frames();
    for (int i = 0; i < 4096; i++) begin
      expected_live[i] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Output link monitor
  // ==========================================================================

  logic [15:0] run_words [$];
  bit          run_cut = 1'b0;
  int          frames_cut = 0;
  logic [15:0] status_queue [$];
  longint      status_times [$];
  longint      run_start = 0;
  longint      last_start = 0;
  int          min_full_spacing = 1000000;
  int          last_length = 0;
  int          run_cycles = 0;

  always @(negedge rst_link_n) begin
    if (run_words.size() > 0) begin
      run_cut = 1'b1;
    end
  end

  always @(posedge clk_host) begin
    if (!rst_link_n) begin
      check(!link_valid, "link_valid high while the link is in reset");
    end
    if (link_valid) begin
      if (run_words.size() == 0) begin
        run_start = $time;
      end
      run_words.push_back(link_data);
    end else if (run_words.size() > 0) begin
      finish_run();
    end
  end

  int link_dump = 0;

  task automatic dump_run();
    if (link_dump != 0) begin
      foreach (run_words[i]) begin
        $fdisplay(link_dump, "1 %04h", run_words[i]);
      end
      $fdisplay(link_dump, "0 0000");
    end
  endtask

  task automatic finish_run();
    int          tones;
    int          length;
    int          index;
    bit          same;
    if (run_cut) begin
      frames_cut++;
      run_cut = 1'b0;
      run_words.delete();
      return;
    end
    if ((last_length == 26) && (run_words.size() == 26)) begin
      if (int'((run_start - last_start) / (2 * HOST_HALF)) < min_full_spacing) begin
        min_full_spacing = int'((run_start - last_start) / (2 * HOST_HALF));
      end
    end
    last_start  = run_start;
    last_length = run_words.size();
    dump_run();
    if (run_words[0][15:8] == 8'h50) begin
      tones  = $countones(run_words[0][7:0]);
      length = 2 + 3 * tones;
      check(run_words.size() == length, $sformatf("phase frame of %0d words, header says %0d", run_words.size(), length));
      index = run_words[1][11:0];
      if (!expected_live[index]) begin
        check(1'b0, $sformatf("unexpected phase frame %0d", run_words[1]));
      end else begin
        same = (run_words.size() == expected_length[index]);
        for (int i = 0; same && (i < run_words.size()); i++) begin
          same = (run_words[i] === expected_words[index][i]);
        end
        check(same, $sformatf("phase frame %0d contents", run_words[1]));
        expected_live[index] = 1'b0;
        phase_received++;
      end
    end else if (run_words[0] == 16'hA008) begin
      check(run_words.size() == 8, $sformatf("status frame of %0d words", run_words.size()));
      if (run_words.size() == 8) begin
        foreach (run_words[i]) begin
          status_queue.push_back(run_words[i]);
        end
        status_times.push_back(run_start);
      end
    end else begin
      check(1'b0, $sformatf("frame with header %04h", run_words[0]));
    end
    run_words.delete();
  endtask

  // Status frame words, waited for
  logic [15:0] status [8];

  task automatic get_status(input int timeout_cycles = 4000);
    int waited = 0;
    while ((status_queue.size() < 8) && (waited < timeout_cycles)) begin
      @(posedge clk_host);
      waited++;
    end
    check(status_queue.size() >= 8, "status frame expected");
    for (int i = 0; i < 8; i++) begin
      status[i] = (status_queue.size() > 0) ? status_queue.pop_front() : 16'hXXXX;
    end
  endtask

  task automatic request_status();
    send_single(4'h6);
    get_status();
  endtask

  // ==========================================================================
  // Reset request widths
  // ==========================================================================

  int dp_cycles   = 0;
  int cap_cycles  = 0;
  int link_cycles = 0;

  always @(posedge clk_core) begin
    if (reset_dp_request) dp_cycles++;
    if (reset_cap_request) cap_cycles++;
    if (reset_link_request) link_cycles++;
  end

  // ==========================================================================
  // Clock gates of the unit
  // ==========================================================================

  localparam int GATES = 11;

  string gate_name [GATES] = '{
    "packet FIFO entry",
    "packet FIFO read pointer",
    "decoder state",
    "configuration register",
    "coefficient staging",
    "status counter",
    "status timer",
    "phase record",
    "frame builder",
    "receiver deframer",
    "link reader"
  };
  int gate_edges [GATES];
  bit gate_watch = 1'b0;

  always @(posedge u_dut.u_packet_fifo.entry_clk)        if (gate_watch) gate_edges[0]++;
  always @(posedge u_dut.u_packet_fifo.read_pointer_clk) if (gate_watch) gate_edges[1]++;
  always @(posedge u_dut.u_decoder.state_clk)            if (gate_watch) gate_edges[2]++;
  always @(posedge u_dut.u_config.register_clk)          if (gate_watch) gate_edges[3]++;
  always @(posedge u_dut.u_coef.staging_clk)             if (gate_watch) gate_edges[4]++;
  always @(posedge u_dut.u_status.count_clk)             if (gate_watch) gate_edges[5]++;
  always @(posedge u_dut.u_status.timer_clk)             if (gate_watch) gate_edges[6]++;
  always @(posedge u_dut.u_framer.record_clk)            if (gate_watch) gate_edges[7]++;
  always @(posedge u_dut.u_framer.frame_clk)             if (gate_watch) gate_edges[8]++;
  always @(posedge u_dut.u_receiver.deframe_clk)         if (gate_watch) gate_edges[9]++;
  always @(posedge u_dut.u_link.read_clk)                if (gate_watch) gate_edges[10]++;

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_defaults();
    $display("test: reset values and first packet after rst_n");
    check(cfg_tone_mask == 8'd0, "TONE_ENABLE reset value");
    for (int t = 0; t < 8; t++) begin
      check(cfg_tone_bin[5*t +: 5] == 5'(1 + 2 * t), $sformatf("TONE_BIN %0d reset value", t));
    end
    check(cfg_adapt == 1'b1, "CONTROL reset value");
    check(cfg_loop_gain == LOOP_GAIN_RESET, "LOOP_GAIN reset value");
    check(cfg_cancel_gain == CANCEL_GAIN_RESET, "CANCEL_GAIN reset value");
    check(capture_run == 1'b0, "capture stopped after reset");
    check(!coef_valid && !coef_swap && !coef_pending, "coefficient port idle after reset");
    check(!bist_request && !reset_dp_request && !reset_cap_request && !reset_link_request, "requests low after reset");
    check(!link_valid, "link idle after reset");
    check(!$isunknown({cfg_tone_mask, cfg_tone_bin, cfg_adapt, cfg_loop_gain, cfg_cancel_gain, capture_run,
                       coef_valid, coef_address, coef_data, coef_swap, coef_pending, reset_dp_request,
                       reset_cap_request, reset_link_request, bist_request, bist_link_stopped,
                       ofifo_write_enable, ofifo_write_address, ofifo_write_data, ofifo_read_enable,
                       ofifo_read_address, link_data, link_valid}), "no output unknown in reset");
  endtask

  task automatic release_reset_with_packet();
    // rst_n rises just after a host edge; the first nibble is then sampled
    // at the third host edge after it
    @(posedge clk_host);
    #3000;
    rst_n = 1'b1;
    @(posedge clk_host);
    @(posedge clk_host);
    #1;
    send_reg_write(8'h01, 16'h0000);
    wait_host_idle();
    check(cfg_adapt == 1'b0, "packet at the third host edge after rst_n is received");
    send_reg_write(8'h01, 16'h0001);
    wait_host_idle();
  endtask

  // With no packet, record, frame or event under way, and STATUS_PERIOD at 0,
  // every clock gate of the unit stays closed
  task automatic test_gates_at_rest();
    $display("test: clock gates closed at rest");
    wait_host_idle();
    core_cycles(20);
    foreach (gate_edges[i]) begin
      gate_edges[i] = 0;
    end
    gate_watch = 1'b1;
    core_cycles(500);
    gate_watch = 1'b0;
    foreach (gate_edges[i]) begin
      check(gate_edges[i] == 0, $sformatf("%s clock gate open at rest, %0d edges", gate_name[i], gate_edges[i]));
    end
  endtask

  task automatic test_register_writes();
    $display("test: register writes");
    send_reg_write(8'h10, 16'hA5C3);
    send_reg_write(8'h11, 16'h3C5A);
    send_reg_write(8'h01, 16'hFFFE);
    for (int t = 0; t < 8; t++) begin
      send_reg_write(8'h08 + 8'(t), 16'hFFE0 | 16'(31 - t));
    end
    send_reg_write(8'h05, 16'hFFFF);
    send_reg_write(8'h12, 16'hFFFF);
    send_reg_write(8'h80, 16'hFFFF);
    wait_host_idle();
    check(cfg_loop_gain == 16'hA5C3, "LOOP_GAIN written");
    check(cfg_cancel_gain == 16'h3C5A, "CANCEL_GAIN written");
    check(cfg_adapt == 1'b0, "CONTROL bit 0 written");
    for (int t = 0; t < 8; t++) begin
      check(cfg_tone_bin[5*t +: 5] == 5'(31 - t), $sformatf("TONE_BIN %0d of a disabled tone takes any value", t));
    end
    check(cfg_tone_mask == 8'd0, "unlisted addresses leave TONE_ENABLE alone");

    // Legal placement, then enable
    for (int t = 0; t < 8; t++) begin
      send_reg_write(8'h08 + 8'(t), 16'(15 - 2 * t));
    end
    send_reg_write(8'h00, 16'h00A5);
    send_reg_write(8'h01, 16'h0001);
    wait_host_idle();
    check(cfg_tone_mask == 8'hA5, "TONE_ENABLE written");
    check(capture_run == 1'b1, "capture runs with tones enabled");
    request_status();
    check(status[2] == 16'h00A5, "status word 2 holds TONE_ENABLE");
    check(status[1][6] == 1'b1, "CAPTURE_RUN flag");
    check(status[1][5] == 1'b0, "no CONFIG_REFUSED");
    check(status[3] == frame_number_latest, "status word 3 holds the frame number");
    send_reg_write(8'h00, 16'h0000);
    wait_host_idle();
    check(capture_run == 1'b0, "capture stops when the mask is cleared");
  endtask

  task automatic expect_refused(input string what, input logic [7:0] mask, input logic [39:0] bin_values);
    wait_host_idle();
    check(cfg_tone_mask == mask, {what, ": TONE_ENABLE unchanged"});
    check(cfg_tone_bin == bin_values, {what, ": TONE_BIN unchanged"});
    request_status();
    check(status[1][5] == 1'b1, {what, ": CONFIG_REFUSED set"});
    request_status();
    check(status[1][5] == 1'b0, {what, ": CONFIG_REFUSED cleared after it was reported"});
  endtask

  task automatic test_refused_placements();
    logic [39:0] bin_values;
    logic [7:0]  mask;
    $display("test: refused tone placements");
    for (int t = 0; t < 8; t++) begin
      send_reg_write(8'h08 + 8'(t), 16'(1 + 2 * t));
    end
    send_reg_write(8'h00, 16'h0003);
    wait_host_idle();
    bin_values = cfg_tone_bin;
    mask = cfg_tone_mask;
    check(mask == 8'h03, "two tones in bin_values 1 and 3 accepted");

    send_reg_write(8'h09, 16'h0002);
    expect_refused("enabled tone moved next to its neighbour", mask, bin_values);
    send_reg_write(8'h09, 16'h0001);
    expect_refused("enabled tone moved onto its neighbour", mask, bin_values);
    send_reg_write(8'h08, 16'h0000);
    expect_refused("enabled tone moved to bin 0", mask, bin_values);
    send_reg_write(8'h09, 16'h0010);
    expect_refused("enabled tone moved to bin 16", mask, bin_values);

    send_reg_write(8'h0A, 16'h0004);
    wait_host_idle();
    check(cfg_tone_bin[14:10] == 5'd4, "disabled tone placed between enabled ones");
    bin_values = cfg_tone_bin;
    send_reg_write(8'h00, 16'h0007);
    expect_refused("tone enabled next to others", mask, bin_values);

    send_reg_write(8'h0A, 16'h001F);
    wait_host_idle();
    bin_values = cfg_tone_bin;
    send_reg_write(8'h00, 16'h0007);
    expect_refused("tone enabled in bin 31", mask, bin_values);

    // Every tone at its reset bin is legal, moves by one are not
    for (int t = 0; t < 8; t++) begin
      send_reg_write(8'h08 + 8'(t), 16'(1 + 2 * t));
    end
    send_reg_write(8'h00, 16'h00FF);
    wait_host_idle();
    check(cfg_tone_mask == 8'hFF, "eight tones in bin_values 1 to 15 accepted");
    mask = cfg_tone_mask;
    bin_values = cfg_tone_bin;
    send_reg_write(8'h0F, 16'h0010);
    expect_refused("eighth tone moved to bin 16", mask, bin_values);
    send_reg_write(8'h0C, 16'h0008);
    expect_refused("fifth tone moved next to the fourth", mask, bin_values);

    // An enabled tone may move where it stays legal
    send_reg_write(8'h00, 16'h0081);
    send_reg_write(8'h0F, 16'h0009);
    wait_host_idle();
    check(cfg_tone_mask == 8'h81, "mask reduced");
    check(cfg_tone_bin[39:35] == 5'd9, "enabled tone moved to a legal bin");
    send_reg_write(8'h00, 16'h0000);
    wait_host_idle();
  endtask

  task automatic wait_coef_drained(input int timeout_cycles = 20000);
    int waited = 0;
    while ((coef_expect_address.size() != 0 || coef_pending) && (waited < timeout_cycles)) begin
      @(posedge clk_core);
      waited++;
    end
    check(coef_expect_address.size() == 0, $sformatf("%0d coefficient words never delivered", coef_expect_address.size()));
  endtask

  task automatic test_coefficients();
    logic [63:0] data;
    int          swaps;
    $display("test: coefficient writes and swaps");
    swaps = chn_swaps;

    // Swap done at once while idle
    chn_swap_delay = 0;
    for (int i = 0; i < 5; i++) begin
      data = {$urandom, $urandom};
      send_coef_write(8'(i * 19), data);
    end
    send_coef_swap();
    for (int i = 0; i < 3; i++) begin
      data = {$urandom, $urandom};
      send_coef_write(8'(95 - i), data);
    end
    send_coef_write(8'd96, 64'hFFFF_FFFF_FFFF_FFFF);
    send_coef_write(8'd200, 64'hFFFF_FFFF_FFFF_FFFF);
    wait_host_idle();
    wait_coef_drained();
    check(coef_active == expected_active, "active half after one swap");

    // Swap held until a frame boundary, writes wait behind it
    chn_swap_delay = 700;
    send_coef_swap();
    send_single(4'h6);
    for (int i = 0; i < 3; i++) begin
      data = {$urandom, $urandom};
      send_coef_write(8'(i), data);
    end
    get_status();
    check(status[1][1] == 1'b1, "SWAP_PENDING while the swap waits");
    check(status[1][0] == !expected_active, "ACTIVE_HALF before the swap");
    wait_host_idle();
    wait_coef_drained();
    request_status();
    check(status[1][1] == 1'b0, "SWAP_PENDING cleared");
    check(status[1][0] == expected_active, "ACTIVE_HALF after the swap");
    check(chn_swaps - swaps == 2, "two swap requests");
    chn_swap_delay = 0;
  endtask

  task automatic test_back_to_back();
    logic [63:0] data;
    logic [15:0] overrun_before;
    logic [15:0] bad_before;
    $display("test: back-to-back packets at the full link rate");
    request_status();
    overrun_before = status[5];
    bad_before     = status[6];
    for (int i = 0; i < 40; i++) begin
      send_reg_write(8'h08 + 8'(i % 8), 16'((i * 7) % 32));
      send_reg_write(8'h10, 16'(i));
    end
    for (int i = 0; i < 24; i++) begin
      data = {$urandom, $urandom};
      send_coef_write(8'($urandom_range(95)), data);
    end
    for (int i = 0; i < 20; i++) begin
      send_reg_write(8'h11, 16'(i + 1000));
    end
    wait_host_idle();
    wait_coef_drained();
    for (int t = 0; t < 8; t++) begin
      check(cfg_tone_bin[5*t +: 5] == 5'(((32 + t) * 7) % 32), $sformatf("TONE_BIN %0d after the burst", t));
    end
    check(cfg_loop_gain == 16'd39, "LOOP_GAIN after the burst");
    check(cfg_cancel_gain == 16'd1019, "CANCEL_GAIN after the burst");
    request_status();
    check(status[5] == overrun_before, "no overrun at the minimum packet spacing");
    check(status[6] == bad_before, "no bad packet at the minimum packet spacing");
  endtask

  task automatic test_bad_length();
    logic [15:0] bad_before;
    logic [15:0] gain;
    $display("test: bad packets");
    request_status();
    bad_before = status[6];
    gain = cfg_loop_gain;
    send_raw(4'h1, 6);
    send_raw(4'h1, 8);
    send_raw(4'h2, 18);
    send_raw(4'h2, 20);
    send_raw(4'h3, 2);
    send_raw(4'h4, 1);
    send_raw(4'h0, 1);
    send_raw(4'h7, 1);
    send_raw(4'hF, 7);
    send_raw(4'h2, 19 + 32);
    send_raw(4'h1, 60);
    wait_host_idle();
    check(cfg_loop_gain == gain, "bad packets write nothing");
    check(coef_expect_address.size() == 0 && !coef_valid, "bad coefficient packets write nothing");
    request_status();
    check(status[6] == bad_before + 16'd11, $sformatf("bad packets counted: %0d", status[6] - bad_before));
  endtask

  task automatic test_overrun();
    logic [63:0] data;
    logic [15:0] overrun_before;
    $display("test: packet FIFO overrun");
    request_status();
    overrun_before = status[5];
    chn_ready_allowed = 1'b0;
    // Two staged, eight queued, then three lost
    for (int i = 0; i < 13; i++) begin
      data = {$urandom, $urandom};
      send_coef_write(8'(i), data, i < 10);
    end
    wait_host_idle();
    core_cycles(100);
    chn_ready_allowed = 1'b1;
    wait_coef_drained();
    request_status();
    check(status[5] == overrun_before + 16'd3, $sformatf("overruns counted: %0d", status[5] - overrun_before));
  endtask

  task automatic wait_phase_frames(input int timeout_cycles = 20000);
    int waited = 0;
    while ((missing_frames() != 0) && (waited < timeout_cycles)) begin
      @(posedge clk_host);
      waited++;
    end
  endtask

  task automatic test_phase_frames();
    logic [7:0] mask;
    int         received;
    $display("test: phase frames with 1 to 8 tones");
    received = phase_received;
    for (int n = 1; n <= 8; n++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        mask = 8'd0;
        while ($countones(mask) < n) begin
          mask[$urandom_range(7)] = 1'b1;
        end
        send_phase_frame(mask);
        core_cycles(110 - 2 * n - 3);
      end
    end
    send_phase_frame(8'h00);
    core_cycles(110);
    wait_phase_frames();
    check(missing_frames() == 0, $sformatf("%0d phase frames missing", missing_frames()));
    check(phase_received - received == 24, "24 phase frames received");
  endtask

  task automatic test_status_frames();
    logic [15:0] lost_before;
    longint      interval;
    $display("test: status frames");
    request_status();
    lost_before = status[4];
    check(status[0] == 16'hA008, "status header");
    check(status[1][15] == 1'b0, "flag bit 15 is 0");
    filling = 1'b1;
    frame_number_latest = 16'hBEEF;
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_core);
      #1;
      sample_lost = 1'b1;
      @(posedge clk_core);
      #1;
      sample_lost = 1'b0;
      core_cycles(3);
    end
    request_status();
    check(status[4] == lost_before + 16'd5, "lost runs counted");
    check(status[1][7] == 1'b1, "FILLING flag");
    check(status[3] == 16'hBEEF, "frame number in status");
    filling = 1'b0;

    // Periodic frames every 1024 core cycles
    status_times.delete();
    status_queue.delete();
    send_reg_write(8'h02, 16'h0001);
    wait_host_idle();
    core_cycles(4 * 1024 + 200);
    check(status_times.size() >= 4, $sformatf("%0d periodic frames in 4200 cycles", status_times.size()));
    for (int i = 1; i < status_times.size(); i++) begin
      interval = status_times[i] - status_times[i - 1];
      check((interval > 1024 * 2 * CORE_HALF - 2 * 2 * HOST_HALF) && (interval < 1024 * 2 * CORE_HALF + 2 * 2 * HOST_HALF),
            $sformatf("periodic interval %0d ps", interval));
    end
    send_reg_write(8'h02, 16'h0000);
    wait_host_idle();
    core_cycles(300);
    status_times.delete();
    status_queue.delete();
    send_reg_write(8'h02, 16'h0003);
    wait_host_idle();
    core_cycles(3 * 1024 - 50);
    check(status_times.size() == 0, "no periodic frame before 3 x 1024 cycles");
    core_cycles(120);
    check(status_times.size() == 1, "periodic frame after 3 x 1024 cycles");
    send_reg_write(8'h02, 16'h0000);
    wait_host_idle();
    status_times.delete();
    status_queue.delete();
    core_cycles(4000);
    check(status_times.size() == 0, "no periodic frame with STATUS_PERIOD 0");

    // Saturation of a counter
    @(posedge clk_core);
    #1;
    sample_lost = 1'b1;
    core_cycles(66000);
    #1;
    sample_lost = 1'b0;
    request_status();
    check(status[4] == 16'hFFFF, "lost counter saturates");
  endtask

  int      link_sent_before;
  longint  link_release_time;

  task automatic test_link_reset();
    int      cut_before;
    bit      late_missing;
    logic [15:0] first_number;
    $display("test: output link reset in mid-frame");
    cut_before = frames_cut;
    link_sent_before = phase_sent;
    forget_frames();
    link_cycles = 0;
    stream_frames = 12;
    @(posedge clk_core iff (phase_sent > link_sent_before + 3));
    @(posedge link_valid);
    send_reset(4'b0100);
    @(negedge rst_frame_n);
    @(posedge rst_frame_n);
    link_release_time = $time;
    wait_stream();
    core_cycles(400);
    check(frames_cut > cut_before, "a frame was cut by the link reset");
    check(link_cycles == 4, $sformatf("reset_link_request held %0d cycles", link_cycles));
    late_missing = 1'b0;
    for (int i = 0; i < 4096; i++) begin
      if (expected_live[i] && (expected_time[i] > link_release_time)) begin
        late_missing = 1'b1;
      end
    end
    check(!late_missing, "every frame finished after the reset is sent");
    check(missing_frames() <= 3, $sformatf("%0d frames lost around the link reset", missing_frames()));
    forget_frames();

    // Transfer in the first core cycle after the release
    send_reset(4'b0100);
    @(negedge rst_frame_n);
    @(posedge rst_frame_n);
    first_number = next_number;
    send_phase_frame(8'h01, 1'b1);
    core_cycles(200);
    check(!expected_live[first_number[11:0]], "phase frame in the first cycle after the link reset is sent");
    check(missing_frames() == 0, "no frame lost after the link reset");
  endtask

  task automatic test_domain_resets();
    $display("test: datapath and capture reset requests");
    dp_cycles = 0;
    cap_cycles = 0;
    link_cycles = 0;
    send_reset(4'b0011);
    wait_host_idle();
    core_cycles(20);
    check(dp_cycles == 4, $sformatf("reset_dp_request held %0d cycles", dp_cycles));
    check(cap_cycles == 4, $sformatf("reset_cap_request held %0d cycles", cap_cycles));
    check(link_cycles == 0, "no link reset request");
    send_reset(4'b1000);
    wait_host_idle();
    core_cycles(20);
    check(dp_cycles == 4 && cap_cycles == 4 && link_cycles == 0, "domain bit 3 requests nothing");
    send_single(4'h6);
    get_status();
    check(1'b1, "status after datapath reset");
  endtask

  task automatic test_frame_drop();
    logic [15:0] dropped_before;
    logic [15:0] dropped_after;
    int          sent_before;
    int          received_before;
    $display("test: frames dropped when the output FIFO is full");
    min_full_spacing = 1000000;
    request_status();
    dropped_before = status[7];
    forget_frames();
    sent_before     = phase_sent;
    received_before = phase_received;
    // Records one per cycle and the next frame 48 cycles after phase_done,
    // faster than the link drains
    record_spacing = 1;
    for (int i = 0; i < 60; i++) begin
      send_phase_frame(8'hFF);
      core_cycles(48);
    end
    for (int i = 0; i < 240; i++) begin
      send_phase_frame(8'($urandom_range(1, 255)));
      core_cycles(40 + $urandom_range(8));
    end
    record_spacing = 2;
    core_cycles(400);
    wait_phase_frames(6000);
    request_status();
    dropped_after = status[7];
    check(dropped_after > dropped_before, "frames were dropped");
    check(int'(dropped_after - dropped_before) == missing_frames(),
          $sformatf("dropped count %0d against %0d frames missing", dropped_after - dropped_before, missing_frames()));
    check((phase_received - received_before) + missing_frames() == phase_sent - sent_before, "every frame sent whole or dropped");
    check(min_full_spacing == 27, $sformatf("full-load frames start %0d host cycles apart with the FIFO backed up", min_full_spacing));
    $display("FIGURE pkt_full_frame_spacing_host_cycles %0d", min_full_spacing);
    $display("FIGURE pkt_dropped_frames %0d", dropped_after - dropped_before);
    forget_frames();
  endtask

  int link_busy_cycles = 0;

  always @(posedge clk_host) begin
    if (link_valid) link_busy_cycles++;
  end

  task automatic test_throughput();
    longint start;
    int     received;
    int     busy;
    $display("test: output link throughput");
    forget_frames();
    received = phase_received;
    busy     = link_busy_cycles;
    start    = $time;
    for (int i = 0; i < 30; i++) begin
      send_phase_frame(8'hFF);
      core_cycles(110 - 17);
    end
    core_cycles(400);
    check(missing_frames() == 0, "no full-load frame lost at one frame per 110 cycles");
    check(phase_received - received == 30, "30 full-load frames received");
    check(link_busy_cycles - busy == 30 * 26, "26 link cycles per full-load frame");
    $display("FIGURE pkt_link_words_per_full_frame %0d", (link_busy_cycles - busy) / 30);
  endtask

  task automatic test_bist();
    logic [63:0] data;
    bit          coef_early;
    int          runs;
    $display("test: BIST acceptance and refusal");

    // Refused with a tone enabled
    send_reg_write(8'h08, 16'h0001);
    send_reg_write(8'h00, 16'h0001);
    send_single(4'h5);
    wait_host_idle();
    core_cycles(20);
    check(!bist_request && !bist_busy, "BIST refused with a tone enabled");
    request_status();
    check(status[1][4] == 1'b1, "BIST_REFUSED set");
    request_status();
    check(status[1][4] == 1'b0, "BIST_REFUSED cleared after it was reported");
    send_reg_write(8'h00, 16'h0000);
    wait_host_idle();

    // Refused with frames still in the output FIFO
    forget_frames();
    record_spacing = 1;
    for (int i = 0; i < 10; i++) begin
      send_phase_frame(8'hFF);
      core_cycles(48);
    end
    record_spacing = 2;
    send_single(4'h5);
    wait_host_idle();
    core_cycles(20);
    check(!bist_request && !bist_busy, "BIST refused with the output FIFO not empty");
    core_cycles(2000);
    forget_frames();
    request_status();
    check(status[1][4] == 1'b1, "BIST_REFUSED set for a full output FIFO");

    // Accepted; packets behind it wait
    runs = bist_runs;
    send_single(4'h5);
    send_reg_write(8'h00, 16'h0001);
    data = {$urandom, $urandom};
    send_coef_write(8'd7, data);
    send_single(4'h6);
    send_single(4'h5);
    @(posedge clk_core iff bist_busy);
    coef_early = 1'b0;
    while (bist_runs == runs) begin
      @(posedge clk_core);
      if (coef_valid && coef_ready) begin
        coef_early = 1'b1;
      end
    end
    check(!coef_early, "coefficient write waited for the end of BIST");
    get_status(8000);
    check(status[1][14] == 1'b1, "BIST_DONE");
    check(status[1][13:8] == BIST_PASS_PATTERN, "BIST_PASS");
    check(status[1][2] == 1'b1, "RELOAD after BIST");
    check(status[1][5] == 1'b1, "TONE_ENABLE write refused during BIST");
    check(status[1][3] == 1'b0, "BIST_BUSY clear after BIST");
    check(cfg_tone_mask == 8'd0, "mask unchanged by the refused write");
    wait_coef_drained();
    core_cycles(200);
    check(bist_runs == runs + 1, "BIST_START behind a status request is refused");
    request_status();
    check(status[1][4] == 1'b1, "BIST_REFUSED for the status frame in the output FIFO");
    send_coef_swap();
    wait_host_idle();
    request_status();
    check(status[1][2] == 1'b0, "RELOAD cleared by COEF_SWAP");

    // Output link works after BIST, with no stale word
    forget_frames();
    send_phase_frame(8'h3C);
    core_cycles(200);
    check(missing_frames() == 0, "phase frame after BIST");
  endtask

  // Packets and expected results written by the Python model
  logic [7:0]  model_cycles [0:1023];
  logic [15:0] model_expect [0:255];

  task automatic test_model_case();
    string       cases;
    logic [15:0] bad_before;
    int          index;
    int          words;
    $display("test: packets encoded by the model");
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int i = 0; i < 1024; i++) model_cycles[i] = 8'hFF;
    $readmemh({cases, "/pkt_model_nibbles.hex"}, model_cycles);
    $readmemh({cases, "/pkt_model_expect.hex"}, model_expect);
    request_status();
    bad_before = status[6];
    words = int'(model_expect[15]);
    index = 16;
    for (int i = 0; i < words; i++) begin
      coef_expect_address.push_back(model_expect[index][6:0]);
      coef_expect_data.push_back({model_expect[index + 4], model_expect[index + 3], model_expect[index + 2], model_expect[index + 1]});
      coef_expect_half.push_back(!expected_active);
      index += 5;
    end
    for (int i = 0; (i < 1024) && (model_cycles[i] != 8'hFF); i++) begin
      host_queue.push_back(model_cycles[i][4:0]);
    end
    wait_host_idle();
    wait_coef_drained();
    check(cfg_tone_mask == model_expect[0][7:0], "model case: TONE_ENABLE");
    for (int t = 0; t < 8; t++) begin
      check(cfg_tone_bin[5*t +: 5] == model_expect[1 + t][4:0], $sformatf("model case: TONE_BIN %0d", t));
    end
    check(cfg_adapt == model_expect[9][0], "model case: CONTROL");
    check(cfg_loop_gain == model_expect[10], "model case: LOOP_GAIN");
    check(cfg_cancel_gain == model_expect[11], "model case: CANCEL_GAIN");
    request_status();
    check(status[1][5] == model_expect[13][0], "model case: CONFIG_REFUSED");
    check(status[6] == bad_before + model_expect[14], "model case: bad packets");
    send_reg_write(8'h00, 16'h0000);
    wait_host_idle();
  endtask

  task automatic test_core_reset();
    $display("test: rst_n in mid-traffic");
    for (int t = 0; t < 8; t++) begin
      send_reg_write(8'h08 + 8'(t), 16'(1 + 2 * t));
    end
    send_reg_write(8'h00, 16'h00FF);
    send_reg_write(8'h10, 16'h1111);
    send_raw(4'h0, 1);
    wait_host_idle();
    stream_frames = 8;
    for (int i = 0; i < 20; i++) begin
      send_reg_write(8'h11, 16'(i));
    end
    @(posedge clk_core iff link_valid);
    core_cycles(5);
    #700;
    rst_n = 1'b0;
    host_queue.delete();
    core_cycles(3);
    test_reset_defaults();
    #100000;
    release_reset_with_packet();
    wait_stream();
    core_cycles(400);
    forget_frames();
    core_cycles(300);
    request_status();
    check(status[5] == 16'd0 && status[6] == 16'd0 && status[7] == 16'd0 && status[4] == 16'd0, "counters cleared by rst_n");
    check(status[1][5:4] == 2'b00 && status[1][2] == 1'b0, "flags cleared by rst_n");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    begin
      string path;
      if ($value$plusargs("link_dump=%s", path)) begin
        link_dump = $fopen(path, "w");
      end
    end
    #100000;
    test_reset_defaults();
    release_reset_with_packet();
    test_gates_at_rest();
    test_register_writes();
    test_refused_placements();
    test_coefficients();
    test_back_to_back();
    test_bad_length();
    test_overrun();
    test_phase_frames();
    test_status_frames();
    test_throughput();
    test_frame_drop();
    test_link_reset();
    test_domain_resets();
    test_bist();
    test_model_case();
    test_core_reset();
    check(collisions == 0, $sformatf("%0d output FIFO read and write collisions", collisions));
    check(overwrites == 0, $sformatf("%0d output FIFO words overwritten before they were read", overwrites));
    if (link_dump != 0) begin
      $fclose(link_dump);
    end
    $display("unit-pkt: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "packet interface bench failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR: bench timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
