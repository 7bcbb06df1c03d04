// ============================================================================
// xcheck_tb.sv
// Unknown outputs of the netlist after reset, idle link
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb #(
  parameter real CORE_PERIOD = 7.272
);

  localparam real ADC_PERIOD  = 25.0;
  localparam real HOST_PERIOD = 20.0;

  localparam int RESET_ADC_CYCLES  = 8;
  localparam int CHECK_HOST_CYCLES = 500;
  localparam int REPLY_HOST_CYCLES = 200;

  localparam logic [3:0]  STATUS_REQUEST = 4'h6;
  localparam logic [15:0] STATUS_HEADER  = 16'ha008;
  localparam int          STATUS_WORDS   = 8;

  // Chip ports
  logic        core_clk   = 1'b0;
  logic        adc_clk    = 1'b0;
  logic        host_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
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

  // Clocks start at different phases, since they are asynchronous
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.1;
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #2.7;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // The ADC keeps sampling, although no tone is enabled
  logic [15:0] noise = 16'hace1;

  always @(posedge adc_clk) begin
    #5.0;
    noise    = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    adc_data = noise[13:0];
  end

  // Checks at each falling edge of host_clk, half a period after the
  // outputs change
  int   checked;
  int   valid_unknown;
  int   data_unknown;
  int   valid_high;
  int   reset_unknown;
  real  first_time;
  logic checking;

  initial begin
    checked       = 0;
    valid_unknown = 0;
    data_unknown  = 0;
    valid_high    = 0;
    reset_unknown = 0;
    first_time    = -1.0;
    checking      = 1'b0;
  end

  always @(negedge host_clk) begin
    if (!checking && !rst_n && ($isunknown(out_valid) || $isunknown(out_data))) begin
      reset_unknown++;
    end
    if (checking) begin
      checked++;
      if ($isunknown(out_valid)) begin
        valid_unknown++;
      end
      if ($isunknown(out_data)) begin
        data_unknown++;
      end
      if (out_valid === 1'b1) begin
        valid_high++;
      end
      if (first_time < 0.0 && ($isunknown(out_valid) || $isunknown(out_data) || out_valid !== 1'b0)) begin
        first_time = $realtime;
        $display("xcheck: at %0.1f ns out_valid = %b, out_data = %b", $realtime, out_valid, out_data);
      end
    end
  end

  // One status request after the idle window, whose frame must come back
  // whole and known
  int          words;
  int          word_unknown;
  logic [15:0] header;

  task automatic request_status();
    @(posedge host_clk);
    #5.0;
    host_valid = 1'b1;
    host_data  = STATUS_REQUEST;
    @(posedge host_clk);
    #5.0;
    host_valid = 1'b0;
    host_data  = 4'h0;
  endtask

  task automatic read_frame();
    int waited;
    words        = 0;
    word_unknown = 0;
    header       = 'x;
    waited       = 0;
    while (out_valid !== 1'b1 && waited < REPLY_HOST_CYCLES) begin
      @(negedge host_clk);
      waited++;
    end
    while (out_valid === 1'b1) begin
      if (words == 0) begin
        header = out_data;
      end
      if ($isunknown(out_data)) begin
        word_unknown++;
      end
      $display("xcheck: status word %0d = %h", words, out_data);
      words++;
      @(negedge host_clk);
    end
    if ($isunknown(out_valid)) begin
      word_unknown++;
    end
  endtask

  // Edges of each clock while rst_n is low
  int core_edges = 0;
  int adc_edges  = 0;
  int host_edges = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_edges++;
    end
  end

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      adc_edges++;
    end
  end

  always @(posedge host_clk) begin
    if (!rst_n) begin
      host_edges++;
    end
  end

  // Reset, then an idle link
  int failed;
  int frame_failed;

  initial begin
    $display("xcheck: core period %0.3f ns", CORE_PERIOD);
    repeat (RESET_ADC_CYCLES) @(posedge adc_clk);
    #3.3;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns after %0d ADC, %0d host and %0d core edges",
             $realtime, adc_edges, host_edges, core_edges);
    checking = 1'b1;
    repeat (CHECK_HOST_CYCLES) @(posedge host_clk);
    @(negedge host_clk);
    checking = 1'b0;

    request_status();
    read_frame();
    frame_failed = int'(words != STATUS_WORDS || header !== STATUS_HEADER || word_unknown != 0);

    $display("check                     host cycles  failing  result");
    $display("out_valid known           %11d  %7d  %s", checked, valid_unknown, valid_unknown == 0 ? "PASS" : "FAIL");
    $display("out_data known            %11d  %7d  %s", checked, data_unknown, data_unknown == 0 ? "PASS" : "FAIL");
    $display("out_valid low when idle   %11d  %7d  %s", checked, valid_high, valid_high == 0 ? "PASS" : "FAIL");
    $display("status frame on request   %11d  %7d  %s", words, word_unknown, frame_failed == 0 ? "PASS" : "FAIL");
    $display("xcheck: %0d host cycles of reset showed an unknown output (not judged)", reset_unknown);
    failed = int'(valid_unknown != 0) + int'(data_unknown != 0) + int'(valid_high != 0) + frame_failed;
    $display("netlist-xcheck: %0d passed, %0d failed", 4 - failed, failed);
    if (checked < CHECK_HOST_CYCLES || failed != 0) begin
      $fatal(1, "NETLIST XCHECK FAIL");
    end
    $display("NETLIST XCHECK PASS");
    $finish;
  end

endmodule
