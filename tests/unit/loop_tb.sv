// ============================================================================
// loop_tb.sv
// Unit bench of the canceller and tone loop against the model
// ============================================================================

module loop_tb;
  import dufur_pkg::*;

  localparam int PERIOD = 7272;
  localparam int WORDS  = 65536;

  localparam logic [3:0] KIND_CASE   = 4'd1;
  localparam logic [3:0] KIND_FRAME  = 4'd2;
  localparam logic [3:0] KIND_BIN    = 4'd3;
  localparam logic [3:0] KIND_END    = 4'd4;
  localparam logic [3:0] KIND_RECORD = 4'd5;
  localparam logic [3:0] KIND_DONE   = 4'd6;
  localparam logic [3:0] KIND_STATE  = 4'd7;
  localparam logic [3:0] KIND_WEIGHT = 4'd8;

  // ==========================================================================
  // Trunk clock and the shared root gate of u_cnl and u_tlp
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic bin_soon;
  logic cnl_busy;
  logic tlp_busy;
  logic gate_enable;
  logic gate_latch;
  logic gated_clk;

  // Enable register beside the gate, then the latch of the gate cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= bin_soon | cnl_busy | tlp_busy;
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gated_clk = clk & gate_latch;

  // ==========================================================================
  // Units and tone-state macros
  // ==========================================================================

  logic               bin_first;
  logic               bin_valid;
  logic [4:0]         bin_index;
  logic signed [19:0] bin_re;
  logic signed [19:0] bin_im;
  frame_ctx_t         bin_ctx;
  logic               bin_restart;
  logic               cfg_adapt;
  logic [15:0]        cfg_cancel_gain;
  logic [15:0]        cfg_loop_gain;

  logic               tone_read_enable;
  logic [7:0]         tone_read_address;
  logic [63:0]        tone_read_data;
  logic               tone_write_enable;
  logic [7:0]         tone_write_address;
  logic [63:0]        tone_write_data;

  logic               phase_valid;
  logic [2:0]         phase_tone;
  logic [47:0]        phase_value;
  logic               phase_done;
  frame_ctx_t         phase_ctx;

  logic               frame_start;
  frame_ctx_t         frame_ctx;
  logic [3:0]         amplitude_shift;
  logic               cancel_valid;
  logic [2:0]         cancel_tone;
  logic               cancel_first;
  logic               cancel_second;
  logic               cancel_last;
  logic signed [22:0] cancel_re;
  logic signed [22:0] cancel_im;
  logic [63:0]        state_data;
  logic [7:0]         bin_written;
  logic               phasor_valid;
  logic [2:0]         phasor_tone;
  logic signed [21:0] phasor_re;
  logic signed [21:0] phasor_im;

  dufur_canceller u_cnl (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .bin_first         (bin_first),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_re            (bin_re),
    .bin_im            (bin_im),
    .bin_ctx           (bin_ctx),
    .bin_restart       (bin_restart),
    .cfg_adapt         (cfg_adapt),
    .cfg_cancel_gain   (cfg_cancel_gain),
    .tone_read_enable  (tone_read_enable),
    .tone_read_address (tone_read_address),
    .tone_read_data    (tone_read_data),
    .frame_start       (frame_start),
    .frame_ctx         (frame_ctx),
    .amplitude_shift   (amplitude_shift),
    .cancel_valid      (cancel_valid),
    .cancel_tone       (cancel_tone),
    .cancel_first      (cancel_first),
    .cancel_second     (cancel_second),
    .cancel_last       (cancel_last),
    .cancel_re         (cancel_re),
    .cancel_im         (cancel_im),
    .state_data        (state_data),
    .bin_written       (bin_written),
    .phasor_valid         (phasor_valid),
    .phasor_tone          (phasor_tone),
    .phasor_re            (phasor_re),
    .phasor_im            (phasor_im),
    .cnl_busy          (cnl_busy)
  );

  dufur_tone_loop u_tlp (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .cfg_loop_gain      (cfg_loop_gain),
    .frame_start        (frame_start),
    .frame_ctx          (frame_ctx),
    .amplitude_shift    (amplitude_shift),
    .cancel_valid       (cancel_valid),
    .cancel_tone        (cancel_tone),
    .cancel_first       (cancel_first),
    .cancel_second      (cancel_second),
    .cancel_last        (cancel_last),
    .cancel_re          (cancel_re),
    .cancel_im          (cancel_im),
    .state_data         (state_data),
    .bin_written        (bin_written),
    .phasor_valid          (phasor_valid),
    .phasor_tone           (phasor_tone),
    .phasor_re             (phasor_re),
    .phasor_im             (phasor_im),
    .tone_write_enable  (tone_write_enable),
    .tone_write_address (tone_write_address),
    .tone_write_data    (tone_write_data),
    .phase_valid        (phase_valid),
    .phase_tone         (phase_tone),
    .phase_value        (phase_value),
    .phase_done         (phase_done),
    .phase_ctx          (phase_ctx),
    .tlp_busy           (tlp_busy)
  );

  logic forget;
  int   stale_low;
  int   stale_high;

  loop_tone_ram u_tone0 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .forget        (forget),
    .read_enable   (tone_read_enable),
    .read_address  (tone_read_address),
    .read_data     (tone_read_data[31:0]),
    .write_enable  (tone_write_enable),
    .write_address (tone_write_address),
    .write_data    (tone_write_data[31:0]),
    .stale_reads   (stale_low)
  );

  loop_tone_ram u_tone1 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .forget        (forget),
    .read_enable   (tone_read_enable),
    .read_address  (tone_read_address),
    .read_data     (tone_read_data[63:32]),
    .write_enable  (tone_write_enable),
    .write_address (tone_write_address),
    .write_data    (tone_write_data[63:32]),
    .stale_reads   (stale_high)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] stimulus [WORDS];
  logic [127:0] expected [WORDS];
  int           expect_index = 0;
  int           passed = 0;
  int           failed = 0;

  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) begin
      path = "tests/cases/unit_loop/stimulus.hex";
    end
    $readmemh(path, stimulus);
    if (!$value$plusargs("expected=%s", path)) begin
      path = "tests/cases/unit_loop/expected.hex";
    end
    $readmemh(path, expected);
  end

  function automatic int slot(input logic [4:0] k);
    return (k <= 5'd8) ? 2 * int'(k) : 2 * (16 - int'(k)) + 1;
  endfunction

  // ==========================================================================
  // Driver: one frame of bins in the split stage's slots
  // ==========================================================================

  frame_ctx_t current_ctx;
  int         case_number = -1;

  task automatic idle_inputs();
    bin_first   = 1'b0;
    bin_valid   = 1'b0;
    bin_index   = 5'($urandom);
    bin_re      = 20'($urandom);
    bin_im      = 20'($urandom);
    bin_ctx     = frame_ctx_t'({$urandom, $urandom});
    bin_restart = 1'($urandom);
  endtask

  task automatic drive_frame(input int first_cycle, input int word_index, output int next_index);
    logic [127:0] head;
    logic [127:0] slot_word [17];
    logic         present [17];
    int           index;
    int           last_slot;

    head = stimulus[word_index];
    for (int s = 0; s < 17; s++) begin
      present[s] = 1'b0;
    end
    index = word_index + 1;
    while (stimulus[index][127:124] == KIND_BIN) begin
      present[slot(stimulus[index][44:40])] = 1'b1;
      slot_word[slot(stimulus[index][44:40])] = stimulus[index];
      index++;
    end
    next_index = index;

    while (cycle < first_cycle - 2) begin
      @(negedge clk);
      idle_inputs();
    end
    bin_soon = 1'b1;
    @(negedge clk);
    idle_inputs();
    cfg_loop_gain   = head[103:88];
    cfg_cancel_gain = head[87:72];
    cfg_adapt       = head[64];

    @(negedge clk);
    idle_inputs();
    current_ctx = head[63:0];
    bin_first   = 1'b1;
    bin_ctx     = head[63:0];
    bin_restart = head[65];

    last_slot = 17;
    for (int s = 1; s <= last_slot; s++) begin
      @(negedge clk);
      idle_inputs();
      cfg_loop_gain   = 16'($urandom);
      cfg_cancel_gain = 16'($urandom);
      cfg_adapt       = 1'($urandom);
      if (s < 17 && present[s]) begin
        bin_valid = 1'b1;
        bin_index = slot_word[s][44:40];
        bin_re    = slot_word[s][39:20];
        bin_im    = slot_word[s][19:0];
      end
    end
    @(negedge clk);
    idle_inputs();
    bin_soon = 1'b0;
  endtask

  // ==========================================================================
  // Latency from the own bin to state word 1
  // ==========================================================================

  int own_cycle [8];
  int case_worst [8];
  int worst_all = 0;

  // Inputs change at the falling edge, so they are sampled at the rising one
  always @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < 8; t++) begin
        if (bin_valid && current_ctx.mask[t] && bin_index == current_ctx.bin[t]) begin
          own_cycle[t] = cycle;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && tone_write_enable && tone_write_address[0]) begin
      int t;
      int latency;
      t       = int'(tone_write_address[3:1]);
      latency = cycle - own_cycle[t];
      if (latency > case_worst[t]) begin
        case_worst[t] = latency;
      end
      if (latency > worst_all) begin
        worst_all = latency;
      end
    end
  end

  task automatic report_latency();
    string line;
    int    worst;
    worst = 0;
    line  = "";
    for (int t = 0; t < 8; t++) begin
      if (case_worst[t] > 0) begin
        line  = {line, $sformatf(" tone %0d: %0d", t, case_worst[t])};
        worst = (case_worst[t] > worst) ? case_worst[t] : worst;
      end
      case_worst[t] = 0;
    end
    $display("LATENCY case %0d worst %0d cycles,%s", case_number, worst, line);
  endtask

  // ==========================================================================
  // Monitor: state words and records in issue order, weights at frame ends
  // ==========================================================================

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("case %0d: %s, expected word %032h", case_number, what, expected[expect_index]);
    end
    if (ok || expected[expect_index][127:124] != KIND_END) begin
      expect_index++;
    end
  endtask

  task automatic check_weights();
    logic [127:0] word;
    for (int t = 0; t < 8; t++) begin
      word = {KIND_WEIGHT, 41'd0, 3'(t),
              20'(u_cnl.u_weights.weight_re[t][0]), 20'(u_cnl.u_weights.weight_im[t][0]),
              20'(u_cnl.u_weights.weight_re[t][1]), 20'(u_cnl.u_weights.weight_im[t][1])};
      check(expected[expect_index] == word, $sformatf("weights of tone %0d %020h", t, word[79:0]));
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({phase_valid, phase_done, tone_read_enable, tone_write_enable, cnl_busy, tlp_busy})) begin
        failed++;
        $error("unknown control output at cycle %0d", cycle);
      end
      if (tone_write_enable) begin
        check(expected[expect_index][127:124] == KIND_STATE &&
              expected[expect_index][71:64] == tone_write_address &&
              expected[expect_index][63:0] == tone_write_data,
              $sformatf("state word %0d written as %016h", tone_write_address, tone_write_data));
      end
      if (phase_valid) begin
        check(expected[expect_index][127:124] == KIND_RECORD &&
              expected[expect_index][50:48] == phase_tone &&
              expected[expect_index][47:0] == phase_value,
              $sformatf("record tone %0d phase %012h", phase_tone, phase_value));
      end
      if (phase_done) begin
        check(expected[expect_index][127:124] == KIND_DONE && expected[expect_index][63:0] == phase_ctx,
              $sformatf("phase_done with context %016h", phase_ctx));
        check_weights();
      end
    end
  end

  // ==========================================================================
  // Sequence of cases
  // ==========================================================================

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      idle_inputs();
      quiet = (cnl_busy || tlp_busy || bin_soon) ? 0 : quiet + 1;
    end
  endtask

  task automatic close_case(input logic [127:0] next_word);
    if (case_number >= 0) begin
      report_latency();
    end
    if (expected[expect_index] != next_word) begin
      failed++;
      $error("case %0d: expected word %032h not seen", case_number, expected[expect_index]);
      while (expected[expect_index] != next_word && expect_index < WORDS - 1) begin
        expect_index++;
      end
    end
    expect_index++;
  endtask

  initial begin
    int index;
    int next_index;
    int last_first;
    int frames;
    int limit;

    bin_soon        = 1'b0;
    forget          = 1'b0;
    cfg_adapt       = 1'b0;
    cfg_cancel_gain = '0;
    cfg_loop_gain   = '0;
    current_ctx     = '0;
    idle_inputs();
    for (int t = 0; t < 8; t++) begin
      own_cycle[t]  = 0;
      case_worst[t] = 0;
    end

    if (!$value$plusargs("cases=%d", limit)) begin
      limit = 1000;
    end
    index      = 0;
    last_first = 0;
    frames     = 0;
    while (stimulus[index][127:124] != KIND_END &&
           !(stimulus[index][127:124] == KIND_CASE && int'(stimulus[index][7:0]) >= limit)) begin
      case (stimulus[index][127:124])
        KIND_CASE: begin
          wait_idle();
          close_case(stimulus[index]);
          case_number = int'(stimulus[index][7:0]);
          rst_n  = 1'b0;
          forget = 1'b1;
          repeat (4) @(negedge clk);
          rst_n       = 1'b1;
          forget      = 1'b0;
          current_ctx = '0;
          last_first  = cycle + 12 - int'(stimulus[index + 1][111:104]);
          index++;
        end
        KIND_FRAME: begin
          last_first = last_first + int'(stimulus[index][111:104]);
          drive_frame(last_first, index, next_index);
          index = next_index;
          frames++;
        end
        default: begin
          failed++;
          $error("stimulus word %0d of unknown kind", index);
          index++;
        end
      endcase
    end
    wait_idle();
    close_case(stimulus[index]);

    failed = failed + stale_low + stale_high;
    $display("LATENCY worst over all cases %0d cycles", worst_all);
    $display("loop bench: %0d frames, %0d state words, records, frame ends and weights compared", frames, passed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
