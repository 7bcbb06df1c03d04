// ============================================================================
// dufur_sram_2p_256x16.sv
// Two-port 256x16 SRAM with registered read data
// ============================================================================

module dufur_sram_2p_256x16 (
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [15:0] a_write_data,
  input  logic [15:0] a_write_mask,
  output logic [15:0] a_read_data,

  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [15:0] b_write_data,
  input  logic [15:0] b_write_mask,
  output logic [15:0] b_read_data,

  input  logic        bist_en,
  input  logic        a_bist_clk,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_address,
  input  logic [15:0] a_bist_data,
  input  logic [15:0] a_bist_mask,
  input  logic        b_bist_clk,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_address,
  input  logic [15:0] b_bist_data,
  input  logic [15:0] b_bist_mask
);

  logic [15:0] a_macro_read_data;
  logic [15:0] b_macro_read_data;
  logic        a_read_pending;
  logic        b_read_pending;

  // Macro
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_read_data),
    .A_BM        (a_write_mask),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_data),
    .A_BIST_BM   (a_bist_mask),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_read_data),
    .B_BM        (b_write_mask),
    .B_BIST_CLK  (b_bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_data),
    .B_BIST_BM   (b_bist_mask)
  );

  // Read data registers at the macro pins. Functional and BIST enables are
  // never high together, so the flags need no bist_en, which would otherwise
  // cross into a read clock of another domain.

  // Port A
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_read_pending <= 1'b0;
    end else begin
      a_read_pending <= (a_enable & ~a_write) | (a_bist_men & a_bist_ren);
    end
  end

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_read_data <= '0;
    end else if (a_read_pending) begin
      a_read_data <= a_macro_read_data;
    end
  end

  // Port B
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_read_pending <= 1'b0;
    end else begin
      b_read_pending <= (b_enable & ~b_write) | (b_bist_men & b_bist_ren);
    end
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_read_data <= '0;
    end else if (b_read_pending) begin
      b_read_data <= b_macro_read_data;
    end
  end

endmodule
