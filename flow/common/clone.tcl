# =============================================================================
# clone.tcl    Register clones by placed sink location
# =============================================================================

# Uses is_storage, is_scan_flop, matches_any, inst_centre and bterm_centre
# from scan.tcl.

proc clone_is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc clone_is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Leaf pins of a net through buffers and inverters, each as {pin parity x y}
# with parity 1 behind an odd number of inverters. Also gives the tree's
# cells, the master of the inverter nearest the root and whether any cell or
# net of the tree is marked do-not-touch.
proc fanout_tree {root} {
  set leaves {}
  set cells {}
  set inverter ""
  set untouchable [$root isDoNotTouch]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaves [list $bterm $parity {*}[bterm_centre $bterm]]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clone_is_buffer [$master getName]]} {
        set next $parity
        if {[clone_is_inverter [$master getName]]} {
          set next [expr {1 - $parity}]
          if {$inverter eq ""} {
            set inverter $master
          }
        }
        if {[$inst isDoNotTouch]} {
          set untouchable 1
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            if {[[$output getNet] isDoNotTouch]} {
              set untouchable 1
            }
            lappend queue [list [$output getNet] $next]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [inst_centre $inst] x y
      }
      lappend leaves [list $iterm $parity $x $y]
    }
  }
  return [list $leaves $cells $inverter $untouchable]
}

# Driver of a net back through buffers and inverters: {port bterm},
# {register inst}, {logic inst} or {none {}}
proc fanin_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return [list none {}]
    }
    set master_name [[$driver getMaster] getName]
    if {[is_storage $master_name]} {
      return [list register $driver]
    }
    if {![clone_is_buffer $master_name]} {
      return [list logic $driver]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return [list none {}]
}

# Driver behind the data input of a register
proc data_root {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return [list none {}]
  }
  return [fanin_root [$data getNet]]
}

# The one connected output of a register, or empty when it has none or several
proc register_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

# Cut {pin parity x y} points into count groups of near-equal size, each cut
# across the wider side of the points' bounding box
proc split_by_location {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 2]
    lappend ys [lindex $point 3]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 2 : 3}]
  set points [lsort -integer -index $axis $points]

  set lower [expr {$count / 2}]
  set cut [expr {[llength $points] * $lower / $count}]
  return [concat \
    [split_by_location [lrange $points 0 [expr {$cut - 1}]] $lower] \
    [split_by_location [lrange $points $cut end] [expr {$count - $lower}]]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 2]
    incr y [lindex $point 3]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Origin that puts a cell's centre on a point, inside the core
proc centred_origin {master point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

# First free name of the form BASE_SUFFIX_N, N from 1
proc free_inst_name {base suffix} {
  set block [ord::get_db_block]
  for {set n 1} {1} {incr n} {
    set name "${base}_${suffix}_$n"
    if {[$block findInst $name] eq "NULL"} {
      return $name
    }
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  for {set n 1} {[$block findNet $name] ne "NULL"} {incr n} {
    set name "${base}_$n"
  }
  return [odb::dbNet_create $block $name]
}

proc place_at {inst point} {
  $inst setOrient R0
  $inst setLocation {*}[centred_origin [$inst getMaster] $point]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Cloning
# -----------------------------------------------------------------------------

# Split the leaf sinks of one register into count groups by location, or
# into groups of at most group_limit when count is empty. The group nearest
# the register stays on it and every other group gets a clone with the
# register's master and input nets, placed at the group's centroid. The old
# buffer and inverter tree goes. A group with inverted sinks drives them
# through one inverter of the tree's first inverter master, placed at their
# centroid. Returns {clones inverters removed}.
proc clone_register {inst count group_limit} {
  set block [ord::get_db_block]
  set output [register_output $inst]
  set root [$output getNet]
  lassign [fanout_tree $root] leaves cells inverter_master
  if {$count eq ""} {
    set count [expr {([llength $leaves] + $group_limit - 1) / $group_limit}]
  }

  set groups [split_by_location $leaves $count]
  set home [inst_centre $inst]
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - [lindex $home 0]) + abs($y - [lindex $home 1])}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]

  # Old tree out
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  set tree_nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tree_nets [$iterm getNet]
      }
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $tree_nets {
    odb::dbNet_destroy $net
  }

  # The scan input is left to the stitcher
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] eq "SI" || [$iterm getNet] eq "NULL"} continue
    lappend inputs [list [$mterm getName] [$iterm getNet]]
  }
  set base [$inst getName]
  regexp {^(.*)_clone_[0-9]+$} $base -> base

  set clones 0
  set inverters 0
  set first 1
  foreach group $groups {
    if {$first} {
      set driver $inst
      set net $root
      set first 0
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] [free_inst_name $base clone]]
      foreach input $inputs {
        lassign $input pin input_net
        [$driver findITerm $pin] connect $input_net
      }
      place_at $driver [centroid $group]
      set net [new_net "[$driver getName]_out"]
      [$driver findITerm [[$output getMTerm] getName]] connect $net
      incr clones
    }

    set inverted {}
    foreach leaf $group {
      if {[lindex $leaf 1]} {
        lappend inverted $leaf
      } else {
        [lindex $leaf 0] connect $net
      }
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block $inverter_master [free_inst_name [$driver getName] invert]]
      place_at $inverter [centroid $inverted]
      set inverted_net [new_net "[$inverter getName]_out"]
      foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $inverted_net
        }
      }
      foreach leaf $inverted {
        [lindex $leaf 0] connect $inverted_net
      }
      incr inverters
    }
  }
  return [list $clones $inverters [llength $cells]]
}

# Registers whose output reaches more than the functional limit of leaf
# sinks, each as {inst sinks reason}. The reason is empty for a register that
# can be cloned.
proc heavy_registers {functional_limit exclude} {
  set heavy {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_storage $master_name]} continue
    set output [register_output $inst]
    if {$output eq ""} continue
    lassign [fanout_tree [$output getNet]] leaves cells inverter untouchable
    set sinks [llength $leaves]
    if {$sinks <= $functional_limit} continue

    set reason ""
    if {[matches_any [$inst getName] $exclude]} {
      set reason "excluded"
    } elseif {![is_scan_flop $master_name]} {
      set reason "no scan flop"
    } elseif {$untouchable} {
      set reason "do-not-touch tree"
    } else {
      foreach leaf $leaves {
        set pin [lindex $leaf 0]
        if {[string match *dbITerm* $pin] && [$pin getInst] eq $inst} {
          set reason "feeds itself"
        } elseif {[string match *dbITerm* $pin] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
          set reason "drives a clock pin"
        }
      }
    }
    lappend heavy [list $inst $sinks $reason]
  }
  return $heavy
}

# Clone every register whose output reaches more than limit leaf sinks
# through buffers and inverters. This runs before scan stitching, so each
# scan flop keeps one sink free for the SI of its chain successor.
#
# Each clone adds a load to the register's data driver. A register fed by
# another register goes first, and the next pass splits the feeder with those
# loads in place. Registers fed by an input port (when port_limit is set) or
# by an excluded register share that driver's spare sinks in a last pass, so
# they can stay over the limit.
proc clone_registers {limit exclude port_limit} {
  set functional_limit [expr {$limit - 1}]
  set start [llength [[ord::get_db_block] getInsts]]
  set total_clones 0
  set total_inverters 0
  set total_removed 0
  set registers 0

  set ports_done 0
  for {set pass 1} {$pass <= 16} {incr pass} {
    set free {}
    set held {}
    foreach entry [heavy_registers $functional_limit $exclude] {
      lassign $entry inst sinks reason
      if {$reason ne ""} continue
      lassign [data_root $inst] kind driver
      if {$kind eq "port" && $port_limit ne ""} {
        dict lappend held $driver [list $inst $sinks]
      } elseif {$kind eq "register" && [matches_any [$driver getName] $exclude]} {
        dict lappend held $driver [list $inst $sinks]
      } else {
        lappend free [list $inst $driver]
      }
    }

    # Copies of the held registers, one at a time to the most loaded, while
    # the driver has sinks to spare
    set plan {}
    if {![llength $free] && !$ports_done} {
      set ports_done 1
      dict for {driver members} $held {
        if {[string match *dbBTerm* $driver]} {
          set driver_limit $port_limit
          set driver_net [$driver getNet]
        } else {
          set output [register_output $driver]
          if {$output eq ""} continue
          set driver_limit $limit
          set driver_net [$output getNet]
        }
        set spare [expr {$driver_limit - [llength [lindex [fanout_tree $driver_net] 0]]}]
        set copies {}
        foreach member $members {
          lappend copies 1
        }
        while {$spare > 0} {
          set worst -1
          set worst_load $functional_limit
          set index 0
          foreach member $members count $copies {
            set load [expr {([lindex $member 1] + $count - 1) / $count}]
            if {$load > $worst_load} {
              set worst $index
              set worst_load $load
            }
            incr index
          }
          if {$worst < 0} break
          lset copies $worst [expr {[lindex $copies $worst] + 1}]
          incr spare -1
        }
        foreach member $members count $copies {
          if {$count > 1} {
            lappend plan [list [lindex $member 0] $count]
          }
        }
      }
    } else {
      # A register goes before the register that feeds it, so that the
      # feeder is split with the loads of the clones in place
      while {[llength $free]} {
        set feeders {}
        foreach entry $free {
          lappend feeders [lindex $entry 1]
        }
        set ready {}
        set waiting {}
        foreach entry $free {
          if {[lindex $entry 0] in $feeders} {
            lappend waiting $entry
          } else {
            lappend ready $entry
          }
        }
        if {![llength $ready]} {
          set ready $waiting
          set waiting {}
        }
        foreach entry $ready {
          lappend plan [list [lindex $entry 0] ""]
        }
        set free $waiting
      }
    }
    if {![llength $plan]} break

    set clones 0
    set inverters 0
    set removed 0
    foreach entry $plan {
      lassign [clone_register {*}$entry $functional_limit] more_clones more_inverters more_removed
      incr clones $more_clones
      incr inverters $more_inverters
      incr removed $more_removed
    }
    puts [format "clone_registers: pass %d, %d registers, %d clones, %d inverters, %d tree cells removed" \
            $pass [llength $plan] $clones $inverters $removed]
    incr registers [llength $plan]
    incr total_clones $clones
    incr total_inverters $inverters
    incr total_removed $removed
  }

  # Registers still over the limit
  set left {}
  foreach entry [heavy_registers $functional_limit $exclude] {
    lassign $entry inst sinks reason
    if {$reason eq ""} {
      lassign [data_root $inst] kind driver
      if {$kind eq "port"} {
        set reason "fed by port [$driver getName]"
      } elseif {$kind eq "register"} {
        set reason "fed by register [$driver getName]"
      } else {
        set reason "not settled"
      }
    }
    lappend left [list [$inst getName] $sinks $reason]
  }
  set left [lsort -integer -decreasing -index 1 $left]

  set finish [llength [[ord::get_db_block] getInsts]]
  puts [format "clone_registers: %d registers cloned, %d clones, %d inverters, %d tree cells removed, cells %d to %d (%+d)" \
          $registers $total_clones $total_inverters $total_removed $start $finish [expr {$finish - $start}]]
  puts [format "clone_registers: %d registers over %d functional sinks left" [llength $left] $functional_limit]
  foreach entry [lrange $left 0 19] {
    lassign $entry name sinks reason
    puts [format "  %5d  %-60s %s" $sinks $name $reason]
  }
  return [llength $left]
}
