// ============================================================================
// dufur_packet.sv
// Packet interface: host links, configuration and frames
// ============================================================================

module dufur_packet
  import dufur_pkg::*;
#(
  parameter int LANES = 4
) (
  // Host domain
  input  logic                  clk_host,
  input  logic                  rst_host_n,
  input  logic                  rst_link_n,
  input  logic [3:0]            host_data,
  input  logic                  host_valid,
  output logic [15:0]           link_data,
  output logic                  link_valid,

  // Core domain
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_frame_n,

  // Configuration
  output logic [7:0]            cfg_tone_mask,
  output logic [39:0]           cfg_tone_bin,
  output logic                  cfg_adapt,
  output logic [15:0]           cfg_loop_gain,
  output logic [15:0]           cfg_cancel_gain,
  output logic                  capture_run,

  // Coefficients
  output logic                  coef_valid,
  output logic [6:0]            coef_address,
  output logic [LANES*16-1:0]   coef_data,
  output logic                  coef_swap,
  output logic                  coef_pending,
  input  logic                  coef_ready,
  input  logic                  coef_swap_pending,
  input  logic                  coef_active,

  // Domain resets
  output logic                  reset_dp_request,
  output logic                  reset_cap_request,
  output logic                  reset_link_request,

  // BIST
  output logic                  bist_request,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [5:0]            bist_pass,
  input  logic                  bist_link_stop,
  input  logic                  ofifo_clear,
  output logic                  bist_link_stopped,

  // Datapath state
  input  logic                  datapath_busy,
  input  logic [15:0]           frame_number_latest,
  input  logic                  filling,
  input  logic                  sample_lost,

  // Phase records
  input  logic                  phase_valid,
  input  logic [2:0]            phase_tone,
  input  logic [47:0]           phase_value,
  input  logic                  phase_done,
  input  frame_ctx_t            phase_ctx,

  // Output FIFO
  output logic                  ofifo_write_enable,
  output logic [7:0]            ofifo_write_address,
  output logic [15:0]           ofifo_write_data,
  output logic                  ofifo_read_enable,
  output logic [7:0]            ofifo_read_address,
  input  logic [15:0]           ofifo_read_data
);

  localparam int PAYLOAD_WIDTH = 8 + 16 * LANES;

  logic                     packet_write;
  logic [2:0]               packet_opcode;
  logic [PAYLOAD_WIDTH-1:0] packet_payload;
  logic                     packet_full;
  logic                     overrun_toggle;
  logic                     bad_toggle;
  logic                     fifo_valid;
  logic                     fifo_pop;
  logic [2:0]               fifo_opcode;
  logic [PAYLOAD_WIDTH-1:0] fifo_payload;

  logic                     reg_write;
  logic [7:0]               reg_address;
  logic [15:0]              reg_data;
  logic                     coef_push;
  logic [6:0]               coef_push_address;
  logic [16*LANES-1:0]      coef_push_data;
  logic                     staging_full;
  logic                     staging_empty;
  logic                     swap_busy;
  logic                     swap_request;
  logic                     status_request;
  logic                     bist_refused;
  logic                     bist_active;

  logic [15:0]              status_period;
  logic                     period_written;
  logic                     config_refused;
  logic                     config_busy;
  logic                     request_pending;
  logic                     periodic_pending;
  logic                     status_taken;
  logic                     flags_sampled;
  logic                     status_commit;
  logic                     reload;
  logic                     sticky_config_refused;
  logic                     sticky_bist_refused;
  logic [15:0]              lost_count;
  logic [15:0]              overrun_count;
  logic [15:0]              bad_count;
  logic [15:0]              dropped_count;
  logic [15:0]              status_flags;

  logic [1:0]               frame_dropped;
  logic                     ofifo_empty;
  logic [8:0]               commit_gray;
  logic [8:0]               read_gray;
  logic                     link_stopped;
  logic                     link_reset_due;
  logic                     link_reset_due_synced;

  // ==========================================================================
  // Host input link
  // ==========================================================================

  dufur_pkt_receiver #(.LANES(LANES)) u_receiver (
    .clk            (clk_host),
    .rst_n          (rst_host_n),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .fifo_full      (packet_full),
    .packet_write   (packet_write),
    .packet_opcode  (packet_opcode),
    .packet_payload (packet_payload),
    .overrun_toggle (overrun_toggle),
    .bad_toggle     (bad_toggle)
  );

  dufur_pkt_fifo #(.WIDTH(3 + PAYLOAD_WIDTH)) u_packet_fifo (
    .write_clk    (clk_host),
    .write_rst_n  (rst_host_n),
    .write_enable (packet_write),
    .write_data   ({packet_opcode, packet_payload}),
    .full         (packet_full),
    .read_clk     (clk_core),
    .read_rst_n   (rst_core_n),
    .read_pop     (fifo_pop),
    .read_valid   (fifo_valid),
    .read_data    ({fifo_opcode, fifo_payload})
  );

  // ==========================================================================
  // Packet execution
  // ==========================================================================

  assign bist_active = bist_request || bist_busy || bist_link_stop || bist_link_stopped;

  dufur_pkt_decoder #(.LANES(LANES)) u_decoder (
    .clk                    (clk_core),
    .rst_n                  (rst_core_n),
    .fifo_valid             (fifo_valid),
    .fifo_opcode            (fifo_opcode),
    .fifo_payload           (fifo_payload),
    .fifo_pop               (fifo_pop),
    .staging_full           (staging_full),
    .staging_empty          (staging_empty),
    .swap_busy              (swap_busy),
    .bist_active            (bist_active),
    .status_request_pending (request_pending),
    .config_busy            (config_busy),
    .tones_enabled          (cfg_tone_mask != 8'd0),
    .ofifo_empty            (ofifo_empty),
    .datapath_busy          (datapath_busy),
    .bist_busy              (bist_busy),
    .link_reset_due         (link_reset_due_synced),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_data               (reg_data),
    .coef_push              (coef_push),
    .coef_push_address      (coef_push_address),
    .coef_push_data         (coef_push_data),
    .swap_request           (swap_request),
    .status_request         (status_request),
    .bist_request           (bist_request),
    .bist_refused           (bist_refused),
    .reset_dp_request       (reset_dp_request),
    .reset_cap_request      (reset_cap_request),
    .reset_link_request     (reset_link_request)
  );

  dufur_pkt_config u_config (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .packet_valid   (fifo_valid),
    .write          (reg_write),
    .address        (reg_address),
    .data           (reg_data),
    .bist_active    (bist_active),
    .tone_mask      (cfg_tone_mask),
    .tone_bin       (cfg_tone_bin),
    .adapt          (cfg_adapt),
    .status_period  (status_period),
    .loop_gain      (cfg_loop_gain),
    .cancel_gain    (cfg_cancel_gain),
    .capture_run    (capture_run),
    .period_written (period_written),
    .refused        (config_refused),
    .busy           (config_busy)
  );

  dufur_pkt_coef #(.LANES(LANES), .DEPTH(2)) u_coef (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .packet_valid      (fifo_valid),
    .push              (coef_push),
    .push_address      (coef_push_address),
    .push_data         (coef_push_data),
    .swap_request      (swap_request),
    .reset_request     (reset_dp_request),
    .full              (staging_full),
    .empty             (staging_empty),
    .swap_busy         (swap_busy),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .coef_swap         (coef_swap),
    .coef_swap_pending (coef_swap_pending),
    .coef_pending      (coef_pending)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  dufur_pkt_status u_status (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .overrun_toggle        (overrun_toggle),
    .bad_toggle            (bad_toggle),
    .sample_lost           (sample_lost),
    .frame_dropped         (frame_dropped),
    .config_refused        (config_refused),
    .bist_refused          (bist_refused),
    .bist_busy             (bist_busy),
    .swap_request          (swap_request),
    .status_request        (status_request),
    .status_period         (status_period),
    .period_written        (period_written),
    .request_pending       (request_pending),
    .periodic_pending      (periodic_pending),
    .status_taken          (status_taken),
    .flags_sampled         (flags_sampled),
    .status_commit         (status_commit),
    .reload                (reload),
    .sticky_config_refused (sticky_config_refused),
    .sticky_bist_refused   (sticky_bist_refused),
    .lost_count            (lost_count),
    .overrun_count         (overrun_count),
    .bad_count             (bad_count),
    .dropped_count         (dropped_count)
  );

  assign status_flags = {
    1'b0,
    bist_done,
    bist_pass,
    filling,
    capture_run,
    sticky_config_refused,
    sticky_bist_refused,
    bist_request || bist_busy,
    reload,
    swap_busy || coef_swap_pending,
    coef_active
  };

  // ==========================================================================
  // Output frames
  // ==========================================================================

  dufur_pkt_framer u_framer (
    .clk                 (clk_core),
    .rst_n               (rst_frame_n),
    .phase_valid         (phase_valid),
    .phase_tone          (phase_tone),
    .phase_value         (phase_value),
    .phase_done          (phase_done),
    .phase_ctx           (phase_ctx),
    .status_due          (request_pending || periodic_pending),
    .status_taken        (status_taken),
    .flags_sampled       (flags_sampled),
    .status_commit       (status_commit),
    .status_flags        (status_flags),
    .status_tone_enable  (cfg_tone_mask),
    .status_frame_number (frame_number_latest),
    .status_lost         (lost_count),
    .status_overrun      (overrun_count),
    .status_bad          (bad_count),
    .status_dropped      (dropped_count),
    .bist_active         (bist_active),
    .link_reset_request  (reset_link_request || reset_dp_request),
    .link_reset_due      (link_reset_due),
    .ofifo_clear         (ofifo_clear),
    .frame_dropped       (frame_dropped),
    .ofifo_empty         (ofifo_empty),
    .ofifo_write_enable  (ofifo_write_enable),
    .ofifo_write_address (ofifo_write_address),
    .ofifo_write_data    (ofifo_write_data),
    .commit_gray         (commit_gray),
    .read_gray           (read_gray)
  );

  dufur_pkt_link u_link (
    .clk                (clk_host),
    .rst_n              (rst_link_n),
    .rst_stop_n         (rst_host_n),
    .commit_gray        (commit_gray),
    .read_gray          (read_gray),
    .ofifo_read_enable  (ofifo_read_enable),
    .ofifo_read_address (ofifo_read_address),
    .ofifo_read_data    (ofifo_read_data),
    .link_stop          (bist_link_stop),
    .link_stopped       (link_stopped),
    .link_data          (link_data),
    .link_valid         (link_valid)
  );

  // The frame builder's flag falls when its reset asserts, without a clock
  dufur_sync #(.WIDTH(1)) u_sync_reset_due (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_reset_due),
    .q     (link_reset_due_synced)
  );

  dufur_sync #(.WIDTH(1)) u_sync_stopped (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_stopped),
    .q     (bist_link_stopped)
  );

endmodule
