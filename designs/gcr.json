{
  "top": "gcr",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gcr_tb",
    "files": ["tb/gcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=format",
      "+test=hazard",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=heavy_light +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=axi +seed=6",
      "+test=workload",
      "+test=unmapped +seed=7",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcr_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "gcr_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/gcr/config.mk", "sdc": ["constraints/gcr_func.sdc"]},
  "goal": {"figure": "span_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
