{
  "top": "jd_top",
  "files": [
    "rtl/jd_clamp_and.sv",
    "rtl/jd_clamp_or.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_sync.sv",
    "rtl/jd_sram_256x32.sv",
    "rtl/jd_sram_256x64.sv",
    "rtl/jd_sram_512x64.sv",
    "rtl/jd_stage_fifo.sv",
    "rtl/jd_stage_bank_port.sv",
    "rtl/jd_stage_code_accumulator.sv",
    "rtl/jd_stage_control.sv",
    "rtl/jd_stage_decision.sv",
    "rtl/jd_stage_input.sv",
    "rtl/jd_stage_lane.sv",
    "rtl/jd_stage_output.sv",
    "rtl/jd_stage_response_port.sv",
    "rtl/jd_stage_ring.sv",
    "rtl/jd_stage_statistic.sv",
    "rtl/jd_stage_status.sv",
    "rtl/jd_stage_update.sv",
    "rtl/jd_stage.sv",
    "rtl/jd_top_word_fifo.sv",
    "rtl/jd_top_divider.sv",
    "rtl/jd_top_stat_buffer.sv",
    "rtl/jd_top_admission.sv",
    "rtl/jd_top_builder.sv",
    "rtl/jd_top_estimate_in.sv",
    "rtl/jd_top_link_out.sv",
    "rtl/jd_top_matched_filter.sv",
    "rtl/jd_top_output.sv",
    "rtl/jd_top_power_seq.sv",
    "rtl/jd_top_ring_bypass.sv",
    "rtl/jd_top_ring_node.sv",
    "rtl/jd_top_sample_in.sv",
    "rtl/jd_top_snapshot.sv",
    "rtl/jd_top_status.sv",
    "rtl/jd_top_tap_bypass.sv",
    "rtl/jd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_tb",
    "files": [
      "tb/jd_model_pkg.sv",
      "tb/jd_stim_pkg.sv",
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=two_stage +seed=3",
      "+test=power +seed=4",
      "+test=core_reset +seed=5",
      "+test=stall +seed=6",
      "+test=weights +seed=7",
      "+test=resets +seed=8",
      "+test=few_codes +seed=9",
      "+test=saturation +seed=10",
      "+test=power_rearm +seed=11",
      "+test=snapshot_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "jd_stage"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jd_top_func4.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
