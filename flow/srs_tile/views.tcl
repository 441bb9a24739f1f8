# =============================================================================
# views.tcl    Routed tile abstract, timing model, netlist and parasitics
# =============================================================================

source flow/common/platform.tcl
source flow/srs_tile/settings.tcl

set build  $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set roles  {SS slow TT typical FF fast}
set role   [dict get $roles $corner]
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
} else {
  set views $build/views
}
file mkdir $views

read_db $build/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner] {
  read_liberty $file
}

# The SDC's driving cells are left out, because a driving cell's delay would
# enter every arc of the model, and the chip times its own drivers. Their
# transitions are set on the ports instead, and write_timing_model sets
# port delays, loads and derates aside itself; the derates are then added
# to its arcs (scripts/views_derate.tcl). With VIEWS_PORT_SLEWS=1 the
# session keeps the driving cells and prints the ports' transitions.
if {![info exists ::env(VIEWS_PORT_SLEWS)]} {
  rename ::sta::set_drive_cell_cmd ::sta::sdc_drive_cell_cmd
  proc ::sta::set_drive_cell_cmd {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/final.spef
set_propagated_clock [all_clocks]
source scripts/views_derate.tcl
if {[info exists ::env(VIEWS_PORT_SLEWS)]} {
  views_port_slews_print
  exit
}
views_port_slews [info script]

write_timing_model -library_name srs_tile_$role -cell_name srs_tile $views/srs_tile_$role.lib
# write_timing_model leaves the port nets without their parasitics (an
# output's wire read 0.00 ps after it against 0.58 ps before); they are
# read again for the derated timing
read_spef $build/final.spef
views_derate_model $views/srs_tile_$role.lib $build/views_derate
puts "views: wrote $views/srs_tile_$role.lib"

# Corner-free views once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/srs_tile.lef
  file copy -force $build/final.v $views/srs_tile.v
  file copy -force $build/final.spef $views/srs_tile.spef
  file copy -force $sdc_file $views/srs_tile.sdc
  puts "views: wrote $views/srs_tile.lef, srs_tile.v, srs_tile.spef and srs_tile.sdc"
}
