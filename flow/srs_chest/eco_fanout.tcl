# =============================================================================
# eco_fanout.tcl    Register fanout between originals and clones, and clock
#                   leaf drivers sized by drive strength
# =============================================================================
#
# Uses fanout_tree from flow/common/clone.tcl, larger_masters from
# flow/srs_chest/eco_round.tcl and is_storage from flow/common/scan.tcl.

# -----------------------------------------------------------------------------
# Register fanout
# -----------------------------------------------------------------------------

# Leaves of a register's output tree that may move to another register of
# the same value: no scan input (the chain order stays) and no cell of a
# clone's copied next-state logic (flow/srs_chest/eco_cones.tcl), whose
# inputs the clone check matches against the original's logic.
proc fanout_movable {leaf} {
  set pin [lindex $leaf 0]
  if {![string match *_p_odb__dbITerm $pin]} {
    return 0
  }
  if {[[$pin getMTerm] getName] eq "SI"} {
    return 0
  }
  return [expr {![regexp {_cone_[0-9]+$} [[$pin getInst] getName]]}]
}

# The net of a register's output tree at a parity: the output net for 0,
# the output of the first inverter on it for 1, or NULL
proc fanout_net_at_parity {register parity} {
  set net [[register_output $register] getNet]
  if {$parity == 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![clone_is_inverter [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return NULL
}

# Registers whose output reaches more than limit leaf pins through buffers
# and inverters (the count of scripts/check_fanout.tcl) hand their leaves
# nearest a clone to that clone, while the clone stays within the limit.
# Original and clone hold the same value in every functional cycle (the
# clone check, scripts/check_clones.tcl), and a leaf keeps its parity: it
# moves to the clone's output net or to the output of the inverter on it.
# Returns the number of leaves moved.
proc eco_balance_register_fanout {limit} {
  set block [ord::get_db_block]
  set clones [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> original_name]
        && [$inst findITerm CLK] ne "NULL"} {
      dict lappend clones $original_name $inst
    }
  }
  set moved 0
  dict for {original_name group} $clones {
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [register_output $original] eq ""} continue
    set leaves [lindex [fanout_tree [[register_output $original] getNet]] 0]
    set excess [expr {[llength $leaves] - $limit}]
    if {$excess <= 0} continue
    puts "eco_fanout: $original_name drives [llength $leaves] leaf pins against $limit"
    foreach clone $group {
      if {$excess <= 0} break
      if {[register_output $clone] eq ""} continue
      set room [expr {$limit - [llength [lindex [fanout_tree [[register_output $clone] getNet]] 0]]}]
      if {$room <= 0} continue
      lassign [inst_centre $clone] clone_x clone_y
      set candidates {}
      foreach leaf $leaves {
        if {![fanout_movable $leaf]} continue
        lassign $leaf pin parity x y
        if {[fanout_net_at_parity $clone $parity] eq "NULL"} continue
        lappend candidates [list [expr {abs($x - $clone_x) + abs($y - $clone_y)}] $pin $parity]
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        if {$excess <= 0 || $room <= 0} break
        lassign $candidate distance pin parity
        set target [fanout_net_at_parity $clone $parity]
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        puts [format "eco_fanout: %s from %s to %s (%s, parity %d, %.1f um from the clone)" \
                $name [[$pin getNet] getName] [$target getName] [$clone getName] $parity \
                [expr {$distance / 1000.0}]]
        $pin disconnect
        $pin connect $target
        incr moved
        incr excess -1
        incr room -1
      }
    }
    if {$excess > 0} {
      puts "eco_fanout: $original_name still $excess leaf pins over, no clone with room"
    }
  }
  puts "eco_fanout: $moved leaf pins moved to clones"
  return $moved
}

# -----------------------------------------------------------------------------
# Clock leaf drivers
# -----------------------------------------------------------------------------

# Drive strength from a master's name (BUFx12f -> 12), or 0
proc drive_strength {master_name} {
  if {[regexp {x([0-9]+)[a-z]*_ASAP7} $master_name -> drive]} {
    return $drive
  }
  return 0
}

# The drivers of the clock nets whose register clock pins read over target
# ps at TT on the extracted route (flow/srs_chest/eco_clock_nets.tcl) take
# the smallest master of their family with at least ratio times their drive.
# A step of one master size (eco_size_clock_drivers) left the widest pins
# within 3 ps of where they were after the next route.
proc eco_size_clock_drivers_by {stage input spef target ratio} {
  set block [ord::get_db_block]
  set listing [exec env ECO_INPUT=$input ECO_SPEF=$spef ECO_CLOCK_SLEW=$target \
                 openroad -no_init -no_splash -threads 4 -exit flow/srs_chest/eco_clock_nets.tcl 2>@ stderr]
  set nets [dict create]
  set listed 0
  foreach line [split $listing "\n"] {
    if {[regexp {^ECO_CLOCK_NET (\S+) ([0-9.]+)$} $line -> name slew]} {
      dict set nets $name $slew
    } elseif {[regexp {^eco_clock_nets: [0-9]+ register clock pins read} $line]} {
      set listed 1
    }
  }
  if {!$listed} {
    error "$stage: the clock net listing did not end: $listing"
  }
  puts "$stage: [dict size $nets] clock nets with register pins over $target ps at TT"
  set resized 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$stage: clock net $name is not in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "$stage: clock net $name has no cell driver, left"
      continue
    }
    set wanted [expr {$ratio * [drive_strength [[$driver getMaster] getName]]}]
    set new ""
    foreach master [larger_masters [$driver getMaster]] {
      set new $master
      if {[drive_strength [$master getName]] >= $wanted} break
    }
    if {$new eq ""} {
      puts "$stage: clock net $name, no larger master for [[$driver getMaster] getName], left"
      continue
    }
    puts [format "$stage: clock net %s at %.1f ps, %s %s to %s" $name $slew [$driver getName] \
            [[$driver getMaster] getName] [$new getName]]
    $driver swapMaster $new
    incr resized
  }
  puts "$stage: $resized clock drivers sized up"
  return $resized
}
