# =============================================================================
# 10_eco_6.tcl    Setup by threshold voltage swap on the routed top, with
#                 no wire changed
# =============================================================================
#
# The fifth round's route (run 12) came out of its final stage with setup
# at -1.0 ps at SS on one path of the multiply-accumulate unit
# (u_solver/u_cmac/high_sum_i[8] to product_high_i[27], fifteen levels,
# seven of them on regular threshold voltage cells), hold at +9.5 ps at SS
# and +0.9 ps at FF, and no route marker (runs/top_route.rst, "Fifth ECO
# round"). A new route for one path would move every other net again, so
# this stage changes no wire: on the worst setup paths it swaps logic cells
# to the next faster threshold voltage (R to L, L to SL) of the same
# function and drive, whose cell has the same size and the same pin
# shapes, so every wire still lands on its pin. A swap that leaves hold
# below zero at a loaded corner is taken back. Then the paths under 5 ps of
# hold (+0.9 ps at FF, at u_ram_a_7's write mask pins) get cells one
# threshold voltage slower, the launching register included, while setup
# at SS stays at 10 ps or above. The final stage takes this database with
# TOP_ROUTED=10_eco_6.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/scan_ports.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_5.odb
set work  $build/eco_6
file mkdir $work

# Paths under this setup slack in ps at SS are worked on, each round one
# cell on each path, up to this many rounds
set vt_setup_target 10.0
set vt_rounds 12
set vt_paths 100
# Hold paths under this slack in ps at a loaded corner get a cell one
# threshold voltage slower, while setup at SS stays at or above the floor.
# Sign-off 7 read hold at FF 1.5 ps below its final stage's figure.
set vt_hold_target 5.0
set vt_setup_floor 10.0

set ::clock_tree_built 1
open_top_corners $input {slow fast}
# The scan ports' hold paths, which shift mode times: the first record run
# of this stage's database read scan_in[15] to u_basis_gen/phase[3] at
# -2.6 ps of hold at SS in shift mode, a path this stage did not see
scan_port_hold_paths
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_6_before

set block [ord::get_db_block]
set db [ord::get_db]

# The next faster (or, with step slower, slower) threshold voltage of a
# master, or NULL
proc vt_faster {master {step faster}} {
  set name [$master getName]
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $order $vt] + ($step eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  set next $base[lindex $order $index]
  # A pattern of the flow's cells not to use bars the new master, unless it
  # takes in the cell's own master as well: the scan flops (SDF*), which
  # the scan swap stage places, change their threshold voltage only
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $next] && ![string match $pattern $name]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $next]
}

# Pin shapes of a master, as layer and box for each pin in name order
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  return [lsort -index 0 $pins]
}

proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  return [expr {[master_pins $a] eq [master_pins $b]}]
}

# Logic cells of a path end, slowest stage first, as {delay inst}. A path
# starts at its launching register's output; with registers 1 that
# register comes first, since slowing it moves only its own paths.
proc path_logic {path_end {registers 0}} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$previous eq ""} {
        if {$registers} {
          lappend stages [list 1e9 $inst]
        }
      } elseif {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

proc worst_hold {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]])}]
  }
  return $worst
}

set hold_floor [expr {min(0.0, [worst_hold])}]
set swaps {}
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $vt_setup_target \
              -group_path_count $vt_paths -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} break
  # A swap invalidates the path ends, so every path's cells are read first
  set plans {}
  foreach path_end $ends {
    lappend plans [path_logic $path_end]
  }
  set changed 0
  foreach stages $plans {
    foreach stage $stages {
      set inst [lindex $stage 1]
      set old [$inst getMaster]
      set new [vt_faster $old]
      if {$new eq "NULL" || ![same_footprint $old $new]} continue
      $inst swapMaster $new
      if {[worst_hold] < $hold_floor} {
        $inst swapMaster $old
        puts [format "10_eco_6: %s back to %s, hold below %.1f ps" [$inst getName] [$old getName] $hold_floor]
        continue
      }
      lappend swaps [list [$inst getName] [$old getName] [$new getName]]
      incr changed
      break
    }
  }
  puts [format "10_eco_6: round %d, %d paths under %.1f ps, %d cells swapped, setup %.1f ps at SS" \
          $round [llength $ends] $vt_setup_target $changed \
          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  if {!$changed} break
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

set setup_floor [expr {min($vt_setup_floor, [worst_setup])}]
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $vt_hold_target \
              -group_path_count $vt_paths -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} break
  set plans {}
  foreach path_end $ends {
    lappend plans [path_logic $path_end 1]
  }
  set changed 0
  foreach stages $plans {
    foreach stage $stages {
      set inst [lindex $stage 1]
      set old [$inst getMaster]
      set new [vt_faster $old slower]
      if {$new eq "NULL" || ![same_footprint $old $new]} continue
      $inst swapMaster $new
      if {[worst_setup] < $setup_floor} {
        $inst swapMaster $old
        puts [format "10_eco_6: %s back to %s, setup below %.1f ps" [$inst getName] [$old getName] $setup_floor]
        continue
      }
      lappend swaps [list [$inst getName] [$old getName] [$new getName]]
      incr changed
      break
    }
  }
  puts [format "10_eco_6: hold round %d, %d paths under %.1f ps, %d cells swapped, hold %.1f ps" \
          $round [llength $ends] $vt_hold_target $changed [worst_hold]]
  if {!$changed} break
}

foreach swap $swaps {
  puts "10_eco_6: swapped [join $swap { }]"
}
puts "10_eco_6: [llength $swaps] cells swapped to another threshold voltage"

report_routed $build/reports/10_eco_6_swapped
save_stage $build/10_eco_6.odb
