{
  "top": "srs_chest",
  "files": ["rtl/srs_pkg.sv", "rtl/srs_tables_pkg.sv", "rtl/srs_clock_gate.sv", "rtl/srs_sync.sv", "rtl/srs_reset_sync.sv",
            "rtl/srs_lane.sv", "rtl/srs_antenna_regs.sv", "rtl/srs_tile.sv",
            "rtl/srs_resid_ram.sv", "rtl/srs_wport_mux.sv", "rtl/srs_basis_gen.sv", "rtl/srs_feeder.sv",
            "rtl/srs_argmax.sv", "rtl/srs_loop_monitor.sv", "rtl/srs_sequencer.sv",
            "rtl/srs_cmac.sv", "rtl/srs_recip.sv", "rtl/srs_ldl_solver.sv",
            "rtl/srs_spectra_fill.sv", "rtl/srs_est_packer.sv", "rtl/srs_cfg_port.sv", "rtl/srs_reg_bank.sv",
            "rtl/srs_chest.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.904, "target_ns": 0.904},
             {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "srs_chest_tb", "files": ["tb/srs_chest_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30,
            "plusargs": ["+test=workload", "+test=continuous", "+test=reset_core", "+test=reset_cfg",
                         "+test=reg_reset", "+test=stall", "+test=backpressure", "+test=record_wait",
                         "+test=test_reset", "+test=config", "+test=framing",
                         "+test=min_reset +verilator+rand+reset+2 +verilator+seed+7"]},
  "spec": "doc/plan.rst",
  "model": "model/srs_model.py",
  "macros": ["fakeregfile_128x64", "srs_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/srs_chest/config.mk", "sdc": ["flow/srs_chest/srs_chest.sdc"]},
  "goal": {"figure": "bench_port_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
