// ============================================================================
// dufur_own_checks_bind.sv
// Own assertions bound into the chip, clock unit, core and SRAMs
// ============================================================================

bind dufur_clock_reset dufur_own_gate_checks u_own_gate_checks (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .scan_en       (scan_en),
  .bist_request  (bist_request),
  .mbist_busy    (mbist_busy),
  .mbist_enable  (mbist_enable),
  .clk_mbist     (clk_mbist),
  .clk_adc_root  (clk_adc_root),
  .clk_adc       (clk_adc),
  .rst_cap_adc_n (rst_cap_adc_n),
  .capture_run   (capture_run)
);

bind dufur_core dufur_own_frame_checks u_own_frame_checks (
  .clk_core     (clk_core),
  .rst_dp_n     (rst_dp_n),
  .scan_en      (scan_en),
  .branch_valid (branch_valid),
  .branch_index (branch_index),
  .branch_fill  (branch_fill),
  .branch_fft   (branch_fft),
  .branch_ctx   (branch_ctx),
  .bin_first    (bin_first),
  .bin_ctx      (bin_ctx),
  .fft_enable   (u_crg.fft_enable),
  .clk_fft      (clk_fft)
);

bind dufur_sram_1p_256x64 dufur_own_idle_checks u_own_idle_check (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (1'b0),
  .b_bist_men (1'b0)
);

bind dufur_sram_2p_256x32 dufur_own_idle_checks u_own_idle_check (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (u_macro.B_MEN),
  .b_bist_men (u_macro.B_BIST_MEN)
);

bind dufur_sram_2p_256x16 dufur_own_idle_checks u_own_idle_check (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (u_macro.B_MEN),
  .b_bist_men (u_macro.B_BIST_MEN)
);

bind dufur_chip dufur_own_link_checks u_own_link_checks (
  .host_clk           (host_clk),
  .rst_n              (rst_n),
  .test_mode          (test_mode),
  .out_valid          (out_valid),
  .out_data           (out_data),
  .reset_dp_request   (u_core.reset_dp_request),
  .reset_link_request (u_core.reset_link_request)
);
