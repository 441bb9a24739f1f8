# =============================================================================
# check_fanout.tcl    Register fanout through buffers to leaf pins
# =============================================================================

# Run in openroad from the project's root with DATABASE set (a placed or
# routed database of either level). With BROKEN set, one group of clone
# registers is judged alone, then merged in memory as synthesis once did and
# judged again, which must fail. Exits 1 unless every item passes.

source flow/common/scan.tcl

set fanout_limit 16
set worst_count  30

# Drivers that are no register and are left out of the limit
set excluded_ports {
  clk_core  "clock port, the tree is built by clock tree synthesis for skew and slew"
  clk_cfg   "clock port, the tree is built by clock tree synthesis for skew and slew"
  scan_en   "test net into SE pins and clock gate test enables, switched only between shift and capture"
  test_mode "static mode pin, constant in every mode"
}
set excluded_masters {
  ICG*      "clock gate output, part of the clock tree"
}

# The tile's inputs are driven by the top's feeder and return registers, so
# their loads inside the tile count toward those registers. The top's inputs
# are driven outside the block and are only listed.
set registered_inputs {srs_tile}

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Leaf sinks of a net through buffers and inverters: each input pin of any
# other cell, macro pin and output port counts once. Returns
# {sinks buffers depth kinds}, kinds a dict of counts by pin kind. The SI pin
# of a register's successor in its scan chain counts too, because it loads
# the same net in every mode.
proc leaf_sinks {net {depth 0}} {
  set sinks 0
  set buffers 0
  set deepest $depth
  set kinds [dict create]
  if {$net eq "NULL" || $depth > 64} {
    return [list 0 0 $depth $kinds]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      dict incr kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer [$master getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        lassign [leaf_sinks [$output getNet] [expr {$depth + 1}]] more more_buffers more_depth more_kinds
        incr sinks $more
        incr buffers $more_buffers
        set deepest [expr {max($deepest, $more_depth)}]
        dict for {kind count} $more_kinds {
          dict incr kinds $kind $count
        }
      }
      continue
    }
    incr sinks
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict incr kinds macro
    } elseif {$pin eq "SI"} {
      dict incr kinds scan
    } elseif {$pin eq "SE"} {
      dict incr kinds enable
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
      dict incr kinds clock
    } else {
      dict incr kinds data
    }
  }
  return [list $sinks $buffers $deepest $kinds]
}

# Cells whose input is on the net through buffers, other than registers
proc bypass_gates {net} {
  set gates {}
  if {$net eq "NULL"} {
    return $gates
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend gates {*}[bypass_gates [$output getNet]]
        }
      }
    } elseif {![$master isBlock] && ![is_storage [$master getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc kinds_text {kinds} {
  set parts {}
  foreach kind {data clock scan enable macro port} {
    if {[dict exists $kinds $kind]} {
      lappend parts "$kind [dict get $kinds $kind]"
    }
  }
  return [join $parts ", "]
}

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# Clone registers (one D net, master and clock) that each meet the limit and
# together carry the most loads
proc clone_group {} {
  global fanout_limit
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_storage $master]} continue
    set d [$inst findITerm D]
    set q [$inst findITerm QN]
    if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} continue
    lappend clones([list [[$d getNet] getName] $master [[[$inst findITerm CLK] getNet] getName]]) $inst
  }
  set best {}
  set best_loads 0
  foreach key [array names clones] {
    if {[llength $clones($key)] < 2} continue
    set loads 0
    set within 1
    foreach clone $clones($key) {
      set sinks [lindex [leaf_sinks [[$clone findITerm QN] getNet]] 0]
      set within [expr {$within && $sinks <= $fanout_limit}]
      incr loads $sinks
    }
    if {$within && $loads > $best_loads} {
      set best $clones($key)
      set best_loads $loads
    }
  }
  if {$best_loads <= $fanout_limit} {
    error "no clone registers to merge past the limit"
  }
  return $best
}

# Every load of the clones moves to the first, as when synthesis merged
# equal registers
proc merge_clones {clones} {
  set target [[[lindex $clones 0] findITerm QN] getNet]
  foreach clone [lrange $clones 1 end] {
    foreach iterm [[[$clone findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Register outputs, macro outputs (registers inside the tile), reset bypass
# gates and input ports, each with its leaf sinks. With a list of instances,
# only their registers.
proc driver_rows {only} {
  global excluded_ports excluded_masters registered_inputs excluded
  set block [ord::get_db_block]
  set rows {}
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[llength $only] && $inst ni $only} continue
    if {[is_storage $name]} {
      set kind register
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[matches_any $name [dict keys $excluded_masters]]} {
      foreach {pattern reason} $excluded_masters {
        if {[string match $pattern $name]} {
          dict lappend excluded "$pattern: $reason" [$inst getName]
        }
      }
      continue
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [leaf_sinks [$iterm getNet]] sinks buffers depth kinds
      lappend rows [list $sinks "[$inst getName]/[[$iterm getMTerm] getName]" $name $kind $buffers $depth $kinds]
    }
  }
  if {[llength $only]} {
    return [lsort -integer -decreasing -index 0 $rows]
  }

  set port_kind [expr {[$block getName] in $registered_inputs ? "port" : "input"}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[dict exists $excluded_ports $name]} {
      dict lappend excluded "$name: [dict get $excluded_ports $name]" $name
      continue
    }
    lassign [leaf_sinks [$bterm getNet]] sinks buffers depth kinds
    lappend rows [list $sinks $name $port_kind $port_kind $buffers $depth $kinds]
  }

  # A reset synchronizer ends in the gate that bypasses it from its pin in
  # scan modes. That gate drives the reset tree for the synchronizer's last
  # stage, so its loads are judged as a register's.
  set mode [$block findBTerm test_mode]
  if {$mode ne "NULL"} {
    foreach inst [bypass_gates [$mode getNet]] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [leaf_sinks [$iterm getNet]] sinks buffers depth kinds
        lappend rows [list $sinks "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] reset \
                        $buffers $depth $kinds]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $rows]
}

proc print_worst {rows} {
  global worst_count
  puts ""
  puts [format "%-4s %5s %7s %5s  %-8s %-60s %s" rank sinks buffers depth driver pin "sink pins"]
  set rank 0
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    lassign $row sinks pin master kind buffers depth kinds
    incr rank
    puts [format "%-4d %5d %7d %5d  %-8s %-60s %s" $rank $sinks $buffers $depth $kind $pin [kinds_text $kinds]]
  }
  puts ""
}

proc judge {rows} {
  global fanout_limit
  set registers 0
  foreach kind {register macro reset port input} {
    set judged 0
    set over {}
    set by_scan 0
    set worst 0
    foreach row $rows {
      lassign $row sinks pin master row_kind buffers depth kinds
      if {$row_kind ne $kind} continue
      incr judged
      set worst [expr {max($worst, $sinks)}]
      if {$sinks > $fanout_limit} {
        lappend over "$pin ($sinks)"
        if {[dict exists $kinds scan] && $sinks - [dict get $kinds scan] <= $fanout_limit} {
          incr by_scan
        }
      }
    }
    if {$kind eq "input"} {
      if {$judged} {
        puts "INFO  inputs         $judged top inputs listed, not judged, worst $worst, [llength $over] over $fanout_limit [lrange $over 0 4]"
      }
      continue
    }
    if {$judged == 0 && $kind ne "register"} {
      continue
    }
    item [expr {![llength $over] && $judged > 0}] "${kind}s" \
      "$judged outputs judged, worst $worst, [llength $over] over $fanout_limit ($by_scan of them only by an SI load) [lrange $over 0 4]"
  }
}

proc run_check {} {
  global fanout_limit excluded
  if {![info exists ::env(DATABASE)]} {
    error "DATABASE is not set"
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  puts "database $::env(DATABASE), design [$block getName], limit $fanout_limit leaf sinks"

  if {[info exists ::env(BROKEN)]} {
    set clones [clone_group]
    puts "broken: [llength $clones] clones of [[lindex $clones 0] getName], judged before and after merging"
    judge [driver_rows $clones]
    merge_clones $clones
    set rows [driver_rows $clones]
    print_worst $rows
    judge $rows
    return
  }

  set rows [driver_rows {}]
  print_worst $rows
  dict for {reason names} $excluded {
    puts "INFO  excluded       [llength $names] drivers, $reason"
  }
  judge $rows
}

if {[catch run_check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_FANOUT FAIL ($failures items)"
  exit 1
}
puts "CHECK_FANOUT PASS"
