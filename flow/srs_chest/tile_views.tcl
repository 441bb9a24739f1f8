# =============================================================================
# tile_views.tcl    Tile abstract and timing model, one corner
# =============================================================================

source flow/common/platform.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(TILE_VIEWS)
set roles  {SS slow TT typical FF fast}
file mkdir $views

read_db $::env(TILE_DB)
foreach file [kit_liberty $corner] {
  read_liberty $file
}
source $platform_dir/liberty_suppressions.tcl
source $platform_dir/setRC.tcl

# The model takes the clock alone. A driving cell on the clock port would
# enter every arc, and port delays and derates belong to the top.
create_clock -name clk_core -period 904 [get_ports clk_core]
estimate_parasitics -placement

set role [dict get $roles $corner]
write_timing_model -library_name srs_tile_$role -cell_name srs_tile $views/srs_tile_$role.lib
puts "tile_views: wrote $views/srs_tile_$role.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/srs_tile.lef
  puts "tile_views: wrote $views/srs_tile.lef"
}
