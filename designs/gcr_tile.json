{
  "top": "gcr_tile",
  "files": ["rtl/gcr_clock_gate.sv", "rtl/gcr_tile_root.sv", "rtl/gcr_tile_divide.sv", "rtl/gcr_tile_lane.sv", "rtl/gcr_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gcr_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/gcr_clocks.sv", "rtl/gcr_regs.sv", "rtl/gcr_seg_in.sv", "rtl/gcr_setup.sv", "rtl/gcr_sequencer.sv",
      "rtl/gcr_accum_slice.sv", "rtl/gcr_accum.sv", "rtl/gcr_sram_2p_256x32.sv", "rtl/gcr_bin_buffer.sv",
      "rtl/gcr_resolve.sv", "rtl/gcr_passthru.sv", "rtl/gcr.sv", "tb/gcr_tb.sv"
    ],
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/gcr_tile/config.mk", "sdc": ["constraints/gcr_tile_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
