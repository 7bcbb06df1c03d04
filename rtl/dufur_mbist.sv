// ============================================================================
// dufur_mbist.sv
// March C- memory BIST through the macros' BIST ports
// ============================================================================

module dufur_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [5:0]  bist_pass,
  output logic        mbist_busy,
  output logic        bist_link_stop,
  input  logic        bist_link_stopped,
  output logic        ofifo_clear,

  // u_coef
  output logic        bist_en_coef,
  output logic        bist_men_coef,
  output logic        bist_wen_coef,
  output logic        bist_ren_coef,
  output logic [7:0]  bist_address_coef,
  output logic [63:0] bist_data_coef,
  output logic [63:0] bist_mask_coef,
  input  logic [63:0] read_data_coef,

  // u_hist0
  output logic        bist_en_hist0,
  output logic        bist_men_hist0_a,
  output logic        bist_wen_hist0_a,
  output logic        bist_ren_hist0_a,
  output logic [7:0]  bist_address_hist0_a,
  output logic [31:0] bist_data_hist0_a,
  output logic [31:0] bist_mask_hist0_a,
  output logic        bist_men_hist0_b,
  output logic        bist_wen_hist0_b,
  output logic        bist_ren_hist0_b,
  output logic [7:0]  bist_address_hist0_b,
  output logic [31:0] bist_data_hist0_b,
  output logic [31:0] bist_mask_hist0_b,
  input  logic [31:0] read_data_hist0_a,
  input  logic [31:0] read_data_hist0_b,

  // u_hist1
  output logic        bist_en_hist1,
  output logic        bist_men_hist1_a,
  output logic        bist_wen_hist1_a,
  output logic        bist_ren_hist1_a,
  output logic [7:0]  bist_address_hist1_a,
  output logic [31:0] bist_data_hist1_a,
  output logic [31:0] bist_mask_hist1_a,
  output logic        bist_men_hist1_b,
  output logic        bist_wen_hist1_b,
  output logic        bist_ren_hist1_b,
  output logic [7:0]  bist_address_hist1_b,
  output logic [31:0] bist_data_hist1_b,
  output logic [31:0] bist_mask_hist1_b,
  input  logic [31:0] read_data_hist1_a,
  input  logic [31:0] read_data_hist1_b,

  // u_tone0
  output logic        bist_en_tone0,
  output logic        bist_men_tone0_a,
  output logic        bist_wen_tone0_a,
  output logic        bist_ren_tone0_a,
  output logic [7:0]  bist_address_tone0_a,
  output logic [31:0] bist_data_tone0_a,
  output logic [31:0] bist_mask_tone0_a,
  output logic        bist_men_tone0_b,
  output logic        bist_wen_tone0_b,
  output logic        bist_ren_tone0_b,
  output logic [7:0]  bist_address_tone0_b,
  output logic [31:0] bist_data_tone0_b,
  output logic [31:0] bist_mask_tone0_b,
  input  logic [31:0] read_data_tone0_a,
  input  logic [31:0] read_data_tone0_b,

  // u_tone1
  output logic        bist_en_tone1,
  output logic        bist_men_tone1_a,
  output logic        bist_wen_tone1_a,
  output logic        bist_ren_tone1_a,
  output logic [7:0]  bist_address_tone1_a,
  output logic [31:0] bist_data_tone1_a,
  output logic [31:0] bist_mask_tone1_a,
  output logic        bist_men_tone1_b,
  output logic        bist_wen_tone1_b,
  output logic        bist_ren_tone1_b,
  output logic [7:0]  bist_address_tone1_b,
  output logic [31:0] bist_data_tone1_b,
  output logic [31:0] bist_mask_tone1_b,
  input  logic [31:0] read_data_tone1_a,
  input  logic [31:0] read_data_tone1_b,

  // u_ofifo
  output logic        bist_en_ofifo,
  output logic        bist_men_ofifo_a,
  output logic        bist_wen_ofifo_a,
  output logic        bist_ren_ofifo_a,
  output logic [7:0]  bist_address_ofifo_a,
  output logic [15:0] bist_data_ofifo_a,
  output logic [15:0] bist_mask_ofifo_a,
  output logic        bist_men_ofifo_b,
  output logic        bist_wen_ofifo_b,
  output logic        bist_ren_ofifo_b,
  output logic [7:0]  bist_address_ofifo_b,
  output logic [15:0] bist_data_ofifo_b,
  output logic [15:0] bist_mask_ofifo_b,
  input  logic [15:0] read_data_ofifo_a
);

  typedef enum logic [2:0] {
    IDLE,
    STOP_LINK,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    CLEAR,
    RELEASE_LINK
  } state_t;

  state_t     state;
  logic [1:0] drain_count;
  logic       bist_enable;
  logic [5:0] fail;

  // March position
  logic       pass;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;

  logic       two_operations;
  logic       descending;
  logic       operation_read;
  logic       operation_pattern;
  logic       last_phase;
  logic       last_address;
  logic       last_element;
  logic [7:0] first_address;

  // Command registers at the macro pins
  logic       command_read;
  logic       command_write;
  logic [7:0] command_address;
  logic       command_pattern;
  logic       a_enable;
  logic       b_enable;
  logic       ofifo_a_enable;
  logic       ofifo_b_enable;
  logic       command_pass;

  // Read check pipeline
  logic [2:1] check;
  logic [2:1] check_expect;
  logic [2:1] check_pass;

  logic       mismatch_coef;
  logic       mismatch_hist0;
  logic       mismatch_hist1;
  logic       mismatch_tone0;
  logic       mismatch_tone1;
  logic       mismatch_ofifo;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // The first pass runs every operation on port A of every macro, the second
  // on port B of the two-port macros.
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign operation_read = two_operations ? !phase : (element == 3'd5);
  assign last_phase     = !two_operations || phase;
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element   = element == 3'd5;
  assign first_address  = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;

  always_comb begin
    case (element)
      3'd1, 3'd3: operation_pattern = phase;
      3'd2, 3'd4: operation_pattern = !phase;
      default:    operation_pattern = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass    <= 1'b0;
      element <= '0;
      address <= '0;
      phase   <= 1'b0;
    end else if (state != MARCH) begin
      pass    <= 1'b0;
      element <= '0;
      address <= '0;
      phase   <= 1'b0;
    end else if (!last_phase) begin
      phase <= 1'b1;
    end else if (!last_address) begin
      phase   <= 1'b0;
      address <= descending ? address - 8'd1 : address + 8'd1;
    end else if (!last_element) begin
      phase   <= 1'b0;
      element <= element + 3'd1;
      address <= first_address;
    end else begin
      phase   <= 1'b0;
      element <= '0;
      address <= '0;
      pass    <= 1'b1;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read    <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_pattern <= 1'b0;
      command_pass    <= 1'b0;
      a_enable        <= 1'b0;
      b_enable        <= 1'b0;
      ofifo_a_enable  <= 1'b0;
      ofifo_b_enable  <= 1'b0;
    end else if (state == MARCH) begin
      command_read    <= operation_read;
      command_write   <= !operation_read;
      command_address <= address;
      command_pattern <= operation_pattern;
      command_pass    <= pass;
      a_enable        <= !pass;
      b_enable        <= pass;
      ofifo_a_enable  <= !pass || operation_read;
      ofifo_b_enable  <= pass && !operation_read;
    end else begin
      command_read    <= 1'b0;
      command_write   <= 1'b0;
      a_enable        <= 1'b0;
      b_enable        <= 1'b0;
      ofifo_a_enable  <= 1'b0;
      ofifo_b_enable  <= 1'b0;
    end
  end

  // u_coef, port A in the first pass only
  assign bist_en_coef      = bist_enable;
  assign bist_men_coef     = a_enable;
  assign bist_wen_coef     = command_write;
  assign bist_ren_coef     = command_read;
  assign bist_address_coef = command_address;
  assign bist_data_coef    = {64{command_pattern}};
  assign bist_mask_coef    = {64{1'b1}};

  // u_hist0
  assign bist_en_hist0        = bist_enable;
  assign bist_men_hist0_a     = a_enable;
  assign bist_wen_hist0_a     = command_write;
  assign bist_ren_hist0_a     = command_read;
  assign bist_address_hist0_a = command_address;
  assign bist_data_hist0_a    = {32{command_pattern}};
  assign bist_mask_hist0_a    = {32{1'b1}};
  assign bist_men_hist0_b     = b_enable;
  assign bist_wen_hist0_b     = command_write;
  assign bist_ren_hist0_b     = command_read;
  assign bist_address_hist0_b = command_address;
  assign bist_data_hist0_b    = {32{command_pattern}};
  assign bist_mask_hist0_b    = {32{1'b1}};

  // u_hist1
  assign bist_en_hist1        = bist_enable;
  assign bist_men_hist1_a     = a_enable;
  assign bist_wen_hist1_a     = command_write;
  assign bist_ren_hist1_a     = command_read;
  assign bist_address_hist1_a = command_address;
  assign bist_data_hist1_a    = {32{command_pattern}};
  assign bist_mask_hist1_a    = {32{1'b1}};
  assign bist_men_hist1_b     = b_enable;
  assign bist_wen_hist1_b     = command_write;
  assign bist_ren_hist1_b     = command_read;
  assign bist_address_hist1_b = command_address;
  assign bist_data_hist1_b    = {32{command_pattern}};
  assign bist_mask_hist1_b    = {32{1'b1}};

  // u_tone0
  assign bist_en_tone0        = bist_enable;
  assign bist_men_tone0_a     = a_enable;
  assign bist_wen_tone0_a     = command_write;
  assign bist_ren_tone0_a     = command_read;
  assign bist_address_tone0_a = command_address;
  assign bist_data_tone0_a    = {32{command_pattern}};
  assign bist_mask_tone0_a    = {32{1'b1}};
  assign bist_men_tone0_b     = b_enable;
  assign bist_wen_tone0_b     = command_write;
  assign bist_ren_tone0_b     = command_read;
  assign bist_address_tone0_b = command_address;
  assign bist_data_tone0_b    = {32{command_pattern}};
  assign bist_mask_tone0_b    = {32{1'b1}};

  // u_tone1
  assign bist_en_tone1        = bist_enable;
  assign bist_men_tone1_a     = a_enable;
  assign bist_wen_tone1_a     = command_write;
  assign bist_ren_tone1_a     = command_read;
  assign bist_address_tone1_a = command_address;
  assign bist_data_tone1_a    = {32{command_pattern}};
  assign bist_mask_tone1_a    = {32{1'b1}};
  assign bist_men_tone1_b     = b_enable;
  assign bist_wen_tone1_b     = command_write;
  assign bist_ren_tone1_b     = command_read;
  assign bist_address_tone1_b = command_address;
  assign bist_data_tone1_b    = {32{command_pattern}};
  assign bist_mask_tone1_b    = {32{1'b1}};

  // u_ofifo, whose port B read register is on the host clock: the second
  // pass writes through port B and reads back through port A
  assign bist_en_ofifo        = bist_enable;
  assign bist_men_ofifo_a     = ofifo_a_enable;
  assign bist_wen_ofifo_a     = command_write;
  assign bist_ren_ofifo_a     = command_read;
  assign bist_address_ofifo_a = command_address;
  assign bist_data_ofifo_a    = {16{command_pattern}};
  assign bist_mask_ofifo_a    = {16{1'b1}};
  assign bist_men_ofifo_b     = ofifo_b_enable;
  assign bist_wen_ofifo_b     = command_write;
  assign bist_ren_ofifo_b     = 1'b0;
  assign bist_address_ofifo_b = command_address;
  assign bist_data_ofifo_b    = {16{command_pattern}};
  assign bist_mask_ofifo_b    = {16{1'b1}};

  // ==========================================================================
  // Read check
  // ==========================================================================

  // A read taken by the macro at edge N is in the wrapper register after
  // edge N + 1 and compared at edge N + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check        <= '0;
      check_expect <= '0;
      check_pass   <= '0;
    end else begin
      check        <= {check[1], command_read};
      check_expect <= {check_expect[1], command_pattern};
      check_pass   <= {check_pass[1], command_pass};
    end
  end

  assign mismatch_coef  = read_data_coef != {64{check_expect[2]}};
  assign mismatch_hist0 = (check_pass[2] ? read_data_hist0_b : read_data_hist0_a) != {32{check_expect[2]}};
  assign mismatch_hist1 = (check_pass[2] ? read_data_hist1_b : read_data_hist1_a) != {32{check_expect[2]}};
  assign mismatch_tone0 = (check_pass[2] ? read_data_tone0_b : read_data_tone0_a) != {32{check_expect[2]}};
  assign mismatch_tone1 = (check_pass[2] ? read_data_tone1_b : read_data_tone1_a) != {32{check_expect[2]}};
  assign mismatch_ofifo = read_data_ofifo_a != {16{check_expect[2]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && bist_request) begin
      fail <= '0;
    end else if (check[2]) begin
      fail[0] <= fail[0] | (mismatch_coef & !check_pass[2]);
      fail[1] <= fail[1] | mismatch_hist0;
      fail[2] <= fail[2] | mismatch_hist1;
      fail[3] <= fail[3] | mismatch_tone0;
      fail[4] <= fail[4] | mismatch_tone1;
      fail[5] <= fail[5] | mismatch_ofifo;
    end
  end

  assign bist_pass = ~fail;

  // ==========================================================================
  // Control
  // ==========================================================================

  // Every MEN and BIST_MEN is low for at least one macro edge on each side
  // of a BIST_EN change. ENTER holds one idle cycle before the first
  // operation and DRAIN three after the last, which also lets the last read
  // be checked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      drain_count    <= '0;
      bist_enable    <= 1'b0;
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_link_stop <= 1'b0;
      ofifo_clear    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_request) begin
            state          <= STOP_LINK;
            bist_busy      <= 1'b1;
            bist_done      <= 1'b0;
            bist_link_stop <= 1'b1;
          end
        end
        STOP_LINK: begin
          if (bist_link_stopped) begin
            state       <= ENTER;
            bist_enable <= 1'b1;
          end
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (pass && last_element && last_address && last_phase) begin
            state       <= DRAIN;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state       <= LEAVE;
            bist_enable <= 1'b0;
          end
        end
        LEAVE: begin
          state       <= CLEAR;
          ofifo_clear <= 1'b1;
        end
        CLEAR: begin
          state          <= RELEASE_LINK;
          ofifo_clear    <= 1'b0;
          bist_link_stop <= 1'b0;
        end
        RELEASE_LINK: begin
          if (!bist_link_stopped) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request for the BIST root gate, high for the whole run
  assign mbist_busy = bist_busy;

endmodule
