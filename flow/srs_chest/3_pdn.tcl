# =============================================================================
# 3_pdn.tcl    Top power grid: M8 and M9 mesh, tile and SRAM grids
# =============================================================================

source flow/common/platform.tcl
source flow/srs_chest/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions
# -----------------------------------------------------------------------------

# M5 repeats every column, so that one pair stands in the middle of each
# channel's cell strip, between its register files and its tile.
set site          [[$db findMaster $tap_master] getSite]
set site_width    [expr {double([$site getWidth]) / $dbu}]
set tile_width    [expr {double([[$db findMaster srs_tile] getWidth]) / $dbu}]
set sram_width    [expr {double([[$db findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set channel_width [expr {$channel_sites * $site_width}]
set column_pitch  [expr {$channel_width + $tile_width}]

lassign $strap_m5 m5_width m5_spacing
set m5_pitch      [expr {$column_pitch / $strap_m5_per_column}]
set strip_centre  [expr {$channel_width - ($channel_width - $sram_width) / 2}]
set m5_offset     [expr {fmod($strip_centre - $m5_width - $m5_spacing / 2, $m5_pitch)}]
puts [format "pdn: M5 pairs every %.4f um from %.4f um" $m5_pitch $m5_offset]

# -----------------------------------------------------------------------------
# Core grid: rails, M5, and the M8 and M9 mesh
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
lassign $strap_m8 width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m9 width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack passes V6, whose cuts must stand 45 nm apart, and its rows are
# capped so that its M6 landing stays under M6's largest width
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Tiles: M7 straps down to their M6 supply pins
# -----------------------------------------------------------------------------

define_pdn_grid -name tile -macro -cells srs_tile -voltage_domains CORE -grid_over_boundary

lassign $strap_m7_tile width spacing pitch offset
add_pdn_stripe -grid tile -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid tile -layers {M7 M8}

# -----------------------------------------------------------------------------
# Register files: M5 straps across their M4 rails
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_boundary

lassign $strap_m5_sram width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_max_rows

pdngen

save_stage $build/3_pdn.odb
