{
  "top": "icd_engine",
  "files": [
    "rtl/icd_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/update_unit.sv",
    "rtl/engine_control.sv",
    "rtl/band_in_port.sv",
    "rtl/band_out_port.sv",
    "rtl/band_store.sv",
    "rtl/band_bank.sv",
    "rtl/coef_port.sv",
    "rtl/column_store.sv",
    "rtl/column_buffer.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_reduction.sv",
    "rtl/prior_unit.sv",
    "rtl/voxel_store.sv",
    "rtl/vox_in_port.sv",
    "rtl/vox_out_port.sv",
    "rtl/clock_gate.sv",
    "rtl/icd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icd_engine_tb",
    "files": [
      "tb/bank_monitor_pkg.sv",
      "tb/icd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=random +seed=2",
      "+test=stalls +case=small,r4_saturation,r13_ties +seed=5",
      "+test=stalls +case=workload +seed=3",
      "+test=cases +case=small",
      "+test=cases +case=r1_bases",
      "+test=cases +case=r4_saturation",
      "+test=cases +case=r4_positive",
      "+test=cases +case=r5_curvature,r7_prior,r13_ties",
      "+test=gaps +case=resets",
      "+test=registers +case=small",
      "+test=resets +case=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sv_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
