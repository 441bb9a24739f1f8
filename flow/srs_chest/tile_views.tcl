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

# The tile's constraints with ideal clocks, without their driving cells: a
# driving cell's delay would enter every arc, and the top times its own
# drivers. The cells' transitions are set on the ports instead, and
# write_timing_model sets port delays, loads and derates aside itself; the
# derates are then added to its arcs (scripts/views_derate.tcl), as in the
# routed tile's views. With VIEWS_PORT_SLEWS=1 the session keeps the
# driving cells and prints the ports' transitions.
if {![info exists ::env(VIEWS_PORT_SLEWS)]} {
  rename ::sta::set_drive_cell_cmd ::sta::sdc_drive_cell_cmd
  proc ::sta::set_drive_cell_cmd {args} {}
}
read_sdc flow/srs_tile/srs_tile.sdc
estimate_parasitics -placement
source scripts/views_derate.tcl
if {[info exists ::env(VIEWS_PORT_SLEWS)]} {
  views_port_slews_print
  exit
}
views_port_slews [info script]

set role [dict get $roles $corner]
write_timing_model -library_name srs_tile_$role -cell_name srs_tile $views/srs_tile_$role.lib
# write_timing_model leaves the port nets without their parasitics; they
# are estimated again, and the clock to output arcs take the derate as an
# offset (scripts/views_derate.tcl)
estimate_parasitics -placement
views_derate_model $views/srs_tile_$role.lib $views/derate offset
puts "tile_views: wrote $views/srs_tile_$role.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/srs_tile.lef
  puts "tile_views: wrote $views/srs_tile.lef"
}
