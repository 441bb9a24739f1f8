# =============================================================================
# 10_eco_10.tcl    Seventh ECO round: slew repaired on the extraction of
#                  10_eco_9's route and again on a new global route, then
#                  the top routed anew
# =============================================================================
#
# 10_eco_9's route (run 14) mended run 13's pin and marker, but left one
# router marker of its own (M4 spacing between u_argmax/net20310 and a VDD
# via stack at (147.7, 249.7) um, in the north band) and fourteen pins over
# 320 ps at SS, all scan enable pins of one 63-load net (net32617, from
# the BUFx24 wire32634 in the north band) at up to 336.2 ps, a net that
# read under 300 ps on run 13's route of the same guides
# (runs/top_route.rst, "Seventh ECO round"). Each new route moves such a
# net's detours, and the global route's estimate of a scan enable net reads
# about half its extraction (net32294: 249.1 against 375.4 ps on run 11),
# so a margin on the estimate alone does not hold it. This round repairs
# twice:
#   1. on the extraction of run 14's route: each net with a pin over
#      split_slew ps at SS gets a repeater (BUFx16f) that takes over the
#      pins over that slew, at their centroid, or for a two-pin net at the
#      middle of its wire, so that every net that the last routes brought
#      near the limit is cut where its wires ran. repair_design alone at a
#      20% margin did not do it: in the first start of this stage (stopped
#      before its detailed route) it found 28 nets, inserted 6 buffers and
#      left 123 of the 202 pins over 256 ps that the extraction read,
#      since it times the nets it works on from their placement. A second
#      start split 43 nets, but took one driver's own output pin (over the
#      limit itself) onto its repeater's net, and stopped in the repair on
#      the new global route (RSZ-0074); drivers' outputs stay on their nets
#      since;
#   2. on a new global route of every net, at grt_slew_margin percent, as
#      10_eco_5 did for run 12 (0 markers after 12 iterations).
# Timing is not repaired here; a threshold voltage stage (10_eco_11, the
# steps of 10_eco_6.tcl) follows on the routed result.
# The final stage takes 10_eco_11 with TOP_ROUTED=10_eco_11.
#
# The session set-up and the route repeat 10_eco_5.tcl's, whose stage the
# default chain builds, so that it is not edited.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_estimates.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_mouths.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_9.odb
set work  $build/eco_10
file mkdir $work

# Pins over split_slew ps at SS on the extraction are split off: 256 ps
# (20% under the limit) takes in a pin that the next route reads 1.25
# times as high, and run 14 read net32617's far pins 1.1 to 1.2 times run
# 13's. Then repair_design at the same margin. On the new global route:
# 10_eco_5's margins.
set split_slew      256.0
set split_master    BUFx16f_ASAP7_75t_R
set slew_margin     20
set cap_margin      20
set grt_slew_margin 40
set grt_cap_margin  20
set drt_iterations  20

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_10_before

set block [ord::get_db_block]

# Pins over a slew in ps at SS, from the session's own limit (the SDC sets
# none, the Liberty's binds again after), as 10_eco_9 lists them
proc slew_count {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line]} {
      incr count
    }
  }
  return $count
}

# Pins over a slew in ps at SS, as a dict of pin name to slew
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# The point of a two-pin net's wire whose Manhattan distances to the
# driver and to the load are closest to equal (dbu), as in 10_eco_9
proc wire_middle {net driver load} {
  lassign [$driver getAvgXY] - dx dy
  lassign [$load getAvgXY] - lx ly
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_gap 1e18
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set points {}
      if {[$box getDX] >= [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} { lappend points [list $x $y] }
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} { lappend points [list $x $y] }
      }
      foreach point $points {
        lassign $point x y
        set gap [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($x - $lx) + abs($y - $ly)))}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best $point
        }
      }
    }
  }
  if {$best eq ""} {
    error "10_eco_10: net [$net getName] has no wire segment"
  }
  return $best
}

# Each net with pins over limit gets a repeater of master that drives
# those pins: at their centroid, or at the middle of a two-pin net's wire.
# Returns the number of repeaters.
proc split_far_pins {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "10_eco_10: no master $master_name"
  }
  set by_net {}
  dict for {name slew} [slew_pins $limit] {
    if {[catch {get_pins $name} pin] || $pin eq ""} {
      puts [format "10_eco_10: %s at %.1f ps is not a cell pin (a port); left" $name $slew]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "10_eco_10: pin $name is not on a net in the database"
    }
    # A driver's own output over the limit stays on its net (the repeater
    # takes the net's far loads, and repair_design sizes the driver)
    if {[$iterm isOutputSignal]} {
      puts [format "10_eco_10: %s at %.1f ps is a driver's output; left on its net" $name $slew]
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] [list $iterm $slew]
  }
  set count 0
  dict for {net_name far} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts "10_eco_10: net $net_name has a port and no cell driver; left"
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "10_eco_10: net $net_name has no wire"
    }
    set iterms [lmap pair $far {lindex $pair 0}]
    if {$loads == 1} {
      set point [wire_middle $net $driver [lindex $iterms 0]]
    } else {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        incr sx $x
        incr sy $y
      }
      set point [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
    }
    set name "[string map {/ _} $net_name]_far"
    if {[$block findInst $name] ne "NULL"} {
      error "10_eco_10: $name exists already"
    }
    set repeater [odb::dbInst_create $block $master $name]
    set output [new_net "${name}_net"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    place_at $repeater $point
    set worst [tcl::mathfunc::max {*}[lmap pair $far {lindex $pair 1}]]
    puts [format "10_eco_10: %s (%d loads): %d pins over %.0f ps, worst %.1f ps, to %s at (%.1f, %.1f) um" \
            $net_name $loads [llength $iterms] $limit $worst $name \
            [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
    incr count
  }
  return $count
}

# -----------------------------------------------------------------------------
# 1. Repair on the extraction
# -----------------------------------------------------------------------------

set limit_margin [expr {320.0 * (100 - $slew_margin) / 100.0}]
puts [format "10_eco_10: %d pins over %.0f ps at SS on run 14's extraction" \
        [slew_count $limit_margin] $limit_margin]
set instances_before [instance_state]
set pins_before [net_pins]
set split [split_far_pins $split_slew $split_master]
puts "10_eco_10: $split nets split"
set unrouted_net [eco_estimate_changed_nets]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts [format "10_eco_10: %d pins over %.0f ps at SS after the repair on the extraction" \
        [slew_count $limit_margin] $limit_margin]
set mouth_blockages [eco_mouths_clear {30 30}]
eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
set changed [eco_open_changed_nets $instances_before $pins_before]
puts [format "10_eco_10: %d cells new, resized or moved by the repair on the extraction" $changed]
if {$changed < $split} {
  error "10_eco_10: $changed cells new, resized or moved, against $split repeaters"
}

# -----------------------------------------------------------------------------
# 2. New global route and repair on its parasitics
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    open_net $net
  }
}
puts "10_eco_10: full route, wires of [dict size $::eco_opened] nets removed"

pin_access
global_route -congestion_report_file $build/reports/10_eco_10_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_routed $build/reports/10_eco_10_global

set instances_before [instance_state]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
set mouth_blockages [eco_mouths_clear {30 30}]
eco_legalize_changed $instances_before {60 60}
global_route -end_incremental -congestion_report_file $build/reports/10_eco_10_congestion_repaired.rpt
eco_mouths_release $mouth_blockages
check_placement -verbose
estimate_parasitics -global_routing
report_routed $build/reports/10_eco_10_global_repaired

# -----------------------------------------------------------------------------
# 3. Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $drt_iterations \
  -output_drc $build/reports/10_eco_10_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/10_eco_10_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_eco_10: $markers router markers after the route"
check_antennas -report_file $build/reports/10_eco_10_antennas.txt
save_stage $build/10_eco_10.odb

set spef [eco_read_route_parasitics $build/10_eco_10.odb $work]
report_routed $build/reports/10_eco_10_routed
puts [format "10_eco_10: %d pins over 320 ps at SS after the route, %d router markers" \
        [slew_count 320.0] $markers]
