// ============================================================================
// dufur_core.sv
// Phase meter core: units, macros and scan muxes
// ============================================================================

module dufur_core
  import dufur_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [13:0] adc_data,
  input  logic [3:0]  host_data,
  input  logic        host_valid,
  output logic [15:0] out_data,
  output logic        out_valid
);

  // Two lanes share one history macro
  localparam int HISTORY_MACROS = (LANES + 1) / 2;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Clocks and resets
  logic clk_core;
  logic clk_cap;
  logic clk_chn;
  logic clk_direct;
  logic clk_fft;
  logic clk_cnl;
  logic clk_tlp;
  logic clk_mbist;
  logic clk_adc;
  logic clk_host;

  logic rst_core_n;
  logic rst_dp_n;
  logic rst_cap_adc_n;
  logic rst_cap_core_n;
  logic rst_host_n;
  logic rst_link_n;
  logic rst_frame_n;

  // Clock requests
  logic cap_busy;
  logic chn_busy;
  logic branch_soon;
  logic fft_branch_request;
  logic direct_branch_request;
  logic direct_request;
  logic multiplier_request;
  logic fft_busy;
  logic fft_request;
  logic bin_soon;
  logic first_soon;
  logic cnl_busy;
  logic cancel_soon;
  logic cnl_request;
  logic tlp_busy;
  logic phasor_soon;
  logic tlp_request;
  logic mbist_busy;

  // Capture to channelizer
  logic        sample_valid;
  logic [13:0] sample_data;
  logic        sample_first;
  logic        sample_restart;
  logic        sample_lost;

  // Configuration
  logic [7:0]  cfg_tone_mask;
  logic [39:0] cfg_tone_bin;
  logic        cfg_adapt;
  logic [15:0] cfg_loop_gain;
  logic [15:0] cfg_cancel_gain;
  logic        capture_run;

  // Coefficient staging
  logic                coef_valid;
  logic [6:0]          coef_address;
  logic [LANES*16-1:0] coef_data;
  logic                coef_ready;
  logic                coef_swap;
  logic                coef_swap_pending;
  logic                coef_active;
  logic                coef_pending;

  // Channelizer status
  logic [15:0] frame_number_latest;
  logic        datapath_busy;
  logic        filling;

  // Channelizer to the bin paths
  logic        branch_valid;
  logic [4:0]  branch_index;
  logic [17:0] branch_data;
  frame_ctx_t  branch_ctx;
  logic        branch_fill;
  logic        branch_fft;
  logic        branch_restart;

  // Direct-bin unit and FFT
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
  logic signed [40:0] first_product;
  logic signed [40:0] second_product;
  logic [39:0]        pair_low;
  logic [39:0]        pair_eight;
  logic [39:0]        pair_high;

  // Bins to the canceller
  logic        bin_first;
  logic        bin_valid;
  logic [4:0]  bin_index;
  logic [19:0] bin_re;
  logic [19:0] bin_im;
  frame_ctx_t  bin_ctx;
  logic        bin_restart;

  // Tone loop to packet interface
  logic        phase_valid;
  logic [2:0]  phase_tone;
  logic [47:0] phase_value;
  logic        phase_done;
  frame_ctx_t  phase_ctx;

  // Coefficient memory
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_mem_address;
  logic [63:0] coef_mem_data;
  logic [63:0] coef_mem_read_data;

  // History memories
  logic [HISTORY_MACROS-1:0]    hist_read_enable;
  logic [8*HISTORY_MACROS-1:0]  hist_read_address;
  logic [32*HISTORY_MACROS-1:0] hist_read_data;
  logic [HISTORY_MACROS-1:0]    hist_write_enable;
  logic [8*HISTORY_MACROS-1:0]  hist_write_address;
  logic [32*HISTORY_MACROS-1:0] hist_write_data;
  logic [32*HISTORY_MACROS-1:0] hist_write_mask;

  // Tone state memories
  logic        tone_read_enable;
  logic [7:0]  tone_read_address;
  logic [63:0] tone_read_data;
  logic        tone_write_enable;
  logic [7:0]  tone_write_address;
  logic [63:0] tone_write_data;

  // Output FIFO
  logic        ofifo_write_enable;
  logic [7:0]  ofifo_write_address;
  logic [15:0] ofifo_write_data;
  logic        ofifo_read_enable;
  logic [7:0]  ofifo_read_address;
  logic [15:0] ofifo_read_data;

  // Resets and BIST control
  logic        reset_dp_request;
  logic        reset_cap_request;
  logic        reset_link_request;
  logic        bist_request;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_pass;
  logic        bist_link_stop;
  logic        bist_link_stopped;
  logic        ofifo_clear;

  // Output link
  logic [15:0] link_data;
  logic        link_valid;

  // BIST nets
  logic        bist_en_coef;
  logic        bist_men_coef;
  logic        bist_wen_coef;
  logic        bist_ren_coef;
  logic [7:0]  bist_address_coef;
  logic [63:0] bist_data_coef;
  logic [63:0] bist_mask_coef;
  logic [63:0] read_data_coef;

  logic        bist_en_hist0;
  logic        bist_men_hist0_a;
  logic        bist_wen_hist0_a;
  logic        bist_ren_hist0_a;
  logic [7:0]  bist_address_hist0_a;
  logic [31:0] bist_data_hist0_a;
  logic [31:0] bist_mask_hist0_a;
  logic        bist_men_hist0_b;
  logic        bist_wen_hist0_b;
  logic        bist_ren_hist0_b;
  logic [7:0]  bist_address_hist0_b;
  logic [31:0] bist_data_hist0_b;
  logic [31:0] bist_mask_hist0_b;
  logic [31:0] read_data_hist0_a;
  logic [31:0] read_data_hist0_b;

  logic        bist_en_hist1;
  logic        bist_men_hist1_a;
  logic        bist_wen_hist1_a;
  logic        bist_ren_hist1_a;
  logic [7:0]  bist_address_hist1_a;
  logic [31:0] bist_data_hist1_a;
  logic [31:0] bist_mask_hist1_a;
  logic        bist_men_hist1_b;
  logic        bist_wen_hist1_b;
  logic        bist_ren_hist1_b;
  logic [7:0]  bist_address_hist1_b;
  logic [31:0] bist_data_hist1_b;
  logic [31:0] bist_mask_hist1_b;
  logic [31:0] read_data_hist1_a;
  logic [31:0] read_data_hist1_b;

  logic        bist_en_tone0;
  logic        bist_men_tone0_a;
  logic        bist_wen_tone0_a;
  logic        bist_ren_tone0_a;
  logic [7:0]  bist_address_tone0_a;
  logic [31:0] bist_data_tone0_a;
  logic [31:0] bist_mask_tone0_a;
  logic        bist_men_tone0_b;
  logic        bist_wen_tone0_b;
  logic        bist_ren_tone0_b;
  logic [7:0]  bist_address_tone0_b;
  logic [31:0] bist_data_tone0_b;
  logic [31:0] bist_mask_tone0_b;
  logic [31:0] read_data_tone0_a;
  logic [31:0] read_data_tone0_b;

  logic        bist_en_tone1;
  logic        bist_men_tone1_a;
  logic        bist_wen_tone1_a;
  logic        bist_ren_tone1_a;
  logic [7:0]  bist_address_tone1_a;
  logic [31:0] bist_data_tone1_a;
  logic [31:0] bist_mask_tone1_a;
  logic        bist_men_tone1_b;
  logic        bist_wen_tone1_b;
  logic        bist_ren_tone1_b;
  logic [7:0]  bist_address_tone1_b;
  logic [31:0] bist_data_tone1_b;
  logic [31:0] bist_mask_tone1_b;
  logic [31:0] read_data_tone1_a;
  logic [31:0] read_data_tone1_b;

  logic        bist_en_ofifo;
  logic        bist_men_ofifo_a;
  logic        bist_wen_ofifo_a;
  logic        bist_ren_ofifo_a;
  logic [7:0]  bist_address_ofifo_a;
  logic [15:0] bist_data_ofifo_a;
  logic [15:0] bist_mask_ofifo_a;
  logic        bist_men_ofifo_b;
  logic        bist_wen_ofifo_b;
  logic        bist_ren_ofifo_b;
  logic [7:0]  bist_address_ofifo_b;
  logic [15:0] bist_data_ofifo_b;
  logic [15:0] bist_mask_ofifo_b;
  logic [15:0] read_data_ofifo_a;
  logic [15:0] read_data_ofifo_b;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  dufur_clock_reset u_crg (
    .core_clk           (core_clk),
    .adc_clk            (adc_clk),
    .host_clk           (host_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .capture_run        (capture_run),
    .cap_busy           (cap_busy),
    .coef_pending       (coef_pending),
    .chn_busy           (chn_busy),
    .branch_soon        (fft_branch_request),
    .fft_busy           (fft_request),
    .direct_request     (direct_request),
    .cnl_request        (cnl_request),
    .tlp_request        (tlp_request),
    .bist_request       (bist_request),
    .mbist_busy         (mbist_busy),
    .reset_dp_request   (reset_dp_request),
    .reset_cap_request  (reset_cap_request),
    .reset_link_request (reset_link_request),
    .clk_core           (clk_core),
    .clk_cap            (clk_cap),
    .clk_chn            (clk_chn),
    .clk_direct         (clk_direct),
    .clk_fft            (clk_fft),
    .clk_cnl            (clk_cnl),
    .clk_tlp            (clk_tlp),
    .clk_mbist          (clk_mbist),
    .clk_adc            (clk_adc),
    .clk_host           (clk_host),
    .rst_core_n         (rst_core_n),
    .rst_dp_n           (rst_dp_n),
    .rst_cap_adc_n      (rst_cap_adc_n),
    .rst_cap_core_n     (rst_cap_core_n),
    .rst_host_n         (rst_host_n),
    .rst_link_n         (rst_link_n),
    .rst_frame_n        (rst_frame_n)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  dufur_capture u_cap (
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_cap_adc_n),
    .adc_data       (adc_data),
    .clk_core       (clk_cap),
    .rst_core_n     (rst_cap_core_n),
    .capture_run    (capture_run),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_first   (sample_first),
    .sample_restart (sample_restart),
    .sample_lost    (sample_lost),
    .cap_busy       (cap_busy)
  );

  // ==========================================================================
  // Channelizer and its memories
  // ==========================================================================

  dufur_channelizer #(
    .LANES                 (LANES)
  ) u_chn (
    .clk                   (clk_chn),
    .rst_n                 (rst_dp_n),
    .rst_cfg_n             (rst_core_n),
    .sample_valid          (sample_valid),
    .sample_data           (sample_data),
    .sample_first          (sample_first),
    .sample_restart        (sample_restart),
    .sample_lost           (sample_lost),
    .cfg_tone_mask         (cfg_tone_mask),
    .cfg_tone_bin          (cfg_tone_bin),
    .capture_run           (capture_run),
    .coef_valid            (coef_valid),
    .coef_address          (coef_address),
    .coef_data             (coef_data),
    .coef_ready            (coef_ready),
    .coef_swap             (coef_swap),
    .coef_swap_pending     (coef_swap_pending),
    .coef_active           (coef_active),
    .branch_valid          (branch_valid),
    .branch_index          (branch_index),
    .branch_data           (branch_data),
    .branch_ctx            (branch_ctx),
    .branch_fill           (branch_fill),
    .branch_fft            (branch_fft),
    .branch_restart        (branch_restart),
    .branch_soon           (branch_soon),
    .fft_branch_request    (fft_branch_request),
    .direct_branch_request (direct_branch_request),
    .chn_busy              (chn_busy),
    .frame_number_latest   (frame_number_latest),
    .filling               (filling),
    .coef_enable           (coef_enable),
    .coef_write            (coef_write),
    .coef_mem_address      (coef_mem_address),
    .coef_mem_data         (coef_mem_data),
    .coef_mem_read_data    (coef_mem_read_data),
    .hist_read_enable      (hist_read_enable),
    .hist_read_address     (hist_read_address),
    .hist_read_data        (hist_read_data),
    .hist_write_enable     (hist_write_enable),
    .hist_write_address    (hist_write_address),
    .hist_write_data       (hist_write_data),
    .hist_write_mask       (hist_write_mask)
  );

  assign coef_mem_read_data = read_data_coef;

  // The SRAM wrappers' read registers also return BIST's reads, so only
  // rst_n clears them. A packet reset during BIST then leaves the run intact.
  dufur_sram_1p_256x64 u_coef (
    .clk          (clk_chn),
    .rst_n        (rst_core_n),
    .enable       (coef_enable),
    .write        (coef_write),
    .address      (coef_mem_address),
    .write_data   (coef_mem_data),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data_coef),
    .bist_en      (bist_en_coef),
    .bist_clk     (clk_mbist),
    .bist_men     (bist_men_coef),
    .bist_wen     (bist_wen_coef),
    .bist_ren     (bist_ren_coef),
    .bist_address (bist_address_coef),
    .bist_data    (bist_data_coef),
    .bist_mask    (bist_mask_coef)
  );

  // History: port A reads for the lanes, port B writes samples
  assign hist_read_data = {read_data_hist1_a, read_data_hist0_a};

  dufur_sram_2p_256x32 u_hist0 (
    .a_clk          (clk_chn),
    .a_rst_n        (rst_core_n),
    .a_enable       (hist_read_enable[0]),
    .a_write        (1'b0),
    .a_address      (hist_read_address[7:0]),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_hist0_a),
    .b_clk          (clk_chn),
    .b_rst_n        (rst_core_n),
    .b_enable       (hist_write_enable[0]),
    .b_write        (1'b1),
    .b_address      (hist_write_address[7:0]),
    .b_write_data   (hist_write_data[31:0]),
    .b_write_mask   (hist_write_mask[31:0]),
    .b_read_data    (read_data_hist0_b),
    .bist_en        (bist_en_hist0),
    .a_bist_clk     (clk_mbist),
    .a_bist_men     (bist_men_hist0_a),
    .a_bist_wen     (bist_wen_hist0_a),
    .a_bist_ren     (bist_ren_hist0_a),
    .a_bist_address (bist_address_hist0_a),
    .a_bist_data    (bist_data_hist0_a),
    .a_bist_mask    (bist_mask_hist0_a),
    .b_bist_clk     (clk_mbist),
    .b_bist_men     (bist_men_hist0_b),
    .b_bist_wen     (bist_wen_hist0_b),
    .b_bist_ren     (bist_ren_hist0_b),
    .b_bist_address (bist_address_hist0_b),
    .b_bist_data    (bist_data_hist0_b),
    .b_bist_mask    (bist_mask_hist0_b)
  );

  dufur_sram_2p_256x32 u_hist1 (
    .a_clk          (clk_chn),
    .a_rst_n        (rst_core_n),
    .a_enable       (hist_read_enable[1]),
    .a_write        (1'b0),
    .a_address      (hist_read_address[15:8]),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_hist1_a),
    .b_clk          (clk_chn),
    .b_rst_n        (rst_core_n),
    .b_enable       (hist_write_enable[1]),
    .b_write        (1'b1),
    .b_address      (hist_write_address[15:8]),
    .b_write_data   (hist_write_data[63:32]),
    .b_write_mask   (hist_write_mask[63:32]),
    .b_read_data    (read_data_hist1_b),
    .bist_en        (bist_en_hist1),
    .a_bist_clk     (clk_mbist),
    .a_bist_men     (bist_men_hist1_a),
    .a_bist_wen     (bist_wen_hist1_a),
    .a_bist_ren     (bist_ren_hist1_a),
    .a_bist_address (bist_address_hist1_a),
    .a_bist_data    (bist_data_hist1_a),
    .a_bist_mask    (bist_mask_hist1_a),
    .b_bist_clk     (clk_mbist),
    .b_bist_men     (bist_men_hist1_b),
    .b_bist_wen     (bist_wen_hist1_b),
    .b_bist_ren     (bist_ren_hist1_b),
    .b_bist_address (bist_address_hist1_b),
    .b_bist_data    (bist_data_hist1_b),
    .b_bist_mask    (bist_mask_hist1_b)
  );

  // ==========================================================================
  // Direct-bin unit and FFT
  // ==========================================================================

  dufur_direct_bins u_direct (
    .clk                (clk_direct),
    .clk_core           (clk_core),
    .rst_n              (rst_dp_n),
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
    .clk_core           (clk_core),
    .rst_n              (rst_dp_n),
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

  // FFT gate closed while no frame on the FFT path is in flight, as seen at
  // the enable register that the gate latches. A frame is in flight from
  // branch 0 to the end of its tail.
  logic fft_frame;

  assign fft_frame = (frame_open && branch_fft) || (tail_active && tail_fft);

  fft_gate_closed: assert property (@(posedge clk_core) disable iff (!rst_dp_n || test_mode)
      !fft_frame |-> !u_crg.fft_enable)
    else $error("FFT clock gate open with no frame on the FFT path");

  // ==========================================================================
  // Canceller, tone loop and tone state
  // ==========================================================================

  // Canceller to tone loop
  logic               loop_frame_start;
  frame_ctx_t         loop_frame_ctx;
  logic [3:0]         loop_amplitude_shift;
  logic               cancel_valid;
  logic [2:0]         cancel_tone;
  logic               cancel_first;
  logic               cancel_second;
  logic               cancel_last;
  logic signed [22:0] cancel_re;
  logic signed [22:0] cancel_im;
  logic [63:0]        loop_state_data;
  logic [7:0]         loop_bin_written;
  logic               phasor_valid;
  logic [2:0]         phasor_tone;
  logic signed [21:0] phasor_re;
  logic signed [21:0] phasor_im;

  dufur_canceller u_cnl (
    .clk               (clk_cnl),
    .rst_n             (rst_dp_n),
    .bin_first         (bin_first),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_re            (bin_re),
    .bin_im            (bin_im),
    .bin_ctx           (bin_ctx),
    .cfg_adapt         (cfg_adapt),
    .cfg_cancel_gain   (cfg_cancel_gain),
    .tone_read_enable  (tone_read_enable),
    .tone_read_address (tone_read_address),
    .tone_read_data    (tone_read_data),
    .bin_restart       (bin_restart),
    .frame_start       (loop_frame_start),
    .frame_ctx         (loop_frame_ctx),
    .amplitude_shift   (loop_amplitude_shift),
    .cancel_valid      (cancel_valid),
    .cancel_tone       (cancel_tone),
    .cancel_first      (cancel_first),
    .cancel_second     (cancel_second),
    .cancel_last       (cancel_last),
    .cancel_re         (cancel_re),
    .cancel_im         (cancel_im),
    .state_data        (loop_state_data),
    .bin_written       (loop_bin_written),
    .phasor_valid      (phasor_valid),
    .phasor_tone       (phasor_tone),
    .phasor_re         (phasor_re),
    .phasor_im         (phasor_im),
    .cnl_busy          (cnl_busy),
    .cancel_soon       (cancel_soon)
  );

  dufur_tone_loop u_tlp (
    .clk                (clk_tlp),
    .rst_n              (rst_dp_n),
    .cfg_loop_gain      (cfg_loop_gain),
    .tone_write_enable  (tone_write_enable),
    .tone_write_address (tone_write_address),
    .tone_write_data    (tone_write_data),
    .phase_valid        (phase_valid),
    .phase_tone         (phase_tone),
    .phase_value        (phase_value),
    .phase_done         (phase_done),
    .phase_ctx          (phase_ctx),
    .frame_start        (loop_frame_start),
    .frame_ctx          (loop_frame_ctx),
    .amplitude_shift    (loop_amplitude_shift),
    .cancel_valid       (cancel_valid),
    .cancel_tone        (cancel_tone),
    .cancel_first       (cancel_first),
    .cancel_second      (cancel_second),
    .cancel_last        (cancel_last),
    .cancel_re          (cancel_re),
    .cancel_im          (cancel_im),
    .state_data         (loop_state_data),
    .bin_written        (loop_bin_written),
    .phasor_valid       (phasor_valid),
    .phasor_tone        (phasor_tone),
    .phasor_re          (phasor_re),
    .phasor_im          (phasor_im),
    .tlp_busy           (tlp_busy),
    .phasor_soon        (phasor_soon)
  );

  // Separate requests of the canceller and the tone loop
  assign cnl_request = bin_soon | cnl_busy | phasor_soon;
  assign tlp_request = first_soon | cancel_soon | tlp_busy;

  // Loop latency counted on the trunk. The tone loop's own check counts only
  // the edges of its gated clock.
  logic [7:0] state_word_written;

  always_comb begin
    for (int tone = 0; tone < 8; tone++) begin
      state_word_written[tone] = tone_write_enable && tone_write_address == 8'(2 * tone + 1);
    end
  end

  dufur_tlp_latency_check #(
    .TONES (8),
    .LIMIT (26)
  ) u_latency_check (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .bin_written   (loop_bin_written),
    .state_written (state_word_written)
  );

  // Tone state: u_tone0 holds bits 31:0 and u_tone1 bits 63:32 of each word,
  // port A reads for the canceller, port B writes from the tone loop
  assign tone_read_data = {read_data_tone1_a, read_data_tone0_a};

  dufur_sram_2p_256x32 u_tone0 (
    .a_clk          (clk_cnl),
    .a_rst_n        (rst_core_n),
    .a_enable       (tone_read_enable),
    .a_write        (1'b0),
    .a_address      (tone_read_address),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_tone0_a),
    .b_clk          (clk_tlp),
    .b_rst_n        (rst_core_n),
    .b_enable       (tone_write_enable),
    .b_write        (1'b1),
    .b_address      (tone_write_address),
    .b_write_data   (tone_write_data[31:0]),
    .b_write_mask   ({32{1'b1}}),
    .b_read_data    (read_data_tone0_b),
    .bist_en        (bist_en_tone0),
    .a_bist_clk     (clk_mbist),
    .a_bist_men     (bist_men_tone0_a),
    .a_bist_wen     (bist_wen_tone0_a),
    .a_bist_ren     (bist_ren_tone0_a),
    .a_bist_address (bist_address_tone0_a),
    .a_bist_data    (bist_data_tone0_a),
    .a_bist_mask    (bist_mask_tone0_a),
    .b_bist_clk     (clk_mbist),
    .b_bist_men     (bist_men_tone0_b),
    .b_bist_wen     (bist_wen_tone0_b),
    .b_bist_ren     (bist_ren_tone0_b),
    .b_bist_address (bist_address_tone0_b),
    .b_bist_data    (bist_data_tone0_b),
    .b_bist_mask    (bist_mask_tone0_b)
  );

  dufur_sram_2p_256x32 u_tone1 (
    .a_clk          (clk_cnl),
    .a_rst_n        (rst_core_n),
    .a_enable       (tone_read_enable),
    .a_write        (1'b0),
    .a_address      (tone_read_address),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_tone1_a),
    .b_clk          (clk_tlp),
    .b_rst_n        (rst_core_n),
    .b_enable       (tone_write_enable),
    .b_write        (1'b1),
    .b_address      (tone_write_address),
    .b_write_data   (tone_write_data[63:32]),
    .b_write_mask   ({32{1'b1}}),
    .b_read_data    (read_data_tone1_b),
    .bist_en        (bist_en_tone1),
    .a_bist_clk     (clk_mbist),
    .a_bist_men     (bist_men_tone1_a),
    .a_bist_wen     (bist_wen_tone1_a),
    .a_bist_ren     (bist_ren_tone1_a),
    .a_bist_address (bist_address_tone1_a),
    .a_bist_data    (bist_data_tone1_a),
    .a_bist_mask    (bist_mask_tone1_a),
    .b_bist_clk     (clk_mbist),
    .b_bist_men     (bist_men_tone1_b),
    .b_bist_wen     (bist_wen_tone1_b),
    .b_bist_ren     (bist_ren_tone1_b),
    .b_bist_address (bist_address_tone1_b),
    .b_bist_data    (bist_data_tone1_b),
    .b_bist_mask    (bist_mask_tone1_b)
  );

  // ==========================================================================
  // Packet interface and output FIFO
  // ==========================================================================

  // BIST waits until the last frame has left the datapath
  assign datapath_busy = cap_busy | chn_busy | fft_busy | cnl_busy | tlp_busy;

  dufur_packet #(
    .LANES               (LANES)
  ) u_pkt (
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
    .datapath_busy       (datapath_busy),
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

  // Port A writes frames on the core clock, port B reads them for the link
  assign ofifo_read_data = read_data_ofifo_b;

  dufur_sram_2p_256x16 u_ofifo (
    .a_clk          (clk_core),
    .a_rst_n        (rst_core_n),
    .a_enable       (ofifo_write_enable),
    .a_write        (1'b1),
    .a_address      (ofifo_write_address),
    .a_write_data   (ofifo_write_data),
    .a_write_mask   ({16{1'b1}}),
    .a_read_data    (read_data_ofifo_a),
    .b_clk          (clk_host),
    .b_rst_n        (rst_link_n),
    .b_enable       (ofifo_read_enable),
    .b_write        (1'b0),
    .b_address      (ofifo_read_address),
    .b_write_data   (16'd0),
    .b_write_mask   (16'd0),
    .b_read_data    (read_data_ofifo_b),
    .bist_en        (bist_en_ofifo),
    .a_bist_clk     (clk_mbist),
    .a_bist_men     (bist_men_ofifo_a),
    .a_bist_wen     (bist_wen_ofifo_a),
    .a_bist_ren     (bist_ren_ofifo_a),
    .a_bist_address (bist_address_ofifo_a),
    .a_bist_data    (bist_data_ofifo_a),
    .a_bist_mask    (bist_mask_ofifo_a),
    .b_bist_clk     (clk_mbist),
    .b_bist_men     (bist_men_ofifo_b),
    .b_bist_wen     (bist_wen_ofifo_b),
    .b_bist_ren     (bist_ren_ofifo_b),
    .b_bist_address (bist_address_ofifo_b),
    .b_bist_data    (bist_data_ofifo_b),
    .b_bist_mask    (bist_mask_ofifo_b)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  dufur_mbist u_mbist (
    .clk                  (clk_mbist),
    .rst_n                (rst_core_n),
    .bist_request         (bist_request),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .mbist_busy           (mbist_busy),
    .bist_link_stop       (bist_link_stop),
    .bist_link_stopped    (bist_link_stopped),
    .ofifo_clear          (ofifo_clear),
    .bist_en_coef         (bist_en_coef),
    .bist_men_coef        (bist_men_coef),
    .bist_wen_coef        (bist_wen_coef),
    .bist_ren_coef        (bist_ren_coef),
    .bist_address_coef    (bist_address_coef),
    .bist_data_coef       (bist_data_coef),
    .bist_mask_coef       (bist_mask_coef),
    .read_data_coef       (read_data_coef),
    .bist_en_hist0        (bist_en_hist0),
    .bist_men_hist0_a     (bist_men_hist0_a),
    .bist_wen_hist0_a     (bist_wen_hist0_a),
    .bist_ren_hist0_a     (bist_ren_hist0_a),
    .bist_address_hist0_a (bist_address_hist0_a),
    .bist_data_hist0_a    (bist_data_hist0_a),
    .bist_mask_hist0_a    (bist_mask_hist0_a),
    .bist_men_hist0_b     (bist_men_hist0_b),
    .bist_wen_hist0_b     (bist_wen_hist0_b),
    .bist_ren_hist0_b     (bist_ren_hist0_b),
    .bist_address_hist0_b (bist_address_hist0_b),
    .bist_data_hist0_b    (bist_data_hist0_b),
    .bist_mask_hist0_b    (bist_mask_hist0_b),
    .read_data_hist0_a    (read_data_hist0_a),
    .read_data_hist0_b    (read_data_hist0_b),
    .bist_en_hist1        (bist_en_hist1),
    .bist_men_hist1_a     (bist_men_hist1_a),
    .bist_wen_hist1_a     (bist_wen_hist1_a),
    .bist_ren_hist1_a     (bist_ren_hist1_a),
    .bist_address_hist1_a (bist_address_hist1_a),
    .bist_data_hist1_a    (bist_data_hist1_a),
    .bist_mask_hist1_a    (bist_mask_hist1_a),
    .bist_men_hist1_b     (bist_men_hist1_b),
    .bist_wen_hist1_b     (bist_wen_hist1_b),
    .bist_ren_hist1_b     (bist_ren_hist1_b),
    .bist_address_hist1_b (bist_address_hist1_b),
    .bist_data_hist1_b    (bist_data_hist1_b),
    .bist_mask_hist1_b    (bist_mask_hist1_b),
    .read_data_hist1_a    (read_data_hist1_a),
    .read_data_hist1_b    (read_data_hist1_b),
    .bist_en_tone0        (bist_en_tone0),
    .bist_men_tone0_a     (bist_men_tone0_a),
    .bist_wen_tone0_a     (bist_wen_tone0_a),
    .bist_ren_tone0_a     (bist_ren_tone0_a),
    .bist_address_tone0_a (bist_address_tone0_a),
    .bist_data_tone0_a    (bist_data_tone0_a),
    .bist_mask_tone0_a    (bist_mask_tone0_a),
    .bist_men_tone0_b     (bist_men_tone0_b),
    .bist_wen_tone0_b     (bist_wen_tone0_b),
    .bist_ren_tone0_b     (bist_ren_tone0_b),
    .bist_address_tone0_b (bist_address_tone0_b),
    .bist_data_tone0_b    (bist_data_tone0_b),
    .bist_mask_tone0_b    (bist_mask_tone0_b),
    .read_data_tone0_a    (read_data_tone0_a),
    .read_data_tone0_b    (read_data_tone0_b),
    .bist_en_tone1        (bist_en_tone1),
    .bist_men_tone1_a     (bist_men_tone1_a),
    .bist_wen_tone1_a     (bist_wen_tone1_a),
    .bist_ren_tone1_a     (bist_ren_tone1_a),
    .bist_address_tone1_a (bist_address_tone1_a),
    .bist_data_tone1_a    (bist_data_tone1_a),
    .bist_mask_tone1_a    (bist_mask_tone1_a),
    .bist_men_tone1_b     (bist_men_tone1_b),
    .bist_wen_tone1_b     (bist_wen_tone1_b),
    .bist_ren_tone1_b     (bist_ren_tone1_b),
    .bist_address_tone1_b (bist_address_tone1_b),
    .bist_data_tone1_b    (bist_data_tone1_b),
    .bist_mask_tone1_b    (bist_mask_tone1_b),
    .read_data_tone1_a    (read_data_tone1_a),
    .read_data_tone1_b    (read_data_tone1_b),
    .bist_en_ofifo        (bist_en_ofifo),
    .bist_men_ofifo_a     (bist_men_ofifo_a),
    .bist_wen_ofifo_a     (bist_wen_ofifo_a),
    .bist_ren_ofifo_a     (bist_ren_ofifo_a),
    .bist_address_ofifo_a (bist_address_ofifo_a),
    .bist_data_ofifo_a    (bist_data_ofifo_a),
    .bist_mask_ofifo_a    (bist_mask_ofifo_a),
    .bist_men_ofifo_b     (bist_men_ofifo_b),
    .bist_wen_ofifo_b     (bist_wen_ofifo_b),
    .bist_ren_ofifo_b     (bist_ren_ofifo_b),
    .bist_address_ofifo_b (bist_address_ofifo_b),
    .bist_data_ofifo_b    (bist_data_ofifo_b),
    .bist_mask_ofifo_b    (bist_mask_ofifo_b),
    .read_data_ofifo_a    (read_data_ofifo_a)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // Chain i shifts in on adc_data[i] and out on out_data[i]. The scan
  // stitcher drives scan_out from the chain ends and takes scan_in.
  logic [13:0] scan_in;
  logic [13:0] scan_out;

  assign scan_in  = adc_data;
  assign scan_out = 14'd0;

  assign out_data[13:0]  = test_mode ? scan_out : link_data[13:0];
  assign out_data[15:14] = link_data[15:14];
  assign out_valid       = link_valid;

endmodule
