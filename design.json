{
  "top": "cpmd",
  "files": [
    "rtl/cpmd_pkg.sv",
    "rtl/cpmd.sv",
    "rtl/cpmd_acs_array.sv",
    "rtl/cpmd_apb_regs.sv",
    "rtl/cpmd_apriori_store.sv",
    "rtl/cpmd_boundary_store.sv",
    "rtl/cpmd_branch_metric.sv",
    "rtl/cpmd_clock_gate.sv",
    "rtl/cpmd_control.sv",
    "rtl/cpmd_core_status.sv",
    "rtl/cpmd_engine.sv",
    "rtl/cpmd_engine_port.sv",
    "rtl/cpmd_engine_sequencer.sv",
    "rtl/cpmd_exchange.sv",
    "rtl/cpmd_frontend_dp.sv",
    "rtl/cpmd_mem_apriori.sv",
    "rtl/cpmd_mem_sample.sv",
    "rtl/cpmd_mem_wide.sv",
    "rtl/cpmd_metric_norm.sv",
    "rtl/cpmd_pn_table.sv",
    "rtl/cpmd_read_hold.sv",
    "rtl/cpmd_reduction.sv",
    "rtl/cpmd_reest_step.sv",
    "rtl/cpmd_reest_update.sv",
    "rtl/cpmd_reestimator.sv",
    "rtl/cpmd_reset_sync.sv",
    "rtl/cpmd_rx_link.sv",
    "rtl/cpmd_sample_store.sv",
    "rtl/cpmd_sample_writer.sv",
    "rtl/cpmd_scheduler.sv",
    "rtl/cpmd_sync_bit.sv",
    "rtl/cpmd_tx_lane.sv",
    "rtl/cpmd_tx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpmd_tb",
    "files": [
      "model/cpmd_model_pkg.sv",
      "model/cpmd_wavegen_pkg.sv",
      "tb/cpmd_tb_pkg.sv",
      "tb/cpmd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=early_stop",
      "+test=backpressure",
      "+test=min_credit",
      "+test=cut_frame",
      "+test=apb_config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=link_reset",
      "+test=slow_decoder",
      "+test=slot_reuse",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpmd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpmd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
