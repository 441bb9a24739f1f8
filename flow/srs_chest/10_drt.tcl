# =============================================================================
# 10_drt.tcl    Top detailed route
# =============================================================================

source flow/srs_chest/stage.tcl

set build $::env(BUILD_DIR)
# The constraints are read so that global routing knows the clock nets and
# keeps them on their layers
set ::clock_tree_built 1
open_top_corners $build/9_grt.odb slow
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Tile edge strips
# -----------------------------------------------------------------------------

# The routed tile's abstract obstructs M1 to M6 only up to its last row,
# 0.95 um short of its far edge. Global routing counted that strip as
# free, and the first detailed route of this top crowded it with the
# channel and north band nets: after ten iterations 86% of the 819 markers
# lay in it or beside it. The strip is blocked here on the tile's layers,
# and the design is routed globally again around it. Strips under 0.1 um
# are left alone, since a blockage there would sit against the pins.
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srs_tile"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "10_drt: [$inst getName] is placed $orient"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set layers {}
  set covered ""
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    # Master to die coordinates by the instance's orientation
    if {$flip_x} {
      set ox0 [expr {$x1 - [$obstruction xMax]}]
      set ox1 [expr {$x1 - [$obstruction xMin]}]
    } else {
      set ox0 [expr {$x0 + [$obstruction xMin]}]
      set ox1 [expr {$x0 + [$obstruction xMax]}]
    }
    if {$flip_y} {
      set oy0 [expr {$y1 - [$obstruction yMax]}]
      set oy1 [expr {$y1 - [$obstruction yMin]}]
    } else {
      set oy0 [expr {$y0 + [$obstruction yMin]}]
      set oy1 [expr {$y0 + [$obstruction yMax]}]
    }
    set box [list $ox0 $oy0 $ox1 $oy1]
    if {$covered ne "" && $box ne $covered} {
      error "10_drt: the abstract of [$inst getName] obstructs its layers unevenly"
    }
    lappend layers $layer
    set covered $box
  }
  if {$covered eq ""} {
    error "10_drt: [$inst getName] has no routing obstruction in its abstract"
  }
  lassign $covered cx0 cy0 cx1 cy1
  set least [expr {round(0.1 * $dbu)}]
  foreach strip [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                      [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1]] {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 - $sx0 < $least || $sy1 - $sy0 < $least} continue
    foreach layer [lsort -unique $layers] {
      odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1
    }
    incr strips
    puts [format "10_drt: %s strip %.3f %.3f %.3f %.3f blocked on %d layers" [$inst getName] \
            [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] \
            [llength [lsort -unique $layers]]]
  }
}
if {$strips != 8} {
  error "10_drt: $strips tile edge strips blocked, 8 expected"
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_report_file $build/reports/10_drt_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The first route of this top still had 583 markers after fifteen
# iterations and two hours and three quarters, and the second, with the
# strips blocked, 2,649 after five, most of them at the channel mouths
# (runs/top_route.rst). The route stops after route_iterations, and what
# it leaves is counted below and stands at sign-off.
set route_iterations 8
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/10_drt_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Markers left by the router, counted from its report
set markers 0
set report [open $build/reports/10_drt_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_drt: $markers router markers"

check_antennas -report_file $build/reports/10_drt_antennas.txt
save_stage $build/10_drt.odb
