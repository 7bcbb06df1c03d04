// ============================================================================
// dufur_own_sram_monitor.sv
// Runs of core cycles with an SRAM selected
// ============================================================================

`timescale 1ns/1ps

module dufur_own_sram_monitor (
  input logic a_men,
  input logic a_bist_men,
  input logic b_men,
  input logic b_bist_men
);

  localparam int PINS = 5;

  string        path;
  string        names [PINS];
  logic [PINS-1:0] selected;
  longint       cycle;
  longint       first_cycle [PINS];
  longint       length [PINS];
  real          first_ns [PINS];

  // An unknown enable counts as selected
  assign selected[0] = a_men !== 1'b0;
  assign selected[1] = a_bist_men !== 1'b0;
  assign selected[2] = b_men !== 1'b0;
  assign selected[3] = b_bist_men !== 1'b0;
  assign selected[4] = |selected[3:0];

  initial begin
    names = '{"A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN", "ANY"};
    path = $sformatf("%m");
    cycle = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      length[pin] = 0;
    end
    $display("SRAM MONITOR %s", path);
  end

  function automatic void report(int pin);
    $display("SRAM RUN %s %s %0d %0d %0.3f", path, names[pin], first_cycle[pin], length[pin], first_ns[pin]);
    length[pin] = 0;
  endfunction

  // Enables are sampled at the falling edge of the ungated core clock, where
  // every enable of the cycle has settled. Gated macro clocks would miss an
  // enable that is high while its gate is closed.
  always @(negedge dufur_tb.core_clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (selected[pin]) begin
        if (length[pin] == 0) begin
          first_cycle[pin] = cycle;
          first_ns[pin] = $realtime;
        end
        length[pin] = length[pin] + 1;
      end
      else if (length[pin] != 0) begin
        report(pin);
      end
    end
    cycle = cycle + 1;
  end

  final begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (length[pin] != 0) begin
        report(pin);
      end
    end
    $display("SRAM END %s %0d %0.3f", path, cycle, $realtime);
  end

endmodule
