{
  "top": "dufur_chip",
  "files": [
    "rtl/dufur_pkg.sv",
    "rtl/dufur_canceller.sv",
    "rtl/dufur_capture.sv",
    "rtl/dufur_channelizer.sv",
    "rtl/dufur_chip.sv",
    "rtl/dufur_chn_branch_sum.sv",
    "rtl/dufur_chn_forward.sv",
    "rtl/dufur_chn_lane.sv",
    "rtl/dufur_chn_sample_write.sv",
    "rtl/dufur_chn_sequencer.sv",
    "rtl/dufur_clock_gate.sv",
    "rtl/dufur_clock_mux.sv",
    "rtl/dufur_clock_reset.sv",
    "rtl/dufur_cnl_issue.sv",
    "rtl/dufur_cnl_weights.sv",
    "rtl/dufur_core.sv",
    "rtl/dufur_direct_accumulator.sv",
    "rtl/dufur_direct_bins.sv",
    "rtl/dufur_direct_control.sv",
    "rtl/dufur_direct_slots.sv",
    "rtl/dufur_direct_store.sv",
    "rtl/dufur_fft.sv",
    "rtl/dufur_fft_bank.sv",
    "rtl/dufur_fft_butterfly.sv",
    "rtl/dufur_fft_combine.sv",
    "rtl/dufur_fft_control.sv",
    "rtl/dufur_fft_multiplier.sv",
    "rtl/dufur_fft_output.sv",
    "rtl/dufur_fft_program.sv",
    "rtl/dufur_fft_twiddle.sv",
    "rtl/dufur_mbist.sv",
    "rtl/dufur_packet.sv",
    "rtl/dufur_pkt_coef.sv",
    "rtl/dufur_pkt_config.sv",
    "rtl/dufur_pkt_decoder.sv",
    "rtl/dufur_pkt_fifo.sv",
    "rtl/dufur_pkt_framer.sv",
    "rtl/dufur_pkt_link.sv",
    "rtl/dufur_pkt_receiver.sv",
    "rtl/dufur_pkt_status.sv",
    "rtl/dufur_reset_sync.sv",
    "rtl/dufur_sram_1p_256x64.sv",
    "rtl/dufur_sram_2p_256x16.sv",
    "rtl/dufur_sram_2p_256x32.sv",
    "rtl/dufur_sync.sv",
    "rtl/dufur_tlp_cordic.sv",
    "rtl/dufur_tlp_latency_check.sv",
    "rtl/dufur_tone_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dufur_tb",
    "files": [
      "tb/dufur_tb_adc_driver.sv",
      "tb/dufur_tb_host_driver.sv",
      "tb/dufur_tb_link_monitor.sv",
      "tb/dufur_tb_scoreboard.sv",
      "tb/dufur_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_tones",
      "+test=idle",
      "+test=bist",
      "+test=cold_start",
      "+test=resets",
      "+test=enables",
      "+test=traffic",
      "+test=bist_refused",
      "+test=saturation",
      "+test=test_mode",
      "+test=direct_bin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dufur.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dufur_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_updates_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
