// ============================================================================
// infra_tb.sv
// Capture, reset, clock gate and memory BIST unit tests
// ============================================================================

`timescale 1ns/1ps

module infra_tb;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  // The ADC half period is slightly off 12.5 ns, so its phase drifts
  // against the core clock over a run
  realtime core_half = 3.636;
  realtime adc_half  = 12.4991;
  realtime host_half = 10.0;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(adc_half) adc_clk = ~adc_clk;
  end

  initial begin
    #1.7;
    forever #(host_half) host_clk = ~host_clk;
  end

  // ADC counts up, changing 2 ns after its clock edge
  logic [13:0] adc_data = 14'd100;

  always @(posedge adc_clk) begin
    #2;
    adc_data = adc_data + 14'd1;
  end

  logic rst_n              = 1'b0;
  logic test_mode          = 1'b0;
  logic scan_en            = 1'b0;
  logic capture_run        = 1'b0;
  logic coef_pending       = 1'b0;
  logic chn_busy           = 1'b0;
  logic branch_soon        = 1'b0;
  logic fft_busy           = 1'b0;
  logic direct_request     = 1'b0;
  logic cnl_request        = 1'b0;
  logic tlp_request        = 1'b0;
  logic reset_dp_request   = 1'b0;
  logic reset_cap_request  = 1'b0;
  logic reset_link_request = 1'b0;
  logic bist_request       = 1'b0;
  logic bist_link_stopped  = 1'b0;

  // ==========================================================================
  // Units under test
  // ==========================================================================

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

  logic        cap_busy;
  logic        mbist_busy;
  logic        sample_valid;
  logic [13:0] sample_data;
  logic        sample_first;
  logic        sample_restart;
  logic        sample_lost;

  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_pass;
  logic        bist_link_stop;
  logic        ofifo_clear;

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
    .branch_soon        (branch_soon),
    .fft_busy           (fft_busy),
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

  // Memories wired as in the core, with their functional ports idle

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

  dufur_sram_1p_256x64 u_coef (
    .clk          (clk_chn),
    .rst_n        (rst_dp_n),
    .enable       (1'b0),
    .write        (1'b0),
    .address      (8'd0),
    .write_data   (64'd0),
    .write_mask   (64'd0),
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

  dufur_sram_2p_256x32 u_hist0 (
    .a_clk          (clk_chn),
    .a_rst_n        (rst_dp_n),
    .a_enable       (1'b0),
    .a_write        (1'b0),
    .a_address      (8'd0),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_hist0_a),
    .b_clk          (clk_chn),
    .b_rst_n        (rst_dp_n),
    .b_enable       (1'b0),
    .b_write        (1'b0),
    .b_address      (8'd0),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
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
    .a_rst_n        (rst_dp_n),
    .a_enable       (1'b0),
    .a_write        (1'b0),
    .a_address      (8'd0),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_hist1_a),
    .b_clk          (clk_chn),
    .b_rst_n        (rst_dp_n),
    .b_enable       (1'b0),
    .b_write        (1'b0),
    .b_address      (8'd0),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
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

  dufur_sram_2p_256x32 u_tone0 (
    .a_clk          (clk_cnl),
    .a_rst_n        (rst_dp_n),
    .a_enable       (1'b0),
    .a_write        (1'b0),
    .a_address      (8'd0),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_tone0_a),
    .b_clk          (clk_tlp),
    .b_rst_n        (rst_dp_n),
    .b_enable       (1'b0),
    .b_write        (1'b0),
    .b_address      (8'd0),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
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
    .a_rst_n        (rst_dp_n),
    .a_enable       (1'b0),
    .a_write        (1'b0),
    .a_address      (8'd0),
    .a_write_data   (32'd0),
    .a_write_mask   (32'd0),
    .a_read_data    (read_data_tone1_a),
    .b_clk          (clk_tlp),
    .b_rst_n        (rst_dp_n),
    .b_enable       (1'b0),
    .b_write        (1'b0),
    .b_address      (8'd0),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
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

  dufur_sram_2p_256x16 u_ofifo (
    .a_clk          (clk_core),
    .a_rst_n        (rst_frame_n),
    .a_enable       (1'b0),
    .a_write        (1'b0),
    .a_address      (8'd0),
    .a_write_data   (16'd0),
    .a_write_mask   (16'd0),
    .a_read_data    (read_data_ofifo_a),
    .b_clk          (clk_host),
    .b_rst_n        (rst_link_n),
    .b_enable       (1'b0),
    .b_write        (1'b0),
    .b_address      (8'd0),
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
  // Checking
  // ==========================================================================

  int failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  task automatic finish_test(input string name, input int failures_before);
    if (failures == failures_before) begin
      tests_passed++;
      $display("TEST %s passed", name);
    end else begin
      tests_failed++;
      $display("TEST %s FAILED (%0d errors)", name, failures - failures_before);
    end
  endtask

  // Core cycle count, read before the edge's updates
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Gated clock edges
  int cap_edges   = 0;
  int chn_edges   = 0;
  int direct_edges = 0;
  int fft_edges   = 0;
  int cnl_edges   = 0;
  int tlp_edges   = 0;
  int mbist_edges = 0;
  int adc_edges   = 0;
  int host_edges  = 0;
  realtime fft_first_edge = -1.0;

  always @(posedge clk_cap) begin
    cap_edges++;
  end

  always @(posedge clk_chn) begin
    chn_edges++;
  end

  always @(posedge clk_direct) begin
    direct_edges++;
  end

  always @(posedge clk_fft) begin
    fft_edges++;
    if (fft_first_edge < 0.0) begin
      fft_first_edge = $realtime;
    end
  end

  always @(posedge clk_cnl) begin
    cnl_edges++;
  end

  always @(posedge clk_tlp) begin
    tlp_edges++;
  end

  always @(posedge clk_mbist) begin
    mbist_edges++;
  end

  always @(posedge clk_adc) begin
    adc_edges++;
  end

  always @(posedge clk_host) begin
    host_edges++;
  end

  task automatic clear_edges();
    cap_edges      = 0;
    chn_edges      = 0;
    direct_edges   = 0;
    fft_edges      = 0;
    cnl_edges      = 0;
    tlp_edges      = 0;
    mbist_edges    = 0;
    adc_edges      = 0;
    host_edges     = 0;
    fft_first_edge = -1.0;
  endtask

  // --------------------------------------------------------------------------
  // Sample stream checker
  // --------------------------------------------------------------------------

  // A stream starts with a frame start marked as restart. After it every
  // sample is the previous ADC word plus one, unless it carries the lost
  // flag, and frame starts fall every 32 ADC words from the first.
  bit          expect_start   = 1'b1;
  bit          in_first_frame = 1'b0;
  logic [13:0] stream_base    = '0;
  logic [13:0] stream_last    = '0;
  int          samples        = 0;
  int          lost_marks     = 0;
  int          restarts       = 0;

  always @(posedge clk_cap) begin
    if (sample_valid) begin
      samples++;
      if (expect_start) begin
        check(sample_first, $sformatf("first sample %0d of a stream is not a frame start", sample_data));
        check(sample_restart, "first frame of a stream is not marked as restart");
        expect_start   = 1'b0;
        in_first_frame = 1'b1;
        stream_base    = sample_data;
        restarts++;
      end else begin
        if (sample_lost) begin
          lost_marks++;
          check(sample_data - stream_last - 14'd1 < 14'd8192, "sample after a loss goes backwards");
          check(sample_data != stream_last, "sample repeated after a loss");
        end else begin
          check(sample_data == stream_last + 14'd1,
                $sformatf("sample %0d follows %0d", sample_data, stream_last));
        end
        check(sample_first == ((sample_data - stream_base) % 14'd32 == 14'd0),
              $sformatf("frame mark wrong at sample %0d (base %0d)", sample_data, stream_base));
        if (sample_first) begin
          in_first_frame = 1'b0;
        end
        check(sample_restart == in_first_frame, $sformatf("restart mark wrong at sample %0d", sample_data));
      end
      stream_last = sample_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output link stop handshake, as the packet interface answers it
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (bist_link_stop != bist_link_stopped) begin
      repeat (5) @(posedge core_clk);
      bist_link_stopped <= bist_link_stop;
    end
  end

  // --------------------------------------------------------------------------
  // BIST rules at the macro pins
  // --------------------------------------------------------------------------

  logic any_men;
  logic previous_bist_en  = 1'b0;
  logic previous_any_men  = 1'b0;
  int   ofifo_clears      = 0;

  assign any_men = bist_men_coef
                 | bist_men_hist0_a | bist_men_hist0_b
                 | bist_men_hist1_a | bist_men_hist1_b
                 | bist_men_tone0_a | bist_men_tone0_b
                 | bist_men_tone1_a | bist_men_tone1_b
                 | bist_men_ofifo_a | bist_men_ofifo_b;

  always @(posedge clk_mbist) begin
    if (rst_core_n) begin
      if (bist_en_coef != previous_bist_en) begin
        check(!previous_any_men && !any_men, "a BIST_MEN is high at an edge beside a BIST_EN change");
      end
      if (bist_en_ofifo && (bist_men_ofifo_a || bist_men_ofifo_b)) begin
        check(bist_link_stopped, "output FIFO accessed while the link runs");
      end
      if (ofifo_clear) begin
        ofifo_clears++;
        check(bist_link_stop && bist_link_stopped, "output FIFO cleared while the link runs");
      end
      check(bist_en_coef == bist_en_hist0 && bist_en_coef == bist_en_ofifo, "BIST_EN differs between macros");
    end
    previous_bist_en = bist_en_coef === 1'b1;
    previous_any_men = any_men === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Injected memory faults
  // --------------------------------------------------------------------------

  // Cells stuck at a value, written back after every clock edge
  bit fault_tone1 = 1'b0;
  bit fault_coef  = 1'b0;

  always @(negedge core_clk) begin
    if (fault_tone1) begin
      u_tone1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][17] = 1'b0;
    end
    if (fault_coef) begin
      u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3][40] = 1'b1;
    end
  end

  // Coupling fault: a rising write of word 10 bit 0 clears word 20 bit 0.
  // Only the descending elements of March C- find it, because the victim
  // lies above the aggressor.
  bit   fault_hist1      = 1'b0;
  logic aggressor_before = 1'b0;

  always @(negedge core_clk) begin
    if (fault_hist1) begin
      if (u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[10][0] === 1'b1 && aggressor_before !== 1'b1) begin
        u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[20][0] = 1'b0;
      end
    end
    aggressor_before = u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[10][0];
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Stimulus changes 1 ns after a core edge, so that every simulator
  // orders it the same way against the registers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1.0;
  endtask

  // Gated edges come a delta after the core edge, so counts are read later
  task automatic settle();
    #0.5;
  endtask

  task automatic full_reset();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    capture_run = 1'b0;
    reset_dp_request = 1'b0;
    reset_cap_request = 1'b0;
    reset_link_request = 1'b0;
    bist_request = 1'b0;
    #100;
    rst_n = 1'b1;
    core_cycles(10);
    expect_start = 1'b1;
  endtask

  // Latest rise of the host clock behind its mux
  realtime host_rise = 0.0;

  always @(posedge clk_host) begin
    host_rise = $realtime;
  end

  // Levels of {core, dp, cap_adc, cap_core, host, link, frame}
  function automatic logic [6:0] reset_levels();
    return {rst_core_n, rst_dp_n, rst_cap_adc_n, rst_cap_core_n, rst_host_n, rst_link_n, rst_frame_n};
  endfunction

  // Edges of clk until a reset output releases
  task automatic count_release(input int which, output int edges);
    edges = 0;
    while (!reset_levels()[which]) begin
      case (which)
        6, 5, 3, 0: @(posedge core_clk);
        4:          @(posedge u_crg.clk_adc_root);
        default:    @(posedge clk_host);
      endcase
      #0.01;
      edges++;
    end
  endtask

  task automatic pulse_reset_request(input int which);
    core_cycles(1);
    case (which)
      0:       reset_dp_request = 1'b1;
      1:       reset_cap_request = 1'b1;
      default: reset_link_request = 1'b1;
    endcase
    core_cycles(4);
    reset_dp_request = 1'b0;
    reset_cap_request = 1'b0;
    reset_link_request = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  task automatic test_reset();
    int errors_before;
    int edges [7];
    logic [6:0] low_seen;
    errors_before = failures;
    full_reset();

    // Asynchronous assertion, between clock edges
    core_cycles(1);
    #1.0;
    rst_n = 1'b0;
    #0.2;
    check(reset_levels() == 7'b0, $sformatf("resets %b not all asserted without a clock edge", reset_levels()));

    // Two-edge release in each domain. The output FIFO's write side counts
    // from the release of its read side.
    #50.3;
    rst_n = 1'b1;
    fork
      count_release(6, edges[6]);
      count_release(5, edges[5]);
      count_release(4, edges[4]);
      count_release(3, edges[3]);
      count_release(2, edges[2]);
      count_release(1, edges[1]);
      begin
        wait (rst_link_n === 1'b1);
        count_release(0, edges[0]);
      end
    join
    for (int i = 0; i < 7; i++) begin
      check(edges[i] == 2, $sformatf("reset %0d released after %0d edges", i, edges[i]));
    end

    // No output unknown after reset
    core_cycles(4);
    check(!$isunknown({clk_cap, clk_chn, clk_fft, clk_cnl, clk_tlp, clk_mbist, clk_adc, clk_host}), "a gated clock is unknown after reset");
    check(!$isunknown({sample_valid, sample_data, sample_first, sample_restart, sample_lost, cap_busy}), "a capture output is unknown after reset");
    check(!$isunknown({bist_busy, bist_done, bist_pass, mbist_busy, bist_link_stop, ofifo_clear, any_men}), "a BIST output is unknown after reset");
    check(!$isunknown({bist_en_coef, bist_address_coef, bist_data_coef, read_data_coef, read_data_hist0_a, read_data_ofifo_a}), "a memory pin is unknown after reset");

    // Packet requests reach their domains only
    for (int request = 0; request < 3; request++) begin
      low_seen = '0;
      fork
        pulse_reset_request(request);
        repeat (30) begin
          core_cycles(1);
          #0.01;
          low_seen = low_seen | ~reset_levels();
        end
      join
      core_cycles(10);
      case (request)
        0:       check(low_seen == 7'b0111011, $sformatf("datapath request reset %b", low_seen));
        1:       check(low_seen == 7'b0011000, $sformatf("capture request reset %b", low_seen));
        default: check(low_seen == 7'b0000011, $sformatf("link request reset %b", low_seen));
      endcase
      check(reset_levels() == 7'b1111111, "a reset stays asserted after its request");
    end

    // The output link enters reset just after a host_clk rise, and the
    // output FIFO's write side no earlier than its read side
    for (int request = 0; request < 3; request += 2) begin
      fork
        pulse_reset_request(request);
        begin
          @(negedge rst_link_n);
          check($realtime - host_rise < 0.5,
                $sformatf("request %0d asserts rst_link_n %0.3f ns after a host_clk rise", request, $realtime - host_rise));
        end
        begin
          @(negedge rst_frame_n);
          check(rst_link_n === 1'b0, $sformatf("request %0d asserts rst_frame_n before rst_link_n", request));
        end
      join
      core_cycles(40);
      check(reset_levels() == 7'b1111111, "a reset stays asserted after its request");
    end

    // The two capture resets fall together
    fork
      pulse_reset_request(1);
      begin
        @(negedge rst_cap_core_n);
        check(!rst_cap_adc_n, "capture resets do not assert together");
      end
    join
    core_cycles(10);

    // Test mode: requests masked, synchronizers bypassed
    test_mode = 1'b1;
    core_cycles(4);
    for (int request = 0; request < 3; request++) begin
      low_seen = '0;
      fork
        pulse_reset_request(request);
        repeat (12) begin
          core_cycles(1);
          #0.01;
          low_seen = low_seen | ~reset_levels();
        end
      join
      check(low_seen == 7'b0, $sformatf("request %0d resets %b in test mode", request, low_seen));
    end
    core_cycles(1);
    #1.0;
    rst_n = 1'b0;
    #0.2;
    check(reset_levels() == 7'b0, "test mode reset not asserted");
    core_cycles(1);
    #1.0;
    rst_n = 1'b1;
    #0.2;
    check(reset_levels() == 7'b1111111, "test mode reset not released at once");
    test_mode = 1'b0;

    finish_test("reset", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Root clock gates and test muxes
  // --------------------------------------------------------------------------

  task automatic test_gates();
    int errors_before;
    realtime launch;
    int delay;
    errors_before = failures;
    full_reset();

    // Closed without requests
    clear_edges();
    core_cycles(50);
    settle();
    check(cap_edges == 0 && chn_edges == 0 && fft_edges == 0 && cnl_edges == 0, "a root gate runs without request");
    check(direct_edges == 0, "a root gate runs without request");
    check(tlp_edges == 0 && mbist_edges == 0 && adc_edges == 0, "a root gate runs without request");

    // A request of five cycles gives five edges, the first two cycles later
    clear_edges();
    core_cycles(1);
    launch = $realtime - 1.0;
    branch_soon = 1'b1;
    core_cycles(5);
    branch_soon = 1'b0;
    core_cycles(10);
    check(fft_edges == 5, $sformatf("FFT clock gave %0d edges for 5 request cycles", fft_edges));
    delay = int'((fft_first_edge - launch) / (2.0 * core_half));
    check(delay == 2, $sformatf("FFT clock starts %0d cycles after the request", delay));

    // Each request opens its gates
    clear_edges();
    core_cycles(1);
    capture_run = 1'b1;
    core_cycles(6);
    settle();
    check(cap_edges == 5 && chn_edges == 5, $sformatf("capture_run gave %0d and %0d edges in 6 cycles", cap_edges, chn_edges));
    capture_run = 1'b0;
    core_cycles(20);
    clear_edges();
    core_cycles(1);
    coef_pending = 1'b1;
    core_cycles(3);
    coef_pending = 1'b0;
    core_cycles(1);
    chn_busy = 1'b1;
    core_cycles(3);
    chn_busy = 1'b0;
    core_cycles(1);
    fft_busy = 1'b1;
    core_cycles(3);
    fft_busy = 1'b0;
    core_cycles(1);
    direct_request = 1'b1;
    core_cycles(3);
    direct_request = 1'b0;
    core_cycles(1);
    cnl_request = 1'b1;
    core_cycles(3);
    cnl_request = 1'b0;
    core_cycles(1);
    tlp_request = 1'b1;
    core_cycles(3);
    tlp_request = 1'b0;
    core_cycles(10);
    check(chn_edges == 6, $sformatf("channelizer clock gave %0d edges", chn_edges));
    check(fft_edges == 3, $sformatf("FFT clock gave %0d edges", fft_edges));
    check(direct_edges == 3, $sformatf("direct-bin clock gave %0d edges", direct_edges));
    check(cnl_edges == 3 && tlp_edges == 3, $sformatf("tone clocks gave %0d and %0d edges", cnl_edges, tlp_edges));
    check(cap_edges == 0 && mbist_edges == 0, "an unrequested gate opened");

    // ADC gate follows capture_run, and closes a few ADC edges after it
    clear_edges();
    core_cycles(1);
    capture_run = 1'b1;
    #1000;
    check(adc_edges > 30, $sformatf("ADC clock gave %0d edges in 1 us of capture", adc_edges));
    core_cycles(1);
    capture_run = 1'b0;
    clear_edges();
    #500;
    check(adc_edges >= 3 && adc_edges <= 6, $sformatf("ADC clock ran %0d edges after the stop", adc_edges));
    clear_edges();
    #500;
    check(adc_edges == 0, "ADC clock runs with capture stopped");
    wait (!cap_busy);
    core_cycles(5);

    // Scan enable opens every gate
    scan_en = 1'b1;
    clear_edges();
    core_cycles(20);
    settle();
    check(cap_edges == 20 && chn_edges == 20 && fft_edges == 20 && cnl_edges == 20, "scan_en leaves a gate closed");
    check(direct_edges == 20, "scan_en leaves a gate closed");
    check(tlp_edges == 20 && mbist_edges == 20 && adc_edges >= 5, "scan_en leaves a gate closed");
    scan_en = 1'b0;

    // Test mode puts the ADC and host trees on the core clock
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_cycles(2);
    settle();
    clear_edges();
    core_cycles(20);
    settle();
    check(host_edges == 20 && adc_edges == 20, $sformatf("test mode host %0d and ADC %0d edges in 20 core cycles", host_edges, adc_edges));
    scan_en = 1'b0;
    test_mode = 1'b0;

    finish_test("gates", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Capture FIFO
  // --------------------------------------------------------------------------

  task automatic wait_samples(input int count);
    int target;
    realtime limit;
    target = samples + count;
    limit = $realtime + count * 40.0 + 2000.0;
    while (samples < target && $realtime < limit) begin
      core_cycles(1);
    end
    check(samples >= target, $sformatf("only %0d of %0d samples arrived", samples - target + count, count));
  endtask

  task automatic test_capture();
    int errors_before;
    int stopped_samples;
    errors_before = failures;
    full_reset();
    samples = 0;
    restarts = 0;
    lost_marks = 0;

    // Start, then stop: every sample arrives once, then the clocks stop
    core_cycles(1);
    capture_run = 1'b1;
    wait_samples(300);
    core_cycles(1);
    capture_run = 1'b0;
    wait (!cap_busy);
    #300;
    stopped_samples = samples;
    clear_edges();
    #1000;
    check(cap_edges == 0 && adc_edges == 0, "capture clocks run after the stop");
    check(samples == stopped_samples, "samples arrive after the stop");

    // Restart
    expect_start = 1'b1;
    core_cycles(1);
    capture_run = 1'b1;
    wait_samples(200);

    // Capture reset in traffic, from a request of each kind
    for (int request = 0; request < 2; request++) begin
      core_cycles(17 + 5 * request);
      fork
        pulse_reset_request(request == 0 ? 1 : 0);
        begin
          @(negedge rst_cap_core_n);
          expect_start = 1'b1;
        end
      join
      wait (rst_cap_core_n);
      wait_samples(150);
    end

    // Full reset in traffic
    core_cycles(31);
    rst_n = 1'b0;
    #40;
    expect_start = 1'b1;
    rst_n = 1'b1;
    wait_samples(150);

    check(restarts == 5, $sformatf("%0d stream starts seen, 5 expected", restarts));
    check(lost_marks == 0, "samples lost at full core speed");

    // Core clock slower than the ADC: samples are lost and marked, and frame
    // marks keep their places
    core_half = 30.0;
    #4000;
    core_half = 100.0;
    #4000;
    core_half = 3.636;
    wait_samples(200);
    check(lost_marks > 0, "no loss marked with the core clock slowed down");
    $display("lost marks while slowed: %0d", lost_marks);

    core_cycles(1);
    capture_run = 1'b0;
    wait (!cap_busy);
    core_cycles(10);

    finish_test("capture", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task automatic run_bist(input logic [5:0] expected, input string name);
    int errors_before;
    longint start;
    errors_before = failures;
    full_reset();
    ofifo_clears = 0;

    core_cycles(1);
    start = cycle;
    bist_request = 1'b1;
    while (!bist_busy && cycle - start < 100) begin
      core_cycles(1);
    end
    bist_request = 1'b0;
    while (!bist_done && cycle - start < 20000) begin
      core_cycles(1);
    end
    check(bist_done, "BIST does not finish");
    core_cycles(1);
    $display("FIGURE bist_cycles %0d", cycle - start);

    check(bist_pass == expected, $sformatf("BIST pass %b, expected %b", bist_pass, expected));
    check(!bist_busy, "BIST still busy when done");
    check(ofifo_clears == 1, $sformatf("%0d output FIFO clears", ofifo_clears));
    check(!bist_link_stop, "link still stopped after BIST");

    core_cycles(5);
    clear_edges();
    core_cycles(50);
    check(mbist_edges == 0 && chn_edges == 0 && cnl_edges == 0, "BIST clocks run after the end");

    finish_test(name, errors_before);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end

    if (test == "all" || test == "reset") begin
      test_reset();
    end
    if (test == "all" || test == "gates") begin
      test_gates();
    end
    if (test == "all" || test == "capture") begin
      test_capture();
    end
    if (test == "all" || test == "bist") begin
      run_bist(6'b111111, "bist");
    end
    if (test == "all" || test == "bist_fault") begin
      fault_tone1 = 1'b1;
      fault_coef  = 1'b1;
      fault_hist1 = 1'b1;
      run_bist(6'b101010, "bist_fault");
      fault_tone1 = 1'b0;
      fault_coef  = 1'b0;
      fault_hist1 = 1'b0;
    end

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed == 0 && tests_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
