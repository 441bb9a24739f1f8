# =============================================================================
# eco_split.tcl    Far pins of slow nets split off on the route's extraction
# =============================================================================
#
# repair_design times the nets that it works on from their placement, so
# on a routed top it leaves most pins that the extraction reads slow: on
# run 14's extraction it fixed 6 of 28 nets and left 123 of 202 pins over
# 256 ps (runs/top_route.rst, "Seventh ECO round"). Here each net with pins
# over a slew at SS gets a repeater that takes over those pins, at their
# centroid, or for a two-pin net at the middle of its wire; a driver's own
# output stays on its net. The procedures are those of the seventh round's
# stage (10_eco_10.tcl, whose script is kept as it ran).
#
# Uses new_net and place_at from flow/common/clone.tcl.

# Pins over a slew in ps at SS, from the session's own limit (the SDC sets
# none, and the Liberty's limit binds again after)
proc eco_slew_count {limit} {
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
proc eco_slew_pins {limit} {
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
# driver and to the load are closest to equal (dbu)
proc eco_wire_middle {net driver load} {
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
    error "eco_split: net [$net getName] has no wire segment"
  }
  return $best
}

# Each net with pins over limit gets a repeater of master that drives
# those pins: at their centroid, or at the middle of a two-pin net's wire.
# Returns the number of repeaters.
proc eco_split_far_pins {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_split: no master $master_name"
  }
  set by_net {}
  dict for {name slew} [eco_slew_pins $limit] {
    if {[catch {get_pins $name} pin] || $pin eq ""} {
      puts [format "eco_split: %s at %.1f ps is not a cell pin (a port); left" $name $slew]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_split: pin $name is not on a net in the database"
    }
    # A driver's own output over the limit stays on its net (the repeater
    # takes the net's far loads, and repair_design sizes the driver)
    if {[$iterm isOutputSignal]} {
      puts [format "eco_split: %s at %.1f ps is a driver's output; left on its net" $name $slew]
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
      puts "eco_split: net $net_name has a port and no cell driver; left"
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "eco_split: net $net_name has no wire"
    }
    set iterms [lmap pair $far {lindex $pair 0}]
    if {$loads == 1} {
      set point [eco_wire_middle $net $driver [lindex $iterms 0]]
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
      error "eco_split: $name exists already"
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
    puts [format "eco_split: %s (%d loads): %d pins over %.0f ps, worst %.1f ps, to %s at (%.1f, %.1f) um" \
            $net_name $loads [llength $iterms] $limit $worst $name \
            [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
    incr count
  }
  return $count
}
