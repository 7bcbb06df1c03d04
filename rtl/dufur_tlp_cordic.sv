// ============================================================================
// dufur_tlp_cordic.sv
// Pipelined CORDIC, two iterations per stage
// ============================================================================

module dufur_tlp_cordic #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_rotate,
  input  logic signed [24:0]    in_x,
  input  logic signed [24:0]    in_y,
  input  logic        [19:0]    in_z,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  output logic                  out_valid,
  output logic                  out_rotate,
  output logic signed [24:0]    out_x,
  output logic signed [24:0]    out_y,
  output logic        [19:0]    out_z,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic                  busy
);

  localparam int STAGES = 8;

  // round(2^20 atan(2^-i) / 2 pi)
  function automatic logic [19:0] angle(input int i);
    case (i)
      0:       angle = 20'd131072;
      1:       angle = 20'd77376;
      2:       angle = 20'd40884;
      3:       angle = 20'd20753;
      4:       angle = 20'd10417;
      5:       angle = 20'd5213;
      6:       angle = 20'd2607;
      7:       angle = 20'd1304;
      8:       angle = 20'd652;
      9:       angle = 20'd326;
      10:      angle = 20'd163;
      11:      angle = 20'd81;
      12:      angle = 20'd41;
      13:      angle = 20'd20;
      14:      angle = 20'd10;
      default: angle = 20'd5;
    endcase
  endfunction

  logic                  valid  [STAGES+1];
  logic                  rotate [STAGES+1];
  logic signed [24:0]    x      [STAGES+1];
  logic signed [24:0]    y      [STAGES+1];
  logic        [19:0]    z      [STAGES+1];
  logic [TAG_WIDTH-1:0]  tag    [STAGES+1];

  assign valid[0]  = in_valid;
  assign rotate[0] = in_rotate;
  assign x[0]      = in_x;
  assign y[0]      = in_y;
  assign z[0]      = in_z;
  assign tag[0]    = in_tag;

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int FIRST  = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic               turn_first;
    logic               turn_second;
    logic signed [24:0] x_mid;
    logic signed [24:0] y_mid;
    logic        [19:0] z_mid;
    logic signed [24:0] x_next;
    logic signed [24:0] y_next;
    logic        [19:0] z_next;

    // Iteration 2s
    assign turn_first = rotate[s] ? ~z[s][19] : y[s][24];
    assign x_mid = turn_first ? x[s] - (y[s] >>> FIRST) : x[s] + (y[s] >>> FIRST);
    assign y_mid = turn_first ? y[s] + (x[s] >>> FIRST) : y[s] - (x[s] >>> FIRST);
    assign z_mid = turn_first ? z[s] - angle(FIRST) : z[s] + angle(FIRST);

    // Iteration 2s + 1
    assign turn_second = rotate[s] ? ~z_mid[19] : y_mid[24];
    assign x_next = turn_second ? x_mid - (y_mid >>> SECOND) : x_mid + (y_mid >>> SECOND);
    assign y_next = turn_second ? y_mid + (x_mid >>> SECOND) : y_mid - (x_mid >>> SECOND);
    assign z_next = turn_second ? z_mid - angle(SECOND) : z_mid + angle(SECOND);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    // Operands hold while the stage is empty
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate[s+1] <= 1'b0;
        x[s+1]      <= '0;
        y[s+1]      <= '0;
        z[s+1]      <= '0;
        tag[s+1]    <= '0;
      end else if (valid[s]) begin
        rotate[s+1] <= rotate[s];
        x[s+1]      <= x_next;
        y[s+1]      <= y_next;
        z[s+1]      <= z_next;
        tag[s+1]    <= tag[s];
      end
    end
  end

  assign out_valid  = valid[STAGES];
  assign out_rotate = rotate[STAGES];
  assign out_x      = x[STAGES];
  assign out_y      = y[STAGES];
  assign out_z      = z[STAGES];
  assign out_tag    = tag[STAGES];

  always_comb begin
    busy = 1'b0;
    for (int s = 1; s < STAGES; s++) begin
      busy = busy | valid[s];
    end
  end

endmodule
