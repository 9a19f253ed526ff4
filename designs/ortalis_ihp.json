{
  "top": "ortalis_cal",
  "files": [
    "rtl/ortalis_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ortalis_access.sv",
    "rtl/ortalis_cal.sv",
    "rtl/ortalis_correct.sv",
    "rtl/ortalis_estimate.sv",
    "rtl/ortalis_fabric.sv",
    "rtl/ortalis_output.sv",
    "rtl/ortalis_predict.sv",
    "rtl/ortalis_registers.sv",
    "rtl/ortalis_schedule.sv",
    "rtl/ortalis_update.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 5.464,
      "target_ns": 5.464
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ortalis_tb",
    "files": [
      "model/ortalis_model.sv",
      "tb/adc_stimulus_pkg.sv",
      "tb/ortalis_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=settings +seed=3",
      "+test=backpressure +seed=4",
      "+test=o1 +seed=5",
      "+test=o2 +seed=6",
      "+test=o3 +seed=7",
      "+test=l1 +seed=8",
      "+test=l2 +seed=9",
      "+test=l3 +seed=10",
      "+test=mixed +seed=11",
      "+test=testmode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ortalis_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/ortalis_ihp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}