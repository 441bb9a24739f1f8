# =============================================================================
# settings.tcl    Top floorplan, power, placement and scan settings
# =============================================================================

set design_name          srs_chest
set sdc_file             flow/srs_chest/srs_chest.sdc

# Tile views: abstract LEF and one Liberty file per corner
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views         $::env(TILE_VIEWS)
} else {
  set tile_views         build/srs_chest/tile
}
set tile_lef             $tile_views/srs_tile.lef
set tile_liberty_slow    $tile_views/srs_tile_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name            asap7sc7p5t
set core_margin_x        0.864
set core_margin_y        1.08

# Tiles by row, west to east. The south row is mirrored about the
# horizontal axis so that its outputs face the south band.
set tile_instance        u_tile_%d
set north_tiles          {0 1 2 3}
set south_tiles          {4 5 6 7}

# Register files of tile t: SRAM A serves rd_data[63:0], SRAM B rd_data[127:64]
set sram_instance        {u_ram_a_%d/u_regfile u_ram_b_%d/u_regfile}
set sram_first_pin       {rd_data[0] rd_data[64]}

# Channel west of every tile, the west band too: 222 sites, under the
# 12 um limit, hold the 8.36 um register file and 3.6 um of cells.
set channel_sites        222
# Routing channel between the rows, in rows
set row_gap_rows         44
# Strip east of the last column, for the east tiles' outputs, in sites
set east_strip_sites     160
# Bands hold their cells at this utilization. The south band takes at least
# 74 rows (20 um), for the south returns, tile sums and gain data that run
# west along it to the channels.
set band_utilization     0.53
set south_band_rows      74

# Keep-outs around the macros, so that no cell touches their obstructions
set macro_halo_x         0.216
set macro_halo_y         0.27

set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
# Six M4 or M5 tracks between pins, so that the buses fan out on both sides
set pin_spacing          0.288

# Fractions of the south edge, west to east
set south_pin_groups {
  test     {0.06 0.36} {scan_en test_mode scan_in* scan_out*}
  clocks   {0.42 0.56} {clk_core clk_cfg rst_core_n rst_cfg_n}
  register {0.62 0.94} {cfg_*}
}

# -----------------------------------------------------------------------------
# Placement regions
# -----------------------------------------------------------------------------

# Cells go north by these name patterns (regular expressions, brackets
# unescaped): the solver, packer and fill, the north feeders and return
# registers, the north row's half of the argmax tree (band sums 0 and 1, row
# sum 0), the solver's tap read registers and the core reset synchronizer,
# whose output gates the handshakes on the west and east edges. Logic
# follows the registers it feeds, and every other cell goes south.
set north_cells {
  {^u_(solver|est_packer|spectra_fill|reset_core)/}
  {^u_(feeder|wport)_[0-3]/}
  {^u_argmax/band_(sum\[([0-9]|[1-6][0-9])|valid\[[01])\]}
  {^u_argmax/row_(sum\[([0-9]|[12][0-9]|3[0-5])|valid\[0)\]}
  {^tap_}
}
set south_cells {
  {^u_(sequencer|basis_gen|loop_monitor|cfg_port|reg_bank|reset_cfg|reset_core_cfg)/}
  {^u_(feeder|wport)_[4-7]/}
  {^u_argmax/(band_(sum|valid)|row_(sum|valid)|cross|total|compare|candidate|best|have)}
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set rail_width           0.018
set rail_pitch           0.54
# Width and spacing, in um. M5 pairs repeat eight times a column.
set strap_m5             {0.12 0.072}
set strap_m5_per_column  8
# Width, spacing, pitch and offset, in um
set strap_m5_sram        {0.12 0.072 2.16 0.9}
set strap_m7_tile        {0.544 0.224 5.4 1.0}
set strap_m8             {1.6 0.8 10.8 2.0}
set strap_m9             {1.6 0.8 10.8 2.0}
set cut_pitch_m6_m7      0.078
set cut_pitch_m8_m9      0.114
# Rows of cuts in the stack from M5 to M8. Across a 1.6 um M8 strap the
# stack's M6 landing was 1.536 um tall, over M6's largest width of 640 nm
# (369 markers at top sign-off 1), and its V7 array ran to the end of its
# M7 landing (123 enclosure markers). Six rows make the M6 landing 0.444 um.
set stack_max_rows       6

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------

set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4
set place_density        0.65

# Each tile's write data, sums and gain data leave its east edge near the
# band and turn from the channel into the band. After the first top route,
# 93% of the detailed route's markers lay within 12 um of these six mouths,
# where the band's first rows held cells. A hard placement blockage over
# the band at each mouth keeps cells out: it reaches this far west of the
# channel, east of it and into the band, in um.
set mouth_keepout        {6.0 6.0 6.0}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable          scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
# Chains 0 to 15 on clk_core, each through two tile chains; chain 16 on clk_cfg
set scan_core_chains     16
set scan_cfg_chain       16
set tile_scan_chains     4
# Synchronizer flops stay out of the chains: every srs_reset_sync is named
# u_reset_*, every srs_sync u_*_sync
set scan_exclude         {u_reset_*/* */u_*_sync/*}

# -----------------------------------------------------------------------------
# Back end
# -----------------------------------------------------------------------------

# From the clock tree on, the stages time the routed tile, whose views carry
# its own insertion delay
if {[info exists ::env(TILE_ROUTED_VIEWS)]} {
  set tile_routed_views  $::env(TILE_ROUTED_VIEWS)
} else {
  set tile_routed_views  build/srs_tile/views
}

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um, so the estimate is taken from M5.
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
# Trunk buffers, and a root buffer behind each clock gate. The builder
# skips a net whose driver is one of its own buffers (CTS-0105), so the
# gate's root buffer is not in its list.
set clock_trunk_buffer   BUFx16f_ASAP7_75t_L
set clock_gate_root      BUFx10_ASAP7_75t_L
set clock_wire_limit     100

# The tree builder would put the register files on the tiles' macro tree, so
# their clock pins are left out of it and hung on the register tree later,
# each file behind a buffer of its own. Clocked early, they give their 50 ps
# of hold to the top's write and address paths.
set sram_master          fakeregfile_128x64
set sram_clock_pins      {rclk wclk}
set sram_clock_buffer    BUFx12f_ASAP7_75t_L
set sram_clock_lead      50

# Hold keeps 10 ps for the step from estimated to extracted parasitics
set setup_margin         0
set hold_margin          10
set slew_margin          10

# The tiles leave M2 to M6 only to the 12 um channels, the row gap and the
# bands. With a quarter of each layer kept free, as in the tile, global
# routing overflowed by 6,800 in the channels and did not converge, and
# with a tenth it converged with no overflow.
set routing_adjustment   0.10

set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules     $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# M8 and M9 carry only the grid and have no resistance in the platform,
# which stops the drop analysis. Values from the extraction rules, kohm/um.
set supply_layer_rc      {M8 8.4e-3 M9 8.9e-3}
