# ==============================================================================
# srs_tile.limits.toml    Sign-off limits of the tile
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000

# Tile share of the 3% rail budget
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Outline at RTL freeze: 58% starting utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 7000
