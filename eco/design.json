{
  "top": "pcu",
  "files": [
    "build/pcu_eco/source/rtl/pcu_tables_pkg.sv",
    "build/pcu_eco/source/rtl/pcu.sv",
    "build/pcu_eco/source/rtl/pcu_ahb.sv",
    "build/pcu_eco/source/rtl/pcu_binder.sv",
    "build/pcu_eco/source/rtl/pcu_bist.sv",
    "build/pcu_eco/source/rtl/pcu_cdc_config.sv",
    "build/pcu_eco/source/rtl/pcu_clock_gate.sv",
    "build/pcu_eco/source/rtl/pcu_cordic.sv",
    "build/pcu_eco/source/rtl/pcu_delay_line.sv",
    "build/pcu_eco/source/rtl/pcu_est_channel.sv",
    "build/pcu_eco/source/rtl/pcu_est_context.sv",
    "build/pcu_eco/source/rtl/pcu_est_datapath.sv",
    "build/pcu_eco/source/rtl/pcu_est_engine.sv",
    "build/pcu_eco/source/rtl/pcu_est_queue.sv",
    "build/pcu_eco/source/rtl/pcu_est_sincos.sv",
    "build/pcu_eco/source/rtl/pcu_estimator.sv",
    "build/pcu_eco/source/rtl/pcu_event_counter.sv",
    "build/pcu_eco/source/rtl/pcu_fir.sv",
    "build/pcu_eco/source/rtl/pcu_front.sv",
    "build/pcu_eco/source/rtl/pcu_input.sv",
    "build/pcu_eco/source/rtl/pcu_lane.sv",
    "build/pcu_eco/source/rtl/pcu_output.sv",
    "build/pcu_eco/source/rtl/pcu_pair_test.sv",
    "build/pcu_eco/source/rtl/pcu_record_read.sv",
    "build/pcu_eco/source/rtl/pcu_records.sv",
    "build/pcu_eco/source/rtl/pcu_report_fifo.sv",
    "build/pcu_eco/source/rtl/pcu_reset_sync.sv",
    "build/pcu_eco/source/rtl/pcu_sram_256x48.sv",
    "build/pcu_eco/source/rtl/pcu_sram_256x64.sv",
    "build/pcu_eco/source/rtl/pcu_sum.sv",
    "build/pcu_eco/source/rtl/pcu_sync.sv"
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
      "build/pcu_eco/source/tb/sg13g2_slgcp_1.sv",
      "build/pcu_eco/source/tb/pcu_tb.sv"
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
