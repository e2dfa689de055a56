{
  "top": "mbf_cluster",
  "files": [
    "rtl/mbf_cluster.v",
    "rtl/mbf_align_schedule.v",
    "rtl/mbf_downlink.v",
    "rtl/mbf_line_control.v",
    "rtl/mbf_pair_combiner.v",
    "rtl/mbf_bank.v",
    "rtl/mbf_uplink.v",
    "rtl/mbf_tile.v",
    "rtl/mbf_clock_mux.v",
    "rtl/mbf_reset_sync.v",
    "rtl/mbf_reset_register.v",
    "rtl/mbf_elastic_buffer.v",
    "rtl/mbf_sync2.v",
    "rtl/mbf_frame_aligner.v",
    "rtl/mbf_tile_config.v",
    "rtl/mbf_delay_table.v",
    "rtl/mbf_delay_lines.v",
    "rtl/mbf_clock_gate.v",
    "rtl/mbf_tap_select.v",
    "rtl/mbf_interpolator.v",
    "rtl/mbf_subaperture_adder.v",
    "rtl/mbf_golay_correlator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "LCLK0",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "LCLK1",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "LCLK2",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "LCLK3",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_cluster_tb",
    "files": [
      "tb/mbf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden/params.hex",
      "tests/cases/golden/lanes.hex",
      "tests/cases/golden/downlink.hex",
      "tests/cases/golden/uplink.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=downlink",
      "+test=stopped_lane",
      "+test=saturation",
      "+test=golden",
      "+test=late_lane",
      "+test=rejoin",
      "+test=short_stop",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbf_cluster/config.mk",
    "sdc": [
      "constraints/mbf_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
