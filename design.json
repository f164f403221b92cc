{
  "top": "unwrap",
  "files": [
    "rtl/unwrap_pkg.sv",
    "rtl/unwrap_dct_pkg.sv",
    "rtl/unwrap_eigen_pkg.sv",
    "rtl/unwrap_stencil_pkg.sv",
    "rtl/unwrap_vector_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/unwrap_bank.sv",
    "rtl/unwrap_xbar.sv",
    "rtl/unwrap_delay_line.sv",
    "rtl/unwrap_dct_delay.sv",
    "rtl/unwrap_dct_swap.sv",
    "rtl/unwrap_dct_butterfly.sv",
    "rtl/unwrap_dct_multiplier.sv",
    "rtl/unwrap_dct_odd_sum.sv",
    "rtl/unwrap_dct.sv",
    "rtl/unwrap_eigen.sv",
    "rtl/unwrap_lane.sv",
    "rtl/unwrap_divider.sv",
    "rtl/unwrap_seq.sv",
    "rtl/unwrap_ingress.sv",
    "rtl/unwrap_stencil.sv",
    "rtl/unwrap_vector_scale.sv",
    "rtl/unwrap_vector_update.sv",
    "rtl/unwrap_vector_dot.sv",
    "rtl/unwrap_vector.sv",
    "rtl/unwrap_egress.sv",
    "rtl/unwrap.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "unwrap_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/unwrap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases/cases",
      "build/cases/extra_cases",
      "build/cases/region_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/cases/cases",
      "+test=stalls +seed=1 +cases=build/cases/cases",
      "+test=stalls +seed=2 +cases=build/cases/cases",
      "+test=limits +cases=build/cases/cases",
      "+test=malformed +cases=build/cases/cases",
      "+test=weights +cases=build/cases/cases",
      "+test=half_turn +cases=build/cases/cases",
      "+test=reset +cases=build/cases/cases",
      "+test=idle +seed=1 +cases=build/cases/cases",
      "+test=idle +seed=2 +cases=build/cases/cases",
      "+test=half_turn +cases=build/cases/extra_cases/arithmetic",
      "+test=stalls +seed=1 +cases=build/cases/region_cases/region_count"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unwrap_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
