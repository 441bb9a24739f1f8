{
  "top": "srs_tile",
  "files": ["rtl/srs_pkg.sv", "rtl/srs_clock_gate.sv", "rtl/srs_lane.sv", "rtl/srs_antenna_regs.sv", "rtl/srs_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.904, "target_ns": 0.904}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "srs_tile_tb", "files": ["tb/srs_tile_tb.sv"], "inc": [], "data": [], "seconds": 10,
            "plusargs": ["+test=datapath", "+test=datapath +seed=2", "+test=gaps", "+test=corner", "+test=reset"]},
  "spec": "doc/plan.rst",
  "model": "model/srs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/srs_tile/config.mk", "sdc": ["flow/srs_tile/srs_tile.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
