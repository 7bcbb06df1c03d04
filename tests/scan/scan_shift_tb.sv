// ============================================================================
// scan_shift_tb.sv
// Shifts patterns through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS_MAX   = 14;
  localparam int PATTERNS_MAX = 8;
  localparam int CYCLES_MAX   = 16384;
  localparam int NONE         = 15;

  localparam real SCAN_PERIOD = 50.0;
  localparam real ADC_PERIOD  = 25.0;
  localparam real HOST_PERIOD = 20.0;

  // Chip ports
  logic        core_clk   = 1'b0;
  logic        adc_clk    = 1'b0;
  logic        host_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [13:0] adc_data   = '0;
  logic [3:0]  host_data  = '0;
  logic        host_valid = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;

  dufur_chip u_chip (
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

  // The ADC and host clocks run so that the test clock muxes must pass
  // core_clk to show the chains shifting
  always #(SCAN_PERIOD / 2.0) core_clk = ~core_clk;
  always #(ADC_PERIOD / 2.0)  adc_clk  = ~adc_clk;
  always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;

  // Vectors
  int          chains;
  int          cycles;
  int          patterns;
  int          segment;
  string       pattern_name [PATTERNS_MAX];
  int          flops        [CHAINS_MAX];
  int          latches      [CHAINS_MAX];
  int          latency      [CHAINS_MAX];
  logic [13:0] stimulus     [CYCLES_MAX];
  logic [13:0] expected     [CYCLES_MAX];
  logic [13:0] mask         [CYCLES_MAX];
  logic [55:0] pattern_of   [CYCLES_MAX];

  task automatic read_vectors(input string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    count = $fscanf(file, "%d %d %d %d", chains, cycles, patterns, segment);
    if (count != 4 || chains > CHAINS_MAX || cycles > CYCLES_MAX || patterns > PATTERNS_MAX) begin
      $fatal(1, "scan_shift_tb: bad header in %s", path);
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      count = $fscanf(file, "%s", pattern_name[pattern]);
    end
    for (int chain = 0; chain < chains; chain++) begin
      count = $fscanf(file, "%d %d %d", flops[chain], latches[chain], latency[chain]);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      count = $fscanf(file, "%h %h %h %h", stimulus[cycle], expected[cycle], mask[cycle], pattern_of[cycle]);
      if (count != 4) begin
        $fatal(1, "scan_shift_tb: %s ends at cycle %0d of %0d", path, cycle, cycles);
      end
    end
    $fclose(file);
  endtask

  // Results
  int   compared    [CHAINS_MAX][PATTERNS_MAX];
  int   mismatches  [CHAINS_MAX][PATTERNS_MAX];
  int   first_cycle [CHAINS_MAX];
  logic first_got   [CHAINS_MAX];

  task automatic compare(input int cycle);
    int pattern;
    for (int chain = 0; chain < chains; chain++) begin
      pattern = int'(pattern_of[cycle][4 * chain +: 4]);
      if (mask[cycle][chain] && pattern != NONE) begin
        compared[chain][pattern]++;
        if (out_data[chain] !== expected[cycle][chain]) begin
          mismatches[chain][pattern]++;
          if (first_cycle[chain] < 0) begin
            first_cycle[chain] = cycle;
            first_got[chain]   = out_data[chain];
          end
        end
      end
    end
  endtask

  // Shift
  string vectors;
  int    failed;
  string line;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/gl/scan/scan_vectors.txt";
    end
    read_vectors(vectors);
    for (int chain = 0; chain < CHAINS_MAX; chain++) begin
      first_cycle[chain] = -1;
      for (int pattern = 0; pattern < PATTERNS_MAX; pattern++) begin
        compared[chain][pattern]   = 0;
        mismatches[chain][pattern] = 0;
      end
    end

    // Reset in test mode, then release on a falling edge
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // Output after each rising edge is taken at the falling edge that
    // follows it, before the next bit is put on the scan inputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      compare(cycle);
      adc_data = stimulus[cycle];
      @(negedge core_clk);
    end

    // Report
    failed = 0;
    line = "chain  flops  latches";
    for (int pattern = 0; pattern < patterns; pattern++) begin
      line = {line, $sformatf("  %12s", pattern_name[pattern])};
    end
    $display("%s  result", line);
    for (int chain = 0; chain < chains; chain++) begin
      int chain_failed;
      chain_failed = 0;
      line = $sformatf("%5d  %5d  %7d", chain, flops[chain], latches[chain]);
      for (int pattern = 0; pattern < patterns; pattern++) begin
        if (compared[chain][pattern] == 0 || mismatches[chain][pattern] != 0) begin
          chain_failed = 1;
        end
        line = {line, $sformatf("  %12s", mismatches[chain][pattern] != 0 ? $sformatf("%0d bad", mismatches[chain][pattern]) :
                                           compared[chain][pattern] == 0 ? "unchecked" : "pass")};
      end
      $display("%s  %s", line, chain_failed ? "FAIL" : "PASS");
      if (first_cycle[chain] >= 0) begin
        $display("       first mismatch at cycle %0d (%s): out_data[%0d] = %b, expected %b",
                 first_cycle[chain], pattern_name[pattern_of[first_cycle[chain]][4 * chain +: 4]], chain,
                 first_got[chain], expected[first_cycle[chain]][chain]);
      end
      failed += chain_failed;
    end
    $display("scan-shift: %0d passed, %0d failed", chains - failed, failed);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
