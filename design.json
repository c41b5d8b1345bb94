{
  "top": "pcu",
  "files": [
    "rtl/pcu_tables_pkg.sv",
    "rtl/pcu.sv",
    "rtl/pcu_ahb.sv",
    "rtl/pcu_binder.sv",
    "rtl/pcu_bist.sv",
    "rtl/pcu_cdc_config.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_cordic.sv",
    "rtl/pcu_delay_line.sv",
    "rtl/pcu_est_channel.sv",
    "rtl/pcu_est_context.sv",
    "rtl/pcu_est_datapath.sv",
    "rtl/pcu_est_engine.sv",
    "rtl/pcu_est_queue.sv",
    "rtl/pcu_est_sincos.sv",
    "rtl/pcu_estimator.sv",
    "rtl/pcu_event_counter.sv",
    "rtl/pcu_fir.sv",
    "rtl/pcu_front.sv",
    "rtl/pcu_input.sv",
    "rtl/pcu_lane.sv",
    "rtl/pcu_output.sv",
    "rtl/pcu_pair_test.sv",
    "rtl/pcu_record_read.sv",
    "rtl/pcu_records.sv",
    "rtl/pcu_report_fifo.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_sram_256x48.sv",
    "rtl/pcu_sram_256x64.sv",
    "rtl/pcu_sum.sv",
    "rtl/pcu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 6.1094,
      "target_ns": 6.1094
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "tb/sg13g2_slgcp_1.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=rate",
      "+test=overflow",
      "+test=pair_update",
      "+test=gaps",
      "+test=sample_reset",
      "+test=fabric_reset",
      "+test=first_access",
      "+test=bist",
      "+test=lanes",
      "+test=crowd"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
