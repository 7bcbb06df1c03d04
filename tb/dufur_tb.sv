// ============================================================================
// dufur_tb.sv
// Self-checking top-level testbench of Dufur-PM
// ============================================================================

`timescale 1ns/1ps

module dufur_tb;

  // Clock phases (ns), shared with the case generator
  localparam real CORE_PHASE  = 1.913;
  localparam real ADC_PERIOD  = 25.0;
  localparam real ADC_PHASE   = 6.271;
  localparam real HOST_PERIOD = 20.0;
  localparam real HOST_PHASE  = 12.337;

  // Time allowed past the end of the schedule before the watchdog fires
  localparam real WATCHDOG_NS = 200000.0;

  real   core_period;
  int    power_up;
  real   power_up_ns;
  string test;
  string cases;
  string folder;
  bit    loaded;

  logic        core_clk;
  logic        adc_clk;
  logic        host_clk;
  logic        rst_n;
  logic [13:0] adc_data;
  logic [3:0]  host_data;
  logic        host_valid;
  wire  [15:0] out_data;
  wire         out_valid;
  logic        test_mode;
  logic        scan_en;
  logic        link_clk;

  dufur_chip dut (
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  dufur_tb_scoreboard scoreboard (
    .loaded (loaded)
  );

  dufur_tb_host_driver host (
    .host_clk   (host_clk),
    .core_clk   (core_clk),
    .loaded     (loaded),
    .host_data  (host_data),
    .host_valid (host_valid),
    .rst_n      (rst_n),
    .test_mode  (test_mode)
  );

  dufur_tb_adc_driver adc (
    .adc_clk  (adc_clk),
    .loaded   (loaded),
    .adc_data (adc_data)
  );

  // The host tree runs on core_clk in test mode
  assign link_clk = test_mode ? core_clk : host_clk;

  dufur_tb_link_monitor monitor (
    .link_clk  (link_clk),
    .loaded    (loaded),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // Run selection and case files
  initial begin
    scan_en = 1'b0;
    core_period = 7.272;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end

    // Power-up: host cycles with rst_n high from the simulator's starting
    // state, ahead of the whole schedule. A multiple of 5 cycles moves the
    // ADC stream by whole samples.
    power_up = 0;
    void'($value$plusargs("power_up=%d", power_up));
    power_up_ns = HOST_PERIOD * power_up;
    if (power_up < 0 || power_up % 5 != 0) begin
      scoreboard.fail($sformatf("+power_up=%0d is not a multiple of 5 host cycles", power_up));
    end
    if (!$value$plusargs("test=%s", test)) begin
      scoreboard.fail("no run given (+test=NAME)");
    end
    else begin
      folder = {cases, "/", test};
      $display("run %s: cases from %s, core period %0.3f ns", test, folder, core_period);
      host.load({folder, "/host.hex"});
      adc.load({folder, "/adc.hex"});
      scoreboard.load({folder, "/expect.hex"});
      loaded = 1'b1;
    end
  end

  // Assertions rest during a power-up and act from the first fall of rst_n
  initial begin
    wait (loaded);
    if (power_up > 0) begin
      $assertoff;
      @(negedge rst_n);
      $asserton;
    end
  end

  // Clocks, mutually asynchronous
  initial begin
    core_clk = 1'b0;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    adc_clk = 1'b0;
    #(ADC_PHASE);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    host_clk = 1'b0;
    #(HOST_PHASE);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(host.end_ns + WATCHDOG_NS);
    scoreboard.fail($sformatf("watchdog: no verdict %0.0f ns after the end of the schedule", WATCHDOG_NS));
  end

endmodule
