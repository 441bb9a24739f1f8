# =============================================================================
# settings.tcl    Tile floorplan, placement and scan settings
# =============================================================================

set design_name          srs_tile
set sdc_file             flow/srs_tile/srs_tile.sdc

# At most this share of the synthesized cells may be SLVT
set max_slvt_share       0.32

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Start utilization counts the synthesized cells and the scan swap's growth
set core_utilization     0.58
set aspect_ratio         1.6
set site_name            asap7sc7p5t
set core_margin_x        0.864
set core_margin_y        1.08

# Die width in steps of 8 sites (12 M3 and 9 M5 pitches), height in steps of
# 8 rows (45 M4 pitches), so that the M4 pins stay on track when the top
# mirrors the tile.
set width_step           0.432
set height_step          2.16

set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# SRAM A stands flush with the tile's south edge and SRAM B on top of it, both
# mirrored to face east across 3.6 um of cells, so rdata_out[i] of each lies
# 0.06 + 0.144 i um above the macro's origin. SRAM k carries rd_data from bit
# sram_read_base(k) up.
set pin_layer            M4
set pin_width            0.024
set pin_length           0.192
set sram_width           8.36
set sram_height          33.6
set sram_gap             3.6
set sram_pin_offset      0.06
set sram_pin_pitch       0.144
set sram_read_base       {0 64}

# Controls and outputs share the band above the SRAM pair, first port at the
# top and each bus from its highest bit down
set pin_band_gap         1.0
set west_pin_order       {clk_core rst_n basis_i basis_q sample_valid cand_first cand_last
                          update_mode best_strobe tap_write ring_ptr gain_sel
                          scan_en test_mode scan_in}
set east_pin_order       {wr_data wr_valid tile_sum tile_sum_valid best_ack gain_data scan_out}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set rail_width           0.018
set rail_pitch           0.54
set strap_m5             {0.12 0.072 5.4 0.300}
set strap_m6             {0.288 0.096 5.4 0.513}

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------

set min_routing_layer    M2
set max_routing_layer    M6
set min_clock_layer      M4
set place_density        0.66

# Global route keeps a quarter of each layer's tracks free, as the platform
set routing_adjustment   0.25

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um, so the estimate is taken from M5.
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L

# Hold keeps 5 ps inside the tile for flat timing at the top, and 5 ps for
# the step from estimated to extracted parasitics. Setup keeps 10 ps, because
# the first two routings lost 6 to 7 ps between global route and sign-off.
set setup_margin         10
set hold_margin          10

# Slew and capacitance repair at global route keeps 10% below the limits,
# because a port buffer's net read 323 ps after extraction against 320
set slew_margin          10

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# Each Vt flavour fills beside its own kind (implant), so each has its fillers
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules     $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains          4
set scan_enable          scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
# Flops that stay out of the chains (none in the tile)
set scan_exclude         {}

# -----------------------------------------------------------------------------
# Register clones
# -----------------------------------------------------------------------------

# Leaf sinks of a register through buffers and inverters, as the fanout check
# counts them. A tile input port is held to the same limit, because its
# loads count toward the top's feeder register.
set clone_limit          16
set clone_port_limit     16
