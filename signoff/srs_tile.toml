# ==============================================================================
# srs_tile.toml    Sign-off configuration of the tile
# ==============================================================================

include = "signoff/srs_tile.limits.toml"
design  = "designs/srs_tile.json"

[files]
synth = "build/srs_tile/synth.v"
odb   = "build/srs_tile/final.odb"
gds   = "build/srs_tile/final.gds"

# ------------------------------------------------------------------------------
# Scan, stitched in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by the project's database scripts after placement"

[[mode]]
name = "func"
sdc  = ["flow/srs_tile/srs_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/srs_tile/srs_tile.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the tile, derived from the top's floorplan (plan, section 8)
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "rd_data*"
input_ns = [0.145, 0.245]

[[timing.port]]
name     = ["basis_i*", "basis_q*", "sample_valid", "cand_first", "cand_last", "update_mode*",
            "best_strobe", "tap_write", "ring_ptr*", "gain_sel*"]
input_ns = [0.025, 0.150]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode", "scan_in*"]
input_ns = [0.025, 0.300]

[[timing.port]]
name      = ["wr_data*", "wr_valid", "best_ack", "scan_out*"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["tile_sum*", "tile_sum_valid", "gain_data*"]
output_ns = [0.0, 0.350]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port is kept so that every partition has the same test interface"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Verilator puts both arms of a ternary on the condition's line, so these texts
# leave out the four covered arms of normal narrowing as well.
[[coverage.exclude]]
module = "srs_lane"
text   = ["? correlation_round_i[CORR_W-1:0]", "? correlation_round_q[CORR_W-1:0]",
          "? magnitude_round_i[MAG_W-1:0]", "? magnitude_round_q[MAG_W-1:0]"]
reason = "unreachable saturation: a candidate pass adds 64 products of a 16-bit sample and a 10-bit basis, so the accumulator stays within 2^31 in magnitude, and rounding gives at most 2^22 for the 24-bit correlation and 2^14 for the 16-bit magnitude"
