// ============================================================================
// dufur_tb_scoreboard.sv
// Expected frames, alignment candidates and the run verdict
// ============================================================================

`timescale 1ns/1ps

module dufur_tb_scoreboard #(
  parameter int WORDS    = 1 << 20,
  parameter int SEGMENTS = 16,
  parameter int FRAMES   = 8192,
  parameter int STATUSES = 256
) (
  input logic loaded
);

  localparam logic [31:0] MAGIC          = 32'hD0F00001;
  localparam int          MODE_EXACT     = 0;
  localparam int          MODE_STRUCTURE = 1;
  localparam logic [15:0] STATUS_HEADER  = 16'hA008;
  localparam logic [7:0]  PHASE_TAG      = 8'h50;
  localparam int          STATUS_WORDS   = 8;
  localparam real         CUT_WINDOW_NS  = 3000.0;

  // Bits of the header that the link shows (bits 15:14 alone in test mode)
  logic [15:0] header_mask;

  assign header_mask = dufur_tb.test_mode ? 16'hC000 : 16'hFFFF;

  logic [31:0] expected [0:WORDS-1];

  // Phase segments, one for each capture start
  int       segments = 0;
  int       first_number [SEGMENTS];
  int       frame_count  [SEGMENTS];
  int       candidates   [SEGMENTS];
  int       minimum      [SEGMENTS];
  int       max_gap      [SEGMENTS];
  int       mode         [SEGMENTS];
  int       first_sample [SEGMENTS];
  int       block_length [SEGMENTS];
  int       block_base   [SEGMENTS];
  int       offset_base  [SEGMENTS];
  int       offsets      [FRAMES];
  bit [63:0] alive       [SEGMENTS];
  int       received     [SEGMENTS];
  int       last_number  [SEGMENTS];
  int       missing      [SEGMENTS];
  int       mask_index   [SEGMENTS];
  bit       aligned      [SEGMENTS];
  int       current = -1;

  // Status frames in order, each entry with a repeat range
  int          statuses = 0;
  int          status_min   [STATUSES];
  int          status_max   [STATUSES];
  logic [31:0] status_word  [STATUSES][STATUS_WORDS];
  int          status_seen  [STATUSES];
  int          status_index = 0;
  int          status_frames = 0;

  // Throughput window
  int      figure_segment = -1;
  int      figure_from;
  int      figure_to;
  longint  figure_records = 0;
  realtime figure_first_ns = 0;
  realtime figure_last_ns = 0;

  realtime cut_until = 0;
  realtime cut_started = 0;
  int      cuts_taken = 0;
  int      phase_frames = 0;
  bit      verbose = 1'b0;
  bit      failed = 1'b0;
  bit      finished = 1'b0;

  // ---------------------------------------------------------------------------
  // Verdicts
  // ---------------------------------------------------------------------------

  task automatic fail(input string reason);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
      $finish;
    end
  endtask

  // A reset packet takes effect some time after it ends, so a frame that
  // starts within the window may still be cut. rst_n acts at once, so only a
  // frame that started before it may be cut.
  task automatic note_cut(input string what, input bit pin);
    cut_until = $realtime + CUT_WINDOW_NS;
    cut_started = pin ? $realtime : cut_until;
    if (verbose) begin
      $display("%s at %0.1f ns: a frame may be cut until %0.1f ns", what, $realtime, cut_until);
    end
  endtask

  task automatic require_status(input int count);
    if (status_frames < count) begin
      fail($sformatf("%0d status frames by now, expected at least %0d (BIST or a deferred request has not ended)",
                     status_frames, count));
    end
  endtask

  task automatic require_phase(input int count);
    if (phase_frames < count) begin
      fail($sformatf("%0d phase frames by now, expected at least %0d (a frame taken in before a stop is missing)",
                     phase_frames, count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expectation file
  // ---------------------------------------------------------------------------

  task automatic load(input string path);
    int pointer;
    int offset_pointer;
    int offset;
    int mask;
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = '0;
    end
    $readmemh(path, expected);
    if (expected[0] != MAGIC) begin
      fail($sformatf("%s does not start with the expectation marker", path));
      return;
    end
    segments = int'(expected[1]);
    if (segments > SEGMENTS) begin
      fail($sformatf("%s has %0d segments, %0d allowed", path, segments, SEGMENTS));
      return;
    end
    pointer = 2;
    offset_pointer = 0;
    for (int s = 0; s < segments; s++) begin
      first_number[s] = int'(expected[pointer]);
      frame_count[s] = int'(expected[pointer + 1]);
      candidates[s] = int'(expected[pointer + 2]);
      minimum[s] = int'(expected[pointer + 3]);
      max_gap[s] = int'(expected[pointer + 4]);
      mode[s] = int'(expected[pointer + 5]);
      first_sample[s] = int'(expected[pointer + 6]);
      block_length[s] = int'(expected[pointer + 7]);
      block_base[s] = pointer + 8;
      pointer = block_base[s] + candidates[s] * block_length[s];
      if (candidates[s] < 1 || candidates[s] > 64 || pointer >= WORDS) begin
        fail($sformatf("segment %0d of %s is malformed", s, path));
        return;
      end
      alive[s] = candidates[s] == 64 ? '1 : (64'd1 << candidates[s]) - 64'd1;
      received[s] = 0;
      last_number[s] = -1;
      missing[s] = 0;
      mask_index[s] = 0;
      aligned[s] = 1'b0;

      // Frame offsets, taken from the first candidate's headers
      offset_base[s] = offset_pointer;
      if (mode[s] == MODE_EXACT) begin
        offset = 0;
        for (int f = 0; f < frame_count[s]; f++) begin
          if (offset_pointer >= FRAMES) begin
            fail($sformatf("%s holds more than %0d expected frames", path, FRAMES));
            return;
          end
          offsets[offset_pointer] = offset;
          offset_pointer++;
          mask = int'(expected[block_base[s] + offset][7:0]);
          offset += 2 + 3 * $countones(mask);
        end
        if (offset != block_length[s]) begin
          fail($sformatf("segment %0d of %s: frames fill %0d of %0d words", s, path, offset, block_length[s]));
          return;
        end
      end
    end

    figure_segment = int'(expected[pointer]);
    figure_from = int'(expected[pointer + 1]);
    figure_to = int'(expected[pointer + 2]);
    statuses = int'(expected[pointer + 3]);
    pointer += 4;
    if (statuses > STATUSES) begin
      fail($sformatf("%s has %0d status entries, %0d allowed", path, statuses, STATUSES));
      return;
    end
    for (int e = 0; e < statuses; e++) begin
      status_min[e] = int'(expected[pointer]);
      status_max[e] = int'(expected[pointer + 1]);
      for (int w = 0; w < STATUS_WORDS; w++) begin
        status_word[e][w] = expected[pointer + 2 + w];
      end
      status_seen[e] = 0;
      pointer += 2 + STATUS_WORDS;
    end
    verbose = $test$plusargs("frames");
    $display("expecting %0d capture segments and %0d status entries", segments, statuses);
  endtask

  // ---------------------------------------------------------------------------
  // Frames from the link monitor
  // ---------------------------------------------------------------------------

  function automatic string words_text(input logic [15:0] words [0:255], input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, $sformatf(" %04h", words[i])};
    end
    return text;
  endfunction

  task automatic take_frame(input logic [15:0] words [0:255], input int length, input realtime start_ns);
    bit cut;
    if (failed || finished) begin
      return;
    end
    cut = $realtime < cut_until && start_ns < cut_started;
    if (verbose) begin
      $display("frame at %0.1f ns:%s", $realtime, words_text(words, length));
    end
    if (words[0] == (STATUS_HEADER & header_mask)) begin
      take_status(words, length, cut);
    end
    else if (words[0][15:8] == PHASE_TAG && !dufur_tb.test_mode) begin
      take_phase(words, length, cut);
    end
    else if (cut) begin
      cuts_taken++;
      $display("note: %0d words cut by a reset at %0.1f ns:%s", length, $realtime, words_text(words, length));
    end
    else begin
      fail($sformatf("frame of %0d words with an unknown header:%s", length, words_text(words, length)));
    end
  endtask

  task automatic take_status(input logic [15:0] words [0:255], input int length, input bit cut);
    bit agrees;
    if (length != STATUS_WORDS) begin
      if (cut && length < STATUS_WORDS) begin
        cuts_taken++;
        $display("note: status frame of %0d words cut by a reset at %0.1f ns", length, $realtime);
        return;
      end
      fail($sformatf("status frame of %0d words:%s", length, words_text(words, length)));
      return;
    end
    status_frames++;
    while (status_index < statuses) begin
      agrees = 1'b1;
      for (int w = 0; w < STATUS_WORDS; w++) begin
        if ((words[w] & status_word[status_index][w][31:16]) != status_word[status_index][w][15:0]) begin
          agrees = 1'b0;
        end
      end
      if (agrees && status_seen[status_index] < status_max[status_index]) begin
        status_seen[status_index]++;
        return;
      end
      if (status_seen[status_index] >= status_min[status_index]) begin
        status_index++;
      end
      else begin
        fail($sformatf("status frame %0d is%s, expected %s", status_frames, words_text(words, length),
                       status_text(status_index)));
        return;
      end
    end
    fail($sformatf("status frame %0d is one more than expected:%s", status_frames, words_text(words, length)));
  endtask

  function automatic string status_text(input int entry);
    string text;
    text = "";
    for (int w = 0; w < STATUS_WORDS; w++) begin
      text = {text, $sformatf(" %04h/%04h", status_word[entry][w][15:0], status_word[entry][w][31:16])};
    end
    return {text, " (value/mask)"};
  endfunction

  task automatic take_phase(input logic [15:0] words [0:255], input int length, input bit cut);
    int      mask;
    int      tones;
    int      number;
    int      index;
    int      base;
    bit [63:0] still_alive;
    bit      same;
    mask = int'(words[0][7:0]);
    tones = $countones(mask);
    if (length != 2 + 3 * tones) begin
      if (cut && length < 2 + 3 * tones) begin
        cuts_taken++;
        $display("note: phase frame of %0d words cut by a reset at %0.1f ns", length, $realtime);
        return;
      end
      fail($sformatf("phase frame with mask %02h has %0d words, not %0d:%s", mask, length, 2 + 3 * tones,
                     words_text(words, length)));
      return;
    end
    if (mask == 0) begin
      fail("phase frame with an empty tone mask");
      return;
    end
    if (segments == 0) begin
      fail($sformatf("phase frame %0d while no tone is enabled", int'(words[1])));
      return;
    end
    number = int'(words[1]);

    // Segment: the current one, or the next one from its first frame on
    if (current < 0) begin
      current = 0;
    end
    else if (received[current] > 0 && number > last_number[current]
             && number < first_number[current] + frame_count[current]) begin
    end
    else if (current + 1 < segments && number == first_number[current + 1]) begin
      if (received[current] < minimum[current]) begin
        fail($sformatf("capture segment %0d ended after %0d phase frames, expected at least %0d",
                       current, received[current], minimum[current]));
        return;
      end
      current++;
    end
    else begin
      fail($sformatf("phase frame number %0d does not follow %0d in capture segment %0d", number,
                     last_number[current], current));
      return;
    end

    if (received[current] == 0 && number != first_number[current]) begin
      fail($sformatf("first phase frame of capture segment %0d is number %0d, expected %0d", current, number,
                     first_number[current]));
      return;
    end
    if (received[current] > 0) begin
      missing[current] += number - last_number[current] - 1;
      if (missing[current] > max_gap[current]) begin
        fail($sformatf("phase frames %0d to %0d are missing in capture segment %0d", last_number[current] + 1,
                       number - 1, current));
        return;
      end
    end
    index = number - first_number[current];

    // Masks are written several frames apart, so each one holds for whole
    // frames and none is skipped.
    if (mode[current] == MODE_STRUCTURE) begin
      if (received[current] > 0 && mask_index[current] + 1 < block_length[current]
          && int'(expected[block_base[current] + mask_index[current] + 1][7:0]) == mask) begin
        mask_index[current]++;
      end
      if (int'(expected[block_base[current] + mask_index[current]][7:0]) != mask) begin
        fail($sformatf("phase frame %0d has tone mask %02h, expected %02h or the next mask written", number, mask,
                       int'(expected[block_base[current] + mask_index[current]][7:0])));
        return;
      end
    end
    else begin
      if (index >= frame_count[current]) begin
        fail($sformatf("phase frame %0d is past the %0d frames expected", number, frame_count[current]));
        return;
      end
      still_alive = alive[current];
      for (int c = 0; c < candidates[current]; c++) begin
        if (alive[current][c]) begin
          base = block_base[current] + c * block_length[current] + offsets[offset_base[current] + index];
          same = 1'b1;
          for (int w = 0; w < length; w++) begin
            if (expected[base + w][15:0] != words[w]) begin
              same = 1'b0;
            end
          end
          if (!same) begin
            alive[current][c] = 1'b0;
          end
        end
      end
      if (alive[current] == 0) begin
        for (int c = 0; c < candidates[current]; c++) begin
          if (still_alive[c]) begin
            base = block_base[current] + c * block_length[current] + offsets[offset_base[current] + index];
            $display("expected (capture start at ADC sample %0d):", first_sample[current] + c);
            $display(" %s", expected_text(base, 2 + 3 * $countones(int'(expected[base][7:0]))));
          end
        end
        $display("received:");
        $display(" %s", words_text(words, length));
        fail($sformatf("phase frame %0d of capture segment %0d matches no capture start", number, current));
        return;
      end
      if (!aligned[current] && $countones(alive[current]) == 1) begin
        aligned[current] = 1'b1;
        for (int c = 0; c < candidates[current]; c++) begin
          if (alive[current][c]) begin
            $display("capture segment %0d: capture started at ADC sample %0d (candidate %0d of %0d), at frame %0d",
                     current, first_sample[current] + c, c, candidates[current], number);
          end
        end
      end
    end

    if (current == figure_segment && number >= figure_from && number <= figure_to) begin
      if (figure_records == 0) begin
        figure_first_ns = $realtime;
      end
      figure_records += tones;
      figure_last_ns = $realtime;
    end
    received[current]++;
    last_number[current] = number;
    phase_frames++;
  endtask

  function automatic string expected_text(input int base, input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, $sformatf(" %04h", expected[base + i][15:0])};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    real updates;
    if (failed || finished) begin
      return;
    end
    for (int s = 0; s < segments; s++) begin
      if (s > current || received[s] < minimum[s]) begin
        fail($sformatf("capture segment %0d sent %0d phase frames, expected at least %0d", s,
                       s > current ? 0 : received[s], minimum[s]));
        return;
      end
      if (mode[s] == MODE_STRUCTURE && mask_index[s] != block_length[s] - 1) begin
        fail($sformatf("capture segment %0d never reached tone mask %02h", s,
                       int'(expected[block_base[s] + block_length[s] - 1][7:0])));
        return;
      end
      if (mode[s] == MODE_EXACT && $countones(alive[s]) > 1) begin
        $display("note: capture segment %0d matches %0d capture starts", s, $countones(alive[s]));
      end
    end
    for (int e = 0; e < statuses; e++) begin
      if (status_seen[e] < status_min[e]) begin
        fail($sformatf("status entry %0d seen %0d times, expected at least %0d:%s", e, status_seen[e],
                       status_min[e], status_text(e)));
        return;
      end
    end
    $display("%0d phase frames, %0d status frames, %0d frames cut by resets", phase_frames, status_frames,
             cuts_taken);
    if (figure_segment >= 0 && figure_segment < segments) begin
      updates = real'(figure_records) / real'(figure_to - figure_from + 1);
      $display("FIGURE tone_updates_per_frame %0.3f", updates);
      $display("FIGURE steady_from_ns %0.0f", figure_first_ns);
      $display("FIGURE steady_to_ns %0.0f", figure_last_ns);
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
