# =============================================================================
# 10_eco_7.tcl    Slew of the north row's test_mode distribution: repeaters
#                 over the channel mouths, and a new route on the kept
#                 global route
# =============================================================================
#
# Sign-off 8 (run 12, 10_eco_6) left three pins over the slew limit of
# 320 ps at every corner, all on the test_mode distribution of the north
# row: wire20409/A at 498.7 ps at SS and the reset packer's two test_mode
# pins at 342.8 ps. Read on run 12's extraction (runs/top_route.rst, "Sixth
# ECO round"), the distribution is a chain of BUFx16f repeaters from the
# port. The north row's part is two nets:
#   - from the repeater in the west edge channel at (11.3, 211.9) um to
#     u_tile_1's test_mode pin, the fill reset core, and the next repeater
#     at (161.3, 211.9) um, down the channel west of u_tile_2: 311 um of
#     wire, 110 um of it on M2 and M3, whose last 36 um on M3 run down that
#     channel to the next repeater;
#   - from that repeater to u_tile_2's and u_tile_3's pins and two reset
#     cores in the band: 211 um, with 29 and 39 um of M3 in the channels.
# Each driver's own output slew is 30 to 41 ps; the slew at the far pins is
# the wire's. The tiles block M1 to M6 (only M7 crosses), so no repair can
# cut the first net over a tile.
#
# This stage rebuilds the north row's part as a chain of repeaters in the
# north band, one over the mouth of the channel west of each tile after
# the first, just beyond the mouth's placement keep-out, so that each
# net's wire runs along the band and down one channel only:
#   first driver (west edge channel) -> band pins west of repeater 1, and
#     repeater 1
#   repeater k -> the pin of the tile east of its channel, band pins
#     between it and repeater k+1, and repeater k+1
# The three repeaters are new cells of the chain's master, and the
# repeater that drove u_tile_2 from its channel is removed (a moved cell of
# an unchanged master would stay locked through the legalization of the new
# ones). Only the new cells are legalized. The changed nets get new
# guides from the incremental global route, every other net keeps the
# fifth round's guides, and the detailed route runs anew on them (below,
# for why not incrementally). test_mode is held by case analysis in both
# modes, so no timing path runs through these nets; the new route moves
# other wires, so the threshold voltage swaps run again after it
# (10_eco_8).
# The south row's part read 280.5 ps at its worst pin (wire20412/A) and is
# left as it is. The final stage takes 10_eco_8, the swaps on this
# stage's database, with TOP_ROUTED=10_eco_8.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_round.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_6.odb
set work  $build/eco_7
file mkdir $work

# The port whose distribution is rebuilt, and each tile's pin on it
set tm_port test_mode
set tm_tile_pin test_mode
# Master of the new repeaters, as the chain's
set tm_repeater BUFx16f_ASAP7_75t_R
# A repeater's centre stands this far in um north of the mouth's keep-out
set tm_band_gap 1.5
# Router iterations, as the fifth round's
set drt_iterations 20

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_7_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets of the port's repeater tree
proc tm_tree_nets {} {
  global tm_port
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $tm_port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}
# Every pin on those nets, with its slew in ps at SS (the worse of rise and
# fall; the property is in the user's unit), one line each to file;
# returns the worst
proc tm_report {file} {
  set report [open $file w]
  set worst 0.0
  foreach net [tm_tree_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      puts $report [format "%-28s %-36s %-6s %6.1f" [$net getName] [get_full_name $pin] \
                      [get_property $pin direction] $slew]
    }
  }
  close $report
  return $worst
}
puts [format "10_eco_7: test_mode tree before, worst pin %.1f ps at SS" \
        [tm_report $build/reports/10_eco_7_test_mode_before.txt]]

# -----------------------------------------------------------------------------
# The north row's chain
# -----------------------------------------------------------------------------

proc tm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "10_eco_7: net [$net getName] has no cell driver"
}

set tiles {}
foreach index $north_tiles {
  set inst [$block findInst [format $tile_instance $index]]
  if {$inst eq "NULL"} {
    error "10_eco_7: tile $index is not in the database"
  }
  lappend tiles [list [[$inst getBBox] xMin] $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 4} {
  error "10_eco_7: [llength $tiles] north tiles, the chain is written for four"
}
lassign $mouth_keepout - - keep_depth
set band_y [expr {[[[lindex $tiles 0 1] getBBox] yMax] + int(round(($keep_depth + $tm_band_gap) * $dbu))}]

# The structure this stage was written for: the second tile's pin on the
# first driver's net, the third and fourth tiles' pins on one net whose
# driver is a repeater on the first driver's net
set pins {}
foreach entry $tiles {
  lappend pins [[lindex $entry 1] findITerm $tm_tile_pin]
}
set first_net [[lindex $pins 1] getNet]
set first_driver_inst [[tm_driver $first_net] getInst]
set second_net [[lindex $pins 2] getNet]
if {[[lindex $pins 3] getNet] ne $second_net} {
  error "10_eco_7: the third and fourth tiles' $tm_tile_pin pins are on different nets"
}
set old [[tm_driver $second_net] getInst]
if {[[$old findITerm A] getNet] ne $first_net} {
  error "10_eco_7: [$old getName] does not hang on [$first_net getName]"
}
if {[[$old getMaster] getName] ne $tm_repeater} {
  error "10_eco_7: [$old getName] is a [[$old getMaster] getName], not a $tm_repeater"
}

# Band pins (neither a tile's pin nor the old repeater's input) of both
# nets, with their x
set band_pins {}
foreach net [list $first_net $second_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch -exact $pins $iterm] >= 0} continue
    if {[$iterm getInst] eq $old} continue
    lassign [$iterm getAvgXY] - x y
    lappend band_pins [list $iterm $x]
  }
}

set instances_before [instance_state]
set pins_before [net_pins]
global_route -start_incremental

# Repeater k stands over the channel west of tile k, k = 1, 2, 3
set repeaters [dict create]
set points [dict create]
set master [[ord::get_db] findMaster $tm_repeater]
for {set k 1} {$k <= 3} {incr k} {
  set west [[lindex $tiles [expr {$k - 1}] 1] getBBox]
  set east [[lindex $tiles $k 1] getBBox]
  dict set points $k [list [expr {([$west xMax] + [$east xMin]) / 2}] $band_y]
  set name "${tm_port}_north_$k"
  if {[$block findInst $name] ne "NULL"} {
    error "10_eco_7: $name exists already"
  }
  dict set repeaters $k [odb::dbInst_create $block $master $name]
}

# Every sink leaves the two nets, and the old repeater goes; the first
# driver keeps its net, and repeater 2 takes the old repeater's output net
set old_name [$old getName]
foreach net [list $first_net $second_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $first_driver_inst} {
      $iterm disconnect
    }
  }
}
odb::dbInst_destroy $old
puts "10_eco_7: $old_name removed"
set outputs [dict create 0 $first_net 2 $second_net]
[[dict get $repeaters 2] findITerm Y] connect $second_net
foreach k {1 3} {
  set net [new_net "${tm_port}_north_${k}_net"]
  [[dict get $repeaters $k] findITerm Y] connect $net
  dict set outputs $k $net
}
for {set k 1} {$k <= 3} {incr k} {
  [[dict get $repeaters $k] findITerm A] connect [dict get $outputs [expr {$k - 1}]]
  [lindex $pins $k] connect [dict get $outputs $k]
  place_at [dict get $repeaters $k] [dict get $points $k]
}
foreach entry $band_pins {
  lassign $entry iterm x
  set segment 0
  for {set k 1} {$k <= 3} {incr k} {
    if {$x >= [lindex [dict get $points $k] 0]} {
      set segment $k
    }
  }
  [lindex $entry 0] connect [dict get $outputs $segment]
  puts [format "10_eco_7: %s/%s at x %.1f um on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [expr {double($x) / $dbu}] [[dict get $outputs $segment] getName]]
}
dict for {k inst} $repeaters {
  lassign [dict get $points $k] x y
  puts [format "10_eco_7: repeater %d %s at (%.1f, %.1f) um drives %s" $k [$inst getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[dict get $outputs $k] getName]]
}

eco_legalize_changed $instances_before {20 20}
check_placement -verbose
set changed [eco_open_changed_nets $instances_before $pins_before]
puts [format "10_eco_7: %d cells new or moved, %d nets changed" $changed [dict size $::eco_opened]]
if {$changed != 3} {
  error "10_eco_7: $changed cells new, resized or moved, not 3"
}

# -----------------------------------------------------------------------------
# Route: the kept guides, a new detailed route
# -----------------------------------------------------------------------------

# The global route's guides of every untouched net stand in the database
# from the fifth round's route; the changed nets get new guides from the
# incremental global route.
global_route -end_incremental -congestion_report_file $build/reports/10_eco_7_congestion.rpt
estimate_parasitics -global_routing
puts [format "10_eco_7: test_mode tree on the global route's estimate, worst pin %.1f ps at SS" \
        [tm_report $build/reports/10_eco_7_test_mode_global.txt]]
if {[info exists ::env(ECO_7_STOP)] && $::env(ECO_7_STOP) eq "global"} {
  puts "10_eco_7: stopped after the global route (ECO_7_STOP=global), no database written"
  exit
}

# The incremental route of the earlier rounds ended its first iteration
# with thousands of markers, or stopped on DRT-1231, even with 12 nets
# without wires (runs/top_route.rst, "Route cleanup"); so every signal wire
# is removed, and the detailed route follows the kept guides, as the fifth
# round's route did with 0 markers after 12 of its 20 iterations.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    open_net $net
  }
}
puts "10_eco_7: wires of [dict size $::eco_opened] nets removed"
detailed_route \
  -droute_end_iter $drt_iterations \
  -output_drc $build/reports/10_eco_7_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/10_eco_7_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_eco_7: $markers router markers after the route"
check_antennas -report_file $build/reports/10_eco_7_antennas.txt
save_stage $build/10_eco_7.odb

# The new route's parasitics, as the next session reads them
set spef [eco_read_route_parasitics $build/10_eco_7.odb $work]
report_routed $build/reports/10_eco_7_routed
puts [format "10_eco_7: test_mode tree after the route, worst pin %.1f ps at SS, %d router markers" \
        [tm_report $build/reports/10_eco_7_test_mode_after.txt] $markers]
