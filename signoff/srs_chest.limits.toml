# ==============================================================================
# srs_chest.limits.toml    Sign-off limits of the top
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 36000

# Top share of the 3% rail budget
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Port budgets, both directions of each interface
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Throughput, six taps, from the workload run, two lanes per tile
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_port_cycles"
max    = 27000

# ------------------------------------------------------------------------------
# Outline at RTL freeze: tiles, channels of at most 12 um and both bands
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 91500
