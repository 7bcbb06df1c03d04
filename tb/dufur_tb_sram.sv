// ============================================================================
// dufur_tb_sram.sv
// SRAM macro models with pin checks and BIST faults
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Pin checks and stuck cell, one for each macro
// ----------------------------------------------------------------------------

module dufur_tb_sram_check #(
  parameter int WIDTH = 32
) (
  input  logic             bist_clk,
  input  logic             bist_en,
  input  logic             a_men,
  input  logic             a_bist_men,
  input  logic             b_men,
  input  logic             b_bist_men,
  output logic             fault_on,
  output logic [7:0]       fault_address,
  output logic [WIDTH-1:0] fault_mask,
  output logic [WIDTH-1:0] fault_data
);

  localparam string MACROS [6] = '{"u_coef", "u_hist0", "u_hist1", "u_tone0", "u_tone1", "u_ofifo"};

  // BIST clock edges allowed in a row while BIST_EN is low: the link stop
  // before a BIST run and the FIFO clear and link release after it give 12,
  // and two runs in a row 22
  localparam int IDLE_EDGES = 64;

  // A BIST_EN level at the first edge, or a high level held for fewer
  // edges, is taken as the power-up state before reset and left alone
  localparam int STEADY = 16;

  string   path;
  int      index = -1;
  bit      faults = 1'b0;
  int      bist_runs = 0;
  int      same_edges = 0;
  bit      started = 1'b0;
  logic    last_enable = 1'b0;
  logic    last_selected = 1'b0;
  logic    selected;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < 6; i++) begin
      if (contains(path, MACROS[i])) begin
        index = i;
      end
    end
    faults = $test$plusargs("bist_faults");
  end

  assign selected = a_men === 1'b1 || a_bist_men === 1'b1 || b_men === 1'b1 || b_bist_men === 1'b1;

  // Stuck cell: BIST run k finds one in macro k
  assign fault_on      = faults && index >= 0 && bist_en === 1'b1 && bist_runs == index;
  assign fault_address = 8'(37 * index + 11);
  assign fault_mask    = WIDTH'(1) << ((7 * index + 3) % WIDTH);
  assign fault_data    = index % 2 == 1 ? '1 : '0;

  always @(posedge bist_clk) begin
    if ((bist_en === 1'b0 || bist_en === 1'b1) && bist_en !== last_enable) begin
      // MEN and BIST_MEN low at the macro edges on both sides of a BIST_EN change
      if (bist_en === 1'b1 ? started : same_edges >= STEADY) begin
        assert (!selected && !last_selected)
          else $error("%s: memory enable high next to a BIST_EN change (%b to %b)", path, last_enable, bist_en);
      end
      if (bist_en === 1'b0 && same_edges >= STEADY) begin
        bist_runs++;
      end
      same_edges = 0;
    end

    // No BIST clock outside a BIST run
    same_edges++;
    assert (bist_en === 1'b1 || same_edges != IDLE_EDGES + 1)
      else $error("%s: BIST clock runs for more than %0d edges with BIST_EN low", path, IDLE_EDGES);

    started = 1'b1;
    last_enable = bist_en;
    last_selected = selected;
  end

endmodule

// ----------------------------------------------------------------------------
// Coefficients, 256 x 64, one port
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        fault_on;
  logic [7:0]  fault_address;
  logic [63:0] fault_mask;
  logic [63:0] fault_data;
  logic [63:0] a_din;
  logic [63:0] a_bist_din;

  dufur_tb_sram_check #(
    .WIDTH (64)
  ) u_check (
    .bist_clk      (A_BIST_CLK),
    .bist_en       (A_BIST_EN),
    .a_men         (A_MEN),
    .a_bist_men    (A_BIST_MEN),
    .b_men         (1'b0),
    .b_bist_men    (1'b0),
    .fault_on      (fault_on),
    .fault_address (fault_address),
    .fault_mask    (fault_mask),
    .fault_data    (fault_data)
  );

  assign a_din      = fault_on && A_ADDR == fault_address ? A_DIN & ~fault_mask | fault_data & fault_mask : A_DIN;
  assign a_bist_din = fault_on && A_BIST_ADDR == fault_address ? A_BIST_DIN & ~fault_mask | fault_data & fault_mask
                                                               : A_BIST_DIN;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_ADDR      (A_ADDR),
    .A_DIN       (a_din),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

endmodule

// ----------------------------------------------------------------------------
// History and tone state, 256 x 32, two ports
// ----------------------------------------------------------------------------

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        fault_on;
  logic [7:0]  fault_address;
  logic [31:0] fault_mask;
  logic [31:0] fault_data;
  logic [31:0] a_din;
  logic [31:0] a_bist_din;
  logic [31:0] b_din;
  logic [31:0] b_bist_din;

  dufur_tb_sram_check #(
    .WIDTH (32)
  ) u_check (
    .bist_clk      (A_BIST_CLK),
    .bist_en       (A_BIST_EN),
    .a_men         (A_MEN),
    .a_bist_men    (A_BIST_MEN),
    .b_men         (B_MEN),
    .b_bist_men    (B_BIST_MEN),
    .fault_on      (fault_on),
    .fault_address (fault_address),
    .fault_mask    (fault_mask),
    .fault_data    (fault_data)
  );

  assign a_din      = fault_on && A_ADDR == fault_address ? A_DIN & ~fault_mask | fault_data & fault_mask : A_DIN;
  assign a_bist_din = fault_on && A_BIST_ADDR == fault_address ? A_BIST_DIN & ~fault_mask | fault_data & fault_mask
                                                               : A_BIST_DIN;
  assign b_din      = fault_on && B_ADDR == fault_address ? B_DIN & ~fault_mask | fault_data & fault_mask : B_DIN;
  assign b_bist_din = fault_on && B_BIST_ADDR == fault_address ? B_BIST_DIN & ~fault_mask | fault_data & fault_mask
                                                               : B_BIST_DIN;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (a_din),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (b_din),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (B_DOUT),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

endmodule

// ----------------------------------------------------------------------------
// Output FIFO, 256 x 16, two ports
// ----------------------------------------------------------------------------

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic        fault_on;
  logic [7:0]  fault_address;
  logic [15:0] fault_mask;
  logic [15:0] fault_data;
  logic [15:0] a_din;
  logic [15:0] a_bist_din;
  logic [15:0] b_din;
  logic [15:0] b_bist_din;

  dufur_tb_sram_check #(
    .WIDTH (16)
  ) u_check (
    .bist_clk      (A_BIST_CLK),
    .bist_en       (A_BIST_EN),
    .a_men         (A_MEN),
    .a_bist_men    (A_BIST_MEN),
    .b_men         (B_MEN),
    .b_bist_men    (B_BIST_MEN),
    .fault_on      (fault_on),
    .fault_address (fault_address),
    .fault_mask    (fault_mask),
    .fault_data    (fault_data)
  );

  assign a_din      = fault_on && A_ADDR == fault_address ? A_DIN & ~fault_mask | fault_data & fault_mask : A_DIN;
  assign a_bist_din = fault_on && A_BIST_ADDR == fault_address ? A_BIST_DIN & ~fault_mask | fault_data & fault_mask
                                                               : A_BIST_DIN;
  assign b_din      = fault_on && B_ADDR == fault_address ? B_DIN & ~fault_mask | fault_data & fault_mask : B_DIN;
  assign b_bist_din = fault_on && B_BIST_ADDR == fault_address ? B_BIST_DIN & ~fault_mask | fault_data & fault_mask
                                                               : B_BIST_DIN;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (a_din),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (b_din),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (B_DOUT),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

endmodule
