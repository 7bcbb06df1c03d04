// ============================================================================
// dufur_clock_reset.sv
// Root clock gates, test clock muxes and reset synchronizers
// ============================================================================

module dufur_clock_reset (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic capture_run,
  input  logic cap_busy,
  input  logic coef_pending,
  input  logic chn_busy,
  input  logic branch_soon,
  input  logic fft_busy,
  input  logic direct_request,
  input  logic cnl_request,
  input  logic tlp_request,
  input  logic bist_request,
  input  logic mbist_busy,

  input  logic reset_dp_request,
  input  logic reset_cap_request,
  input  logic reset_link_request,

  output logic clk_core,
  output logic clk_cap,
  output logic clk_chn,
  output logic clk_direct,
  output logic clk_fft,
  output logic clk_cnl,
  output logic clk_tlp,
  output logic clk_mbist,
  output logic clk_adc,
  output logic clk_host,

  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_cap_adc_n,
  output logic rst_cap_core_n,
  output logic rst_host_n,
  output logic rst_link_n,
  output logic rst_frame_n
);

  // ==========================================================================
  // Core trunk and root gates
  // ==========================================================================

  assign clk_core = core_clk;

  logic cap_enable;
  logic chn_enable;
  logic direct_enable;
  logic fft_enable;
  logic cnl_enable;
  logic tlp_enable;
  logic mbist_enable;

  // The memory-owning units also run during BIST, because the read data
  // registers of their macros return the BIST reads
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cap_enable    <= 1'b0;
      chn_enable    <= 1'b0;
      direct_enable <= 1'b0;
      fft_enable    <= 1'b0;
      cnl_enable    <= 1'b0;
      tlp_enable    <= 1'b0;
      mbist_enable  <= 1'b0;
    end else begin
      cap_enable    <= capture_run | cap_busy;
      chn_enable    <= capture_run | coef_pending | chn_busy | mbist_busy;
      direct_enable <= direct_request;
      fft_enable    <= branch_soon | fft_busy;
      cnl_enable    <= cnl_request | mbist_busy;
      tlp_enable    <= tlp_request | mbist_busy;
      mbist_enable  <= bist_request | mbist_busy;
    end
  end

  dufur_clock_gate u_gate_cap (
    .clk         (clk_core),
    .enable      (cap_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cap)
  );

  dufur_clock_gate u_gate_chn (
    .clk         (clk_core),
    .enable      (chn_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_chn)
  );

  dufur_clock_gate u_gate_direct (
    .clk         (clk_core),
    .enable      (direct_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_direct)
  );

  dufur_clock_gate u_gate_fft (
    .clk         (clk_core),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fft)
  );

  dufur_clock_gate u_gate_cnl (
    .clk         (clk_core),
    .enable      (cnl_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cnl)
  );

  dufur_clock_gate u_gate_tlp (
    .clk         (clk_core),
    .enable      (tlp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tlp)
  );

  dufur_clock_gate u_gate_mbist (
    .clk         (clk_core),
    .enable      (mbist_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_mbist)
  );

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  logic clk_adc_root;

  dufur_clock_mux u_mux_adc (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_adc_root)
  );

  dufur_clock_mux u_mux_host (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  // ==========================================================================
  // ADC root gate
  // ==========================================================================

  logic       adc_run;
  logic [1:0] adc_run_hold;
  logic       adc_enable;

  dufur_sync #(
    .WIDTH (1)
  ) u_sync_adc_run (
    .clk   (clk_adc_root),
    .rst_n (rst_cap_adc_n),
    .d     (capture_run),
    .q     (adc_run)
  );

  // Keep the ADC clock for three edges after the run level falls, so that
  // the capture unit's own run synchronizer, which may resolve one edge
  // later, still sees the fall and closes its write side
  always_ff @(posedge clk_adc_root or negedge rst_cap_adc_n) begin
    if (!rst_cap_adc_n) begin
      adc_run_hold <= 2'b00;
      adc_enable   <= 1'b0;
    end else begin
      adc_run_hold <= {adc_run_hold[0], adc_run};
      adc_enable   <= adc_run | adc_run_hold[0] | adc_run_hold[1];
    end
  end

  dufur_clock_gate u_gate_adc (
    .clk         (clk_adc_root),
    .enable      (adc_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_adc)
  );

  // ==========================================================================
  // Packet reset requests
  // ==========================================================================

  logic dp_reset;
  logic cap_reset;
  logic link_reset;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_reset   <= 1'b0;
      cap_reset  <= 1'b0;
      link_reset <= 1'b0;
    end else begin
      dp_reset   <= reset_dp_request;
      cap_reset  <= reset_cap_request | reset_dp_request;
      link_reset <= reset_link_request | reset_dp_request;
    end
  end

  // The output link's request is taken into the host domain first, so that
  // out_valid and out_data leave and enter a packet reset just after a
  // host_clk edge. The request lasts four core cycles, longer than a host
  // period, so the synchronizer never misses it.
  logic link_reset_host;

  dufur_sync #(
    .WIDTH (1)
  ) u_sync_link_reset (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (link_reset),
    .q     (link_reset_host)
  );

  // The request registers are scan flip-flops, so test_mode masks them after
  // the last flip-flop to keep shifted ones from resetting the datapath
  logic dp_reset_n_async;
  logic cap_reset_n_async;
  logic link_reset_n_async;

  assign dp_reset_n_async   = rst_n & (test_mode | ~dp_reset);
  assign cap_reset_n_async  = rst_n & (test_mode | ~cap_reset);
  assign link_reset_n_async = rst_n & (test_mode | ~link_reset_host);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  dufur_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n)
  );

  dufur_reset_sync u_reset_dp (
    .clk         (clk_core),
    .rst_n_async (dp_reset_n_async),
    .test_mode   (test_mode),
    .rst_n       (rst_dp_n)
  );

  dufur_reset_sync u_reset_cap_adc (
    .clk         (clk_adc_root),
    .rst_n_async (cap_reset_n_async),
    .test_mode   (test_mode),
    .rst_n       (rst_cap_adc_n)
  );

  dufur_reset_sync u_reset_cap_core (
    .clk         (clk_core),
    .rst_n_async (cap_reset_n_async),
    .test_mode   (test_mode),
    .rst_n       (rst_cap_core_n)
  );

  dufur_reset_sync u_reset_host (
    .clk         (clk_host),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_host_n)
  );

  dufur_reset_sync u_reset_link (
    .clk         (clk_host),
    .rst_n_async (link_reset_n_async),
    .test_mode   (test_mode),
    .rst_n       (rst_link_n)
  );

  // The writer side of the output FIFO follows the reader side into reset
  // and leaves it after, so that neither side ever sees the other's
  // pointers from before the reset
  dufur_reset_sync u_reset_frame (
    .clk         (clk_core),
    .rst_n_async (rst_link_n),
    .test_mode   (test_mode),
    .rst_n       (rst_frame_n)
  );

endmodule
