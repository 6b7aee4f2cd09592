{
  "top": "pseq",
  "files": [
    "rtl/pseq_sync.sv",
    "rtl/pseq_reset_sync.sv",
    "rtl/pseq_clock_gate.sv",
    "rtl/pseq_sram_1024x64.sv",
    "rtl/pseq_sram_256x32.sv",
    "rtl/pseq_sram_2p_512x32.sv",
    "rtl/pseq_host_link.sv",
    "rtl/pseq_host_engine.sv",
    "rtl/pseq_vector_memory.sv",
    "rtl/pseq_record_fetch.sv",
    "rtl/pseq_dict_group.sv",
    "rtl/pseq_drive_out.sv",
    "rtl/pseq_expect_align.sv",
    "rtl/pseq_compare.sv",
    "rtl/pseq_fail_counters.sv",
    "rtl/pseq_fail_log.sv",
    "rtl/pseq_edge_pipe.sv",
    "rtl/pseq_mbist.sv",
    "rtl/pseq_tap.sv",
    "rtl/pseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pat_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_clk",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "pat_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pseq_tb",
    "files": [
      "model/pseq_model_pkg.sv",
      "tb/pseq_bench_pkg.sv",
      "tb/pseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=records",
      "+test=burst",
      "+test=stream",
      "+test=host_reset",
      "+test=pat_reset",
      "+test=resets",
      "+test=compare",
      "+test=tap",
      "+test=scan_hold",
      "+test=drain,port_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pseq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pseq_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
