// ============================================================================
// dufur_tb_host_driver.sv
// Host link driver replaying the packet schedule
// ============================================================================

`timescale 1ns/1ps

module dufur_tb_host_driver #(
  parameter int ENTRIES = 4096
) (
  input  logic       host_clk,
  input  logic       core_clk,
  input  logic       loaded,
  output logic [3:0] host_data,
  output logic       host_valid,
  output logic       rst_n,
  output logic       test_mode = 1'b0
);

  localparam real HOST_PERIOD = 20.0;
  localparam real HOST_PHASE  = 12.337;
  localparam real CORE_PHASE  = 1.913;
  localparam real DRIVE_DELAY = 5.0;

  // rst_n falls this long after time zero, so that every asynchronous reset
  // sees an edge whatever level the simulator starts it at
  localparam real RESET_FALL_NS = 0.5;

  // Bench commands (nibble count 0)
  localparam int RESET_LOW      = 1;
  localparam int RESET_HIGH     = 2;
  localparam int END_RUN        = 3;
  localparam int REQUIRE_STATUS = 4;
  localparam int REQUIRE_PHASE  = 5;
  localparam int RESET_PULSE    = 6;
  localparam int TEST_MODE      = 7;

  localparam logic [3:0] OPCODE_RESET = 4'h4;
  localparam int         MAX_NIBBLES  = 30;

  // Link words to wait for before a reset pulse gives up
  localparam int PULSE_TIMEOUT = 4096;

  logic [127:0] schedule [0:3*ENTRIES];
  int           entries;
  int           packets_left;
  realtime      last_packet_ns;
  real          end_ns;
  real          drive_delay;
  int           last_edge;
  logic         drive_clk;

  // In test mode the host tree runs on core_clk, so the schedule counts
  // core_clk cycles and is driven a quarter period after each edge.
  assign drive_clk = test_mode ? core_clk : host_clk;

  task automatic load(input string path);
    int time_of;
    int count;
    for (int i = 0; i <= 3 * ENTRIES; i++) begin
      schedule[i] = '0;
    end
    $readmemh(path, schedule);
    entries = int'(schedule[0]);
    end_ns = 0.0;
    packets_left = 0;
    last_packet_ns = 0;
    if (entries <= 0 || entries > ENTRIES) begin
      dufur_tb.scoreboard.fail($sformatf("%s holds %0d schedule entries (1 to %0d allowed)", path, entries, ENTRIES));
    end
    for (int i = 0; i < entries; i++) begin
      count = int'(schedule[2 + 3 * i]);
      if (count == 0 && schedule[3 + 3 * i][31:16] == TEST_MODE) begin
        test_mode = 1'b1;
      end
    end
    drive_delay = test_mode ? dufur_tb.core_period / 4.0 : DRIVE_DELAY;
    if (test_mode && dufur_tb.power_up != 0) begin
      dufur_tb.scoreboard.fail("a power-up before the schedule needs the host clock, not test mode");
    end
    for (int i = 0; i < entries; i++) begin
      time_of = int'(schedule[1 + 3 * i]);
      count = int'(schedule[2 + 3 * i]);
      if (count > MAX_NIBBLES) begin
        dufur_tb.scoreboard.fail($sformatf("schedule entry %0d has %0d nibbles", i, count));
      end
      if (count != 0) begin
        packets_left++;
      end
      if (count == 0 && schedule[3 + 3 * i][31:16] == END_RUN) begin
        end_ns = test_mode ? CORE_PHASE + dufur_tb.core_period * time_of
                           : HOST_PHASE + HOST_PERIOD * (time_of + dufur_tb.power_up);
      end
    end
    if (end_ns == 0.0) begin
      dufur_tb.scoreboard.fail($sformatf("%s has no end of run", path));
    end
  endtask

  task automatic wait_edge(input int number);
    while (last_edge < number) begin
      @(posedge drive_clk);
      last_edge++;
    end
  endtask

  // rst_n low between two edges of drive_clk, once the link has sent the
  // given number of words of a frame
  task automatic pulse_reset(input int words);
    int waited;
    waited = 0;
    while (dufur_tb.monitor.length < words) begin
      if (waited == PULSE_TIMEOUT) begin
        dufur_tb.scoreboard.fail($sformatf("no frame of %0d words for the reset pulse", words));
        return;
      end
      wait_edge(last_edge + 1);
      waited++;
    end
    @(negedge drive_clk);
    #(drive_delay / 2.0);
    rst_n = 1'b0;
    dufur_tb.scoreboard.note_cut("rst_n pulse", 1'b1);
    #(drive_delay);
    rst_n = 1'b1;
  endtask

  // Schedule replay
  initial begin
    int           time_of;
    int           count;
    int           free;
    logic [127:0] value;
    logic [3:0]   nibble;

    host_data = 4'h0;
    host_valid = 1'b0;
    rst_n = 1'b1;
    last_edge = -1;
    free = 0;
    fork
      begin
        #(RESET_FALL_NS);
        wait (loaded);
        #(dufur_tb.power_up_ns);
        rst_n = 1'b0;
      end
    join_none
    wait (loaded);

    for (int i = 0; i < entries; i++) begin
      time_of = int'(schedule[1 + 3 * i]) + dufur_tb.power_up;
      count = int'(schedule[2 + 3 * i]);
      value = schedule[3 + 3 * i];

      if (count == 0) begin
        if (int'(value[31:16]) == TEST_MODE) begin
          continue;
        end
        if (time_of <= last_edge) begin
          dufur_tb.scoreboard.fail($sformatf("schedule entry %0d at cycle %0d is out of order", i, time_of));
        end
        wait_edge(time_of);
        #(drive_delay);
        case (int'(value[31:16]))
          RESET_LOW: begin
            rst_n = 1'b0;
            dufur_tb.scoreboard.note_cut("rst_n asserted", 1'b1);
          end
          RESET_HIGH: begin
            rst_n = 1'b1;
          end
          END_RUN: begin
            dufur_tb.scoreboard.finish_run();
          end
          REQUIRE_STATUS: begin
            dufur_tb.scoreboard.require_status(int'(value[15:0]));
          end
          REQUIRE_PHASE: begin
            dufur_tb.scoreboard.require_phase(int'(value[15:0]));
          end
          RESET_PULSE: begin
            pulse_reset(int'(value[15:0]));
          end
          default: begin
            dufur_tb.scoreboard.fail($sformatf("schedule entry %0d has unknown command %0h", i, value));
          end
        endcase
      end
      else begin
        if (time_of < free) begin
          dufur_tb.scoreboard.fail($sformatf("packet %0d at cycle %0d leaves no idle cycle", i, time_of));
        end

        // Nibbles from the most significant one, host_valid high throughout
        for (int n = 0; n < count; n++) begin
          nibble = value[4 * (count - 1 - n) +: 4];
          wait_edge(time_of + n);
          #(drive_delay);
          host_valid = 1'b1;
          host_data = nibble;
        end
        wait_edge(time_of + count);
        #(drive_delay);
        host_valid = 1'b0;
        host_data = 4'h0;
        free = time_of + count + 1;
        packets_left--;
        last_packet_ns = $realtime;

        if (value[4 * (count - 1) +: 4] == OPCODE_RESET && count == 2 && value[0] | value[2]) begin
          dufur_tb.scoreboard.note_cut("datapath or link reset packet", 1'b0);
        end
      end
    end
  end

endmodule
