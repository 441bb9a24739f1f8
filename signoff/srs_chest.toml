# ==============================================================================
# srs_chest.toml    Sign-off configuration of the top
# ==============================================================================

include  = "signoff/srs_chest.limits.toml"
design   = "designs/srs_chest.json"
patience = 4

[files]
synth = "build/srs_chest/synth.v"
odb   = "build/srs_chest/final.odb"
gds   = "build/srs_chest/final.gds"

# ------------------------------------------------------------------------------
# Scan, stitched in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by the project's database scripts after placement; they also drive the tiles' scan inputs, which the RTL ties low, so those are held low for the functional comparison"

[[mode]]
name = "func"
sdc  = ["flow/srs_chest/srs_chest.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/srs_chest/srs_chest.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "srs_tile"
lef  = "build/srs_tile/views/srs_tile.lef"
gds  = "build/srs_tile/final.gds"
lib  = { slow = "build/srs_tile/views/srs_tile_slow.lib", fast = "build/srs_tile/views/srs_tile_fast.lib", typical = "build/srs_tile/views/srs_tile_typical.lib" }
report = "build/signoff_run/srs_tile/report.json"

# ------------------------------------------------------------------------------
# The tile's derate, carried by its views
# ------------------------------------------------------------------------------

[timing]
depth_derates = "the tile's Liberty views carry the tile's own sign-off derate (5% on cells and nets): each check arc reads as the tile's sign-off implies and each delay arc holds the latest derated delay (scripts/views_derate.tcl; scripts/liberty_ports.py reads every compared arc within 0.5 ps of the tile's sign-off run), so the top's constraints give the srs_tile cell no further late derate (1.00) and an early derate of 0.95 / 1.05, which turns that latest delay into the tile's earliest"

# ------------------------------------------------------------------------------
# Drivers and loads of the ports that the locked budgets leave out
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports in shift, from the tester's pins at 100 MHz
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Clock and reset crossings (plan, sections "Clocks" and "Resets"; interface
# specification, section 5)
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.req_level", "u_reg_bank.ack_level"]
reason = "the register port's four-phase handshake: each level enters the other domain through a two-stage srs_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.wdata_held", "u_cfg_port.we_held", "u_cfg_port.addr_held"]
reason = "held buses of the register port, stable while req_level is high; the register bank takes them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.rdata_held"]
reason = "read data held while ack_level is high; the register port loads cfg_rdata only on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
reason = "both resets assert asynchronously and release through two-stage reset synchronizers (u_reset_core, u_reset_core_cfg, u_reset_core_packer, u_reset_cfg)"
