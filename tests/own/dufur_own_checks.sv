// ============================================================================
// dufur_own_checks.sv
// Clock gate, frame, idle memory and link assertions
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Root gates of the BIST and ADC trees, in u_crg
// ----------------------------------------------------------------------------

module dufur_own_gate_checks (
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_en,
  input logic bist_request,
  input logic mbist_busy,
  input logic mbist_enable,
  input logic clk_mbist,
  input logic clk_adc_root,
  input logic clk_adc,
  input logic rst_cap_adc_n,
  input logic capture_run
);

  // ADC edges from the last one that sees capture_run high to the last
  // gated edge: two in the synchronizer and three held
  localparam int ADC_TAIL = 5;

  int         mbist_edges = 0;
  int         mbist_seen = 0;
  logic [1:0] bist_work = '0;
  bit         run_seen = 1'b0;
  int         since_run = ADC_TAIL + 1;

  int         adc_edges = 0;

  initial begin
    $display("OWN CHECK gates %m");
  end

  final begin
    $display("OWN RESULT gates: %0d clk_mbist edges, %0d clk_adc edges", mbist_edges, adc_edges);
  end

  // BIST gate. A gated edge at core edge M needs a request in cycle M - 2,
  // and the enable register in cycle M holds the request of cycle M - 1.
  always @(posedge clk_mbist) begin
    mbist_edges++;
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && scan_en === 1'b0) begin
      assert (mbist_edges == mbist_seen || bist_work[1])
        else $error("clk_mbist runs with no BIST request or run two cycles before");
      assert (mbist_enable === 1'b0 || bist_work[0])
        else $error("BIST gate enable is %b with no BIST request or run in the cycle before", mbist_enable);
    end
    mbist_seen = mbist_edges;
    bist_work = {bist_work[0], bist_request === 1'b1 || mbist_busy === 1'b1};
  end

  // ADC gate: closed from a reset of the ADC domain until capture_run is
  // seen, and closed ADC_TAIL edges after capture_run was last seen
  always @(negedge rst_cap_adc_n) begin
    run_seen = 1'b0;
  end

  always @(posedge clk_adc_root) begin
    if (rst_cap_adc_n !== 1'b1) begin
      run_seen = 1'b0;
    end
    else if (capture_run === 1'b1) begin
      run_seen = 1'b1;
    end
    since_run = capture_run === 1'b1 ? 0 : since_run + 1;
  end

  always @(posedge clk_adc) begin
    adc_edges++;
    if (scan_en === 1'b0) begin
      assert (run_seen)
        else $error("clk_adc runs after a reset of the ADC domain before capture_run is seen");
      assert (since_run <= ADC_TAIL)
        else $error("clk_adc runs %0d edges after capture_run was last seen, %0d allowed", since_run, ADC_TAIL);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// One bin_first for every frame with full history, and the FFT gate closed
// outside frames on the FFT path, in u_core
// ----------------------------------------------------------------------------

module dufur_own_frame_checks
  import dufur_pkg::*;
(
  input logic       clk_core,
  input logic       rst_dp_n,
  input logic       scan_en,
  input logic       branch_valid,
  input logic [4:0] branch_index,
  input logic       branch_fill,
  input logic       branch_fft,
  input frame_ctx_t branch_ctx,
  input logic       bin_first,
  input frame_ctx_t bin_ctx,
  input logic       fft_enable,
  input logic       clk_fft
);

  localparam int DEPTH = 4;

  // Cycles from bin_first to the last FFT edge of its frame: the last pair
  // 16 cycles on, its second bin and the two edges past the request
  localparam int FFT_TAIL = 19;

  frame_ctx_t pending [DEPTH];
  bit         pending_fft [DEPTH];
  int         entered = 0;
  int         served = 0;
  int         frames = 0;
  int         fft_frames = 0;
  int         fft_in_flight = 0;
  longint     cycle = 0;
  longint     fft_until = -1;
  bit         fft_open = 1'b0;
  bit         fft_was_open = 1'b0;
  int         fft_edges = 0;
  int         fft_seen = 0;
  int         closed_cycles = 0;
  logic       frame_start;
  logic       last_start = 1'b0;
  logic       last_first = 1'b0;

  initial begin
    $display("OWN CHECK frames %m");
  end

  final begin
    $display("OWN RESULT frames: %0d frames with full history, each with one bin_first, %0d on the FFT path", frames,
             fft_frames);
    $display("OWN RESULT fft gate: %0d core cycles with no frame on the FFT path, gate closed in each", closed_cycles);
  end

  assign frame_start = branch_valid === 1'b1 && branch_index == 5'd0;

  always @(posedge clk_fft) begin
    fft_edges++;
  end

  // A frame enters with branch 0 and leaves with bin_first, each a single
  // pulse, in order and with the context that it entered with. Signals are
  // taken at the falling edge of the trunk, where every register of the
  // cycle has settled.
  always @(negedge clk_core) begin
    cycle++;
    if (rst_dp_n !== 1'b1) begin
      entered = 0;
      served = 0;
      fft_in_flight = 0;
      fft_until = -1;
    end
    else begin
      if (frame_start && !last_start && branch_fill === 1'b0) begin
        assert (entered - served < 2)
          else $error("frame %0d (mask %02h) has had no bin_first by the start of frame %0d",
                      pending[served % DEPTH].number, pending[served % DEPTH].mask, branch_ctx.number);
        pending[entered % DEPTH] = branch_ctx;
        pending_fft[entered % DEPTH] = branch_fft === 1'b1;
        entered++;
        if (branch_fft === 1'b1) begin
          fft_in_flight++;
        end
      end
      if (bin_first === 1'b1 && !last_first) begin
        assert (served != entered)
          else $error("bin_first of frame %0d (mask %02h) with no frame waiting for it", bin_ctx.number, bin_ctx.mask);
        if (served != entered) begin
          assert (bin_ctx.number == pending[served % DEPTH].number && bin_ctx.mask == pending[served % DEPTH].mask)
            else $error("bin_first carries frame %0d (mask %02h), expected frame %0d (mask %02h)", bin_ctx.number,
                        bin_ctx.mask, pending[served % DEPTH].number, pending[served % DEPTH].mask);
          if (pending_fft[served % DEPTH]) begin
            fft_in_flight--;
            fft_until = cycle + FFT_TAIL;
            fft_frames++;
          end
          served++;
          frames++;
        end
      end
    end

    // FFT gate: an edge or an open enable needs a frame on the FFT path, from
    // its branch 0 to FFT_TAIL cycles after its bin_first
    fft_open = fft_in_flight > 0 || cycle <= fft_until;
    if (rst_dp_n === 1'b1 && scan_en === 1'b0 && !fft_open && !fft_was_open) begin
      closed_cycles++;
      assert (fft_edges == fft_seen)
        else $error("clk_fft runs with no frame on the FFT path (frame %0d, mask %02h)", branch_ctx.number,
                    branch_ctx.mask);
      assert (fft_enable === 1'b0)
        else $error("FFT gate enable is %b with no frame on the FFT path (frame %0d, mask %02h)", fft_enable,
                    branch_ctx.number, branch_ctx.mask);
    end
    fft_seen = fft_edges;
    fft_was_open = fft_open;
    last_start = frame_start;
    last_first = bin_first;
  end

endmodule

// ----------------------------------------------------------------------------
// No macro but u_ofifo selected in the idle run, in each SRAM wrapper
// ----------------------------------------------------------------------------

module dufur_own_idle_checks (
  input logic a_men,
  input logic a_bist_men,
  input logic b_men,
  input logic b_bist_men
);

  // The idle window opens this long after the last packet, when the last
  // coefficient write and swap have long taken effect
  localparam real SETTLE_NS = 2000.0;

  string path;
  string test;
  bit    active;
  bit    reported = 1'b0;
  int    window_cycles = 0;

  function automatic bit in_ofifo(input string text);
    for (int i = 0; i + 9 <= text.len(); i++) begin
      if (text.substr(i, i + 8) == ".u_ofifo.") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    active = $value$plusargs("test=%s", test) && test == "idle" && !in_ofifo(path);
    if (active) begin
      $display("OWN CHECK idle %m");
    end
  end

  // Sampled at the falling edge of the ungated core clock, so that an enable
  // that is high while the macro's clock gate is closed still counts
  final begin
    if (active) begin
      $display("OWN RESULT idle %s: %0d core cycles in the window", path, window_cycles);
    end
  end

  always @(negedge dufur_tb.core_clk) begin
    if (active && dufur_tb.host.packets_left == 0 && $realtime > dufur_tb.host.last_packet_ns + SETTLE_NS) begin
      window_cycles++;
    end
    if (active && !reported && dufur_tb.host.packets_left == 0
        && $realtime > dufur_tb.host.last_packet_ns + SETTLE_NS) begin
      reported = a_men !== 1'b0 || a_bist_men !== 1'b0 || b_men !== 1'b0 || b_bist_men !== 1'b0;
      assert (!reported)
        else $error("%s: macro selected in the idle window (MEN %b%b, BIST_MEN %b%b)", path, a_men, b_men,
                    a_bist_men, b_bist_men);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Output link pins change only with a rise of host_clk, at the chip's ports
// ----------------------------------------------------------------------------

module dufur_own_link_checks (
  input logic        host_clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        out_valid,
  input logic [15:0] out_data,
  input logic        reset_dp_request,
  input logic        reset_link_request
);

  // Reset packets of each kind that the link_resets run must execute while
  // out_valid is 1
  localparam int IN_FRAME_MINIMUM = 3;

  real         window_ns = 0.0;
  realtime     rise_ns = 0.0;
  bit          armed = 1'b0;
  bit          framed = 1'b0;
  bit          requested = 1'b0;
  bit          counted;
  logic        last_valid;
  logic [15:0] last_data;
  string       test;
  int          changes = 0;
  int          late = 0;
  int          datapath_resets = 0;
  int          datapath_in_frame = 0;
  int          link_resets = 0;
  int          link_in_frame = 0;

  // In the RTL the pins change in the time step of the clock edge. A netlist
  // run gives the clock-to-output delay with +link_window_ns.
  initial begin
    void'($value$plusargs("link_window_ns=%f", window_ns));
    counted = $value$plusargs("test=%s", test) && test == "link_resets";
    $display("OWN CHECK link %m: out_valid and out_data within %0.3f ns of a host_clk rise", window_ns);
  end

  final begin
    $display("OWN RESULT link: %0d pin changes, %0d between host_clk edges", changes, late);
    $display("OWN RESULT link: reset packets executed with out_valid 1: %0d of %0d datapath, %0d of %0d output link",
             datapath_in_frame, datapath_resets, link_in_frame, link_resets);
    if (counted && (datapath_in_frame < IN_FRAME_MINIMUM || link_in_frame < IN_FRAME_MINIMUM)) begin
      $error("%0d datapath and %0d output link resets executed within a frame, %0d of each needed",
             datapath_in_frame, link_in_frame, IN_FRAME_MINIMUM);
    end
  end

  // Judged from the first fall of rst_n, and never while it is low, in test
  // mode or on the fall itself
  always @(negedge rst_n) begin
    armed = 1'b1;
    framed = 1'b0;
  end

  always @(posedge host_clk) begin
    rise_ns = $realtime;
  end

  always @(out_valid or out_data) begin
    if (armed && rst_n === 1'b1 && test_mode === 1'b0) begin
      changes++;
      late += int'($realtime - rise_ns > window_ns);
      assert ($realtime - rise_ns <= window_ns)
        else $error("out_valid %b to %b, out_data %h to %h, %0.3f ns after the host_clk rise at %0.3f ns",
                    last_valid, out_valid, last_data, out_data, $realtime - rise_ns, rise_ns);
      framed = out_valid === 1'b1;
    end
    last_valid = out_valid;
    last_data = out_data;
  end

  // A reset packet is executed when its requests rise
  always @(reset_dp_request or reset_link_request) begin
    if (armed && !requested && reset_dp_request === 1'b1) begin
      datapath_resets++;
      datapath_in_frame += int'(framed);
    end
    else if (armed && !requested && reset_link_request === 1'b1) begin
      link_resets++;
      link_in_frame += int'(framed);
    end
    requested = reset_dp_request === 1'b1 || reset_link_request === 1'b1;
  end

endmodule
