// ============================================================================
// dufur_tb_adc_driver.sv
// ADC driver replaying the sample stream
// ============================================================================

`timescale 1ns/1ps

module dufur_tb_adc_driver #(
  parameter int SAMPLES = 1 << 17
) (
  input  logic        adc_clk,
  input  logic        loaded,
  output logic [13:0] adc_data
);

  localparam real DRIVE_DELAY = 5.0;

  logic [13:0] samples [0:SAMPLES-1];

  task automatic load(input string path);
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = '0;
    end
    $readmemh(path, samples);
  endtask

  // Sample m is stable at adc_clk edge m, counted from zero, or from the end
  // of the power-up when there is one
  initial begin
    int edge_number;
    int sample;
    adc_data = '0;
    wait (loaded);
    edge_number = 0;
    forever begin
      sample = edge_number - dufur_tb.power_up * 4 / 5;
      adc_data = sample >= 0 && sample < SAMPLES ? samples[sample] : '0;
      @(posedge adc_clk);
      #(DRIVE_DELAY);
      edge_number++;
    end
  end

endmodule
