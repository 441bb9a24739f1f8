# ==============================================================================
# srs_tile.toml    Sign-off configuration of the tile
# ==============================================================================

include = "signoff/srs_tile.limits.toml"
design  = "designs/srs_tile.json"

[files]
synth = "build/srs_tile/synth.v"
odb   = "build/srs_tile/final.odb"
gds   = "build/srs_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/srs_tile/srs_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/srs_tile/srs_tile.sdc"]
