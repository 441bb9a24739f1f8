# =============================================================================
# eco_vt.tcl    Threshold voltage swaps on a routed top, with no wire changed
# =============================================================================
#
# The steps of the threshold voltage ECO (first written for 10_eco_6.tcl,
# whose header gives the reasons): on the worst setup paths, the slowest
# logic cell one threshold voltage faster, of the same size and pin
# shapes; on the worst hold paths, the launching register and then the
# logic one threshold voltage slower, while setup at SS stays at a floor.
# The stage's name prefixes the messages; the caller opens the corners and
# reads the route's parasitics first.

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

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# One kind of swap, setup or hold, round by round:
# - setup: paths under target ps of setup slack at SS; each round the
#   slowest logic cell of each path goes one threshold voltage faster, and
#   a swap that takes hold at a loaded corner below min(0, hold before) is
#   taken back;
# - hold: paths under target ps of hold slack at a loaded corner; each
#   round the launching register, then the slowest logic cell, of each path
#   goes one threshold voltage slower, and a swap that takes setup at SS
#   below min(floor, setup before) is taken back.
# One cell a path a round, up to rounds rounds of paths paths. Returns the
# swaps as {instance old new}.
proc vt_swap_rounds {stage kind target floor rounds paths} {
  if {$kind eq "setup"} {
    set delay max
    set registers 0
    set step faster
    set guard worst_hold
    set limit [expr {min(0.0, [worst_hold])}]
  } elseif {$kind eq "hold"} {
    set delay min
    set registers 1
    set step slower
    set guard worst_setup
    set limit [expr {min($floor, [worst_setup])}]
  } else {
    error "$stage: swap kind $kind is not setup or hold"
  }
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -slack_max $target \
                -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} break
    # A swap invalidates the path ends, so every path's cells are read first
    set plans {}
    foreach path_end $ends {
      lappend plans [path_logic $path_end $registers]
    }
    set changed 0
    foreach steps $plans {
      foreach cell $steps {
        set inst [lindex $cell 1]
        set old [$inst getMaster]
        set new [vt_faster $old $step]
        if {$new eq "NULL" || ![same_footprint $old $new]} continue
        $inst swapMaster $new
        if {[$guard] < $limit} {
          $inst swapMaster $old
          puts [format "$stage: %s back to %s, %s below %.1f ps" [$inst getName] [$old getName] \
                  [expr {$kind eq "setup" ? "hold" : "setup"}] $limit]
          continue
        }
        lappend swaps [list [$inst getName] [$old getName] [$new getName]]
        incr changed
        break
      }
    }
    if {$kind eq "setup"} {
      puts [format "$stage: round %d, %d paths under %.1f ps, %d cells swapped, setup %.1f ps at SS" \
              $round [llength $ends] $target $changed [worst_setup]]
    } else {
      puts [format "$stage: hold round %d, %d paths under %.1f ps, %d cells swapped, hold %.1f ps" \
              $round [llength $ends] $target $changed [worst_hold]]
    }
    if {!$changed} break
  }
  return $swaps
}
