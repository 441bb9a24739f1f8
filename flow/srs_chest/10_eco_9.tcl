# =============================================================================
# 10_eco_9.tcl    Last slew pin and router marker of the sixth round's
#                 route, mended on the kept wires
# =============================================================================
#
# The sixth round's route (10_eco_7, run 13, then 10_eco_8, which swapped
# no cell) took the north row's test_mode pins from 498.7 ps to 142.9 ps,
# but it left one router marker and one new slew pin (runs/top_route.rst,
# "Sixth ECO round"):
#   - Metal Spacing on M4 at (157.03, 243.79) um between u_tile_1's
#     obstruction (its north-east corner) and net u_argmax/_0499_;
#   - wire15971/A at 323.6 ps at SS, the end of a two-pin net of 198 um
#     from a BUFx16f in the channel east of u_tile_5 round that tile's
#     south edge to the channel west of it, with 69 um of M3 in the two
#     channels. On run 12's route the same net read under 320 ps.
# A new detailed route of the whole top moves every other wire again and
# takes 1 h 45 min, so this stage keeps every wire but those of the nets
# it changes:
#   - each two-pin signal net with a pin over split_slew ps at SS on the
#     route's extraction gets a repeater (its driver's master where that
#     is a buffer) at the point of its wire where the distances to the
#     driver and to the load are closest to equal, which on a route round
#     a tile lies on the route itself, in the band or channel it runs
#     along;
#   - the nets named in the route's markers lose their wires.
# The tightened limit also lists tile input pins (scan inputs of u_tile_4
# and u_tile_5 at 538 to 701 ps), which have no limit in the tile's
# Liberty and so no sign-off check; their two-pin nets are split as well.
# The new cells are legalized alone, and the changed nets get new guides
# from the incremental global route (every other guide stays).
#
# Route mode (ECO_9_ROUTE):
#   - incremental, the first version: only the changed nets and the
#     marker's net lose their wires, and the detailed route routes them
#     around the kept ones. Run on run 13 (commit 12c311d) it read 1,584
#     markers after its first iteration and about 18 minutes an iteration,
#     and was stopped in its second (runs/top_route.rst, "Sixth ECO
#     round");
#   - full, the default since: every signal wire is removed and the
#     detailed route runs anew on the kept guides, as in 10_eco_7. The
#     cells within marker_reach of a marker against a tile's
#     obstruction are first legalized out of a keep-out around it (the
#     marker of run 13 stands 61 nm from u_tile_1's north-east corner, at
#     the via up from u_argmax/wire20256, which stands 0.3 um from the
#     tile), so that the route meets that corner with room. Its first
#     run (commit 542db14) was stopped by a session's end after nine of
#     its twenty iterations, at 48 markers, and wrote no database.
# The final stage takes this database with TOP_ROUTED=10_eco_9.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_mouths.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_8.odb
set work  $build/eco_9
file mkdir $work

# Pins over this slew in ps at SS get their net split (the limit is 320
# ps). On the route's extraction the pins between 300 and 305 ps are a
# solver logic pin (u_solver/_36210_/B, 300.0 ps), a repeater at 300.5 ps
# and two tile scan inputs, left as they are so that no logic path takes
# a repeater.
set split_slew 305.0
# The repeater where the driver is not a buffer
set default_repeater BUFx16f_ASAP7_75t_R
# The markers of the route this stage mends
set markers_report $build/reports/10_eco_7_drc.rpt
# Route mode, incremental or full (see the header)
set route_mode full
if {[info exists ::env(ECO_9_ROUTE)]} {
  set route_mode $::env(ECO_9_ROUTE)
}
if {$route_mode ni {incremental full}} {
  error "10_eco_9: route mode $route_mode is not incremental or full"
}
# Router iterations: 12 for the incremental route; the full route takes
# 20, as 10_eco_5 and 10_eco_7
set drt_iterations [expr {$route_mode eq "full" ? 20 : 12}]
# Reach in um, x and y, of the keep-out round a marker against a tile: it
# reaches further in y, so that a cell beside the tile's edge is pushed
# away from the edge, not along it
set marker_reach {1.0 3.0}

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_9_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over split_slew at SS: the limit is tightened in this session alone
# (the SDC is not saved with the database) and the violators are read
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Points of a wire's segments, every um along each segment, as {x y}
proc wire_points {wire step} {
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set points {}
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getDX] >= [$box getDY]} {
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
          lappend points [list $x $y1]
        }
      } else {
        for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
          lappend points [list $x1 $y]
        }
      }
    }
  }
  return $points
}

# The point of a two-pin net's wire whose Manhattan distances to the
# driver and to the load are closest to equal
proc wire_middle {net driver load} {
  lassign [$driver getAvgXY] - dx dy
  lassign [$load getAvgXY] - lx ly
  set best ""
  set best_gap 1e18
  foreach point [wire_points [$net getWire] [[ord::get_db_block] getDbUnitsPerMicron]] {
    lassign $point x y
    set gap [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($x - $lx) + abs($y - $ly)))}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $point
    }
  }
  if {$best eq ""} {
    error "10_eco_9: net [$net getName] has no wire segment"
  }
  return $best
}

# Windows (dbu) round the route's markers whose sources include an
# obstruction, reach {x y} um further on each side
proc marker_windows {report_file reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mx [expr {int(round([lindex $reach 0] * $dbu))}]
  set my [expr {int(round([lindex $reach 1] * $dbu))}]
  set windows {}
  set obstruction 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set obstruction 0
    } elseif {[string match "srcs:*" $line]} {
      set obstruction [string match "*obstruction:*" $line]
    } elseif {$obstruction && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend windows [list [expr {int(round($x1 * $dbu)) - $mx}] [expr {int(round($y1 * $dbu)) - $my}] \
                         [expr {int(round($x2 * $dbu)) + $mx}] [expr {int(round($y2 * $dbu)) + $my}]]
    }
  }
  close $report
  return $windows
}

# The cells inside those windows are legalized out of them, every other
# cell locked, as eco_mouths_clear does for the west mouths; the keep-outs
# go once the cells stand outside
proc eco_clear_marker_windows {report_file reach} {
  set block [ord::get_db_block]
  set windows [marker_windows $report_file $reach]
  set locked {}
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[eco_mouths_inside $inst $windows]} {
      lappend inside $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach window $windows {
    lappend blockages [odb::dbBlockage_create $block {*}$window]
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_mouths_release $blockages
  foreach inst $inside {
    if {[eco_mouths_inside $inst $windows]} {
      error "10_eco_9: [$inst getName] is still inside a marker's keep-out"
    }
  }
  puts "10_eco_9: [llength $windows] markers against an obstruction, [llength $inside] cells moved out of their keep-outs: [lmap inst $inside {$inst getName}]"
}

set instances_before [instance_state]
set pins_before [net_pins]
global_route -start_incremental

set split 0
dict for {pin slew} [slew_pins $split_slew] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "10_eco_9: pin $pin is not in the database"
  }
  # A tile's or register file's pin has no slew limit in its Liberty, so
  # sign-off's electrical check does not judge it; the tightened limit
  # lists it, and it is split alike, since the tile's first cells see it
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "10_eco_9: pin $pin has no routed net"
  }
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      lappend loads $other
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
    puts [format "10_eco_9: %s at %.1f ps is on %s, not a two-pin net of a cell driver; left" \
            $pin $slew [$net getName]]
    continue
  }
  set point [wire_middle $net $driver [lindex $loads 0]]
  # The repeater takes the driver's master where that is a buffer; a net
  # driven by a tile (a scan chain from one tile to the next) gets the
  # default repeater
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster $default_repeater]
  }
  set name "[$net getName]_split"
  if {[$block findInst $name] ne "NULL"} {
    error "10_eco_9: $name exists already"
  }
  set repeater [odb::dbInst_create $block $master $name]
  set output [new_net "${name}_net"]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  place_at $repeater $point
  puts [format "10_eco_9: %s at %.1f ps on %s: %s %s at (%.1f, %.1f) um" $pin $slew [$net getName] \
          [$master getName] $name [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
  incr split
}
puts "10_eco_9: $split nets split"
# The session's own limit is lifted, so that the Liberty's binds again
# (the SDC sets none)
set_max_transition 1e6 [current_design]

eco_legalize_changed $instances_before {20 20}
if {$route_mode eq "full"} {
  eco_clear_marker_windows $markers_report $marker_reach
}
check_placement -verbose
set changed [eco_open_changed_nets $instances_before $pins_before]
eco_open_marker_nets 10_eco_9 $markers_report
puts [format "10_eco_9: %d cells new or moved, %d nets without wires" $changed [dict size $::eco_opened]]
if {$changed < $split} {
  error "10_eco_9: $changed cells new, resized or moved, against $split repeaters"
}
global_route -end_incremental -congestion_report_file $build/reports/10_eco_9_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed route: of every net on the kept guides (full), or of the nets
# without wires around the kept ones (incremental)
# -----------------------------------------------------------------------------

if {$route_mode eq "full"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      open_net $net
    }
  }
  puts "10_eco_9: wires of [dict size $::eco_opened] nets removed"
}
detailed_route \
  -droute_end_iter $drt_iterations \
  -output_drc $build/reports/10_eco_9_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/10_eco_9_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_eco_9: $markers router markers after the route"
check_antennas -report_file $build/reports/10_eco_9_antennas.txt
save_stage $build/10_eco_9.odb

set spef [eco_read_route_parasitics $build/10_eco_9.odb $work]
report_routed $build/reports/10_eco_9_routed
set left [slew_pins 320.0]
dict for {pin slew} $left {
  puts [format "10_eco_9: %s at %.1f ps" $pin $slew]
}
puts "10_eco_9: [dict size $left] pins over 320 ps at SS after the route, $markers router markers"
