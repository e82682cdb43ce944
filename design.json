{
  "top": "kpd",
  "files": [
    "rtl/kpd_pkg.sv",
    "rtl/kpd_reset_sync.sv",
    "rtl/kpd_clock_gate.sv",
    "rtl/kpd_sram.sv",
    "rtl/kpd_ingress.sv",
    "rtl/kpd_booth_encoder.sv",
    "rtl/kpd_carry_save_tree.sv",
    "rtl/kpd_dot_product.sv",
    "rtl/kpd_head_array.sv",
    "rtl/kpd_requant.sv",
    "rtl/kpd_softmax.sv",
    "rtl/kpd_best_eight.sv",
    "rtl/kpd_select.sv",
    "rtl/kpd_sample_lane.sv",
    "rtl/kpd_sampler.sv",
    "rtl/kpd_descriptor.sv",
    "rtl/kpd_egress.sv",
    "rtl/kpd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kpd_tb",
    "files": ["tb/kpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +stall_cycles=46000 +stall_band=1",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=settings",
      "+test=weights",
      "+test=reset",
      "+test=reset +seed=3",
      "+test=truncate",
      "+test=corners",
      "+test=halfload",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpd_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/kpd.sdc"]},
  "goal": {"figure": "bench_cell_cycles", "claimed": 516},
  "lineage": {"kind": "own", "documents": []}
}
