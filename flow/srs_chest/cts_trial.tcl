# =============================================================================
# cts_trial.tcl    Clock tree trial on the placed top: register arrivals
# =============================================================================
#
# Builds the top's clock tree on the placed database as the clock tree stage
# does, up to the tree itself, with the builder's options under trial, and
# writes every register clock pin's arrival at SS on placement estimates.
# It saves no database. scripts/cts_trial_stats.py summarizes the file.
#
#   BUILD_DIR     the top's build folder (reads 7_dpl.odb)
#   OUT           folder for arrivals.txt and the abstract copy
#   CTS_EXTRA     options added to clock_tree_synthesis
#   POST_REPAIR   1: buffer clock wires over the limit after the tree, as
#                 the stage does
#   LEGALIZE      1: detailed placement after the tree
#   BALANCE       optional "CELL ROUNDS UNIT LEAST": delay the early
#                 branches of the register tree (flow/srs_chest/clock_balance.tcl)

source flow/srs_chest/stage.tcl

set build $::env(BUILD_DIR)
set out   $::env(OUT)
file mkdir $out
open_top_corners $build/7_dpl.odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed tile abstract, as in the clock tree stage
set routed_lef $out/srs_tile_routed.lef
file copy -force $tile_routed_views/srs_tile.lef $routed_lef
read_lef -library $routed_lef
set routed_tile [[$db findLib srs_tile_routed] findMaster srs_tile]
set placed_libs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srs_tile" || $master eq $routed_tile} continue
  lappend placed_libs [$master getLib]
  $inst swapMaster $routed_tile
}
foreach lib [lsort -unique $placed_libs] {
  odb::dbLib_destroy $lib
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  {*}$::env(CTS_EXTRA)
if {$::env(POST_REPAIR)} {
  repair_clock_nets -max_wire_length $clock_wire_limit
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(BALANCE)] && $::env(BALANCE) ne ""} {
  source flow/srs_chest/clock_balance.tcl
  clock_balance::run clk_core {*}$::env(BALANCE)
}
if {$::env(LEGALIZE)} {
  detailed_placement
}
estimate_parasitics -placement

# Pin, arrival (ps), slew (ps), clock net, cell origin x and y (um)
set file [open $out/arrivals.txt w]
foreach pin [all_registers -clock_pins] {
  if {[$pin net] eq "NULL" || [$pin net] eq ""} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set slew [get_property $pin slew_max_rise]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  puts $file [format "%s %.2f %.2f %s %.3f %.3f" [get_full_name $pin] $arrival $slew \
                [get_full_name [$pin net]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
puts "cts_trial: wrote $out/arrivals.txt"
