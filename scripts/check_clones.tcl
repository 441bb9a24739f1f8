# =============================================================================
# check_clones.tcl    Register clones against their originals
# =============================================================================

# Run in openroad from the project's root with DATABASE set. Every register
# named ORIGINAL_clone_N must have its original, the same master family,
# and the same D and clock roots and polarities through buffers and
# inverters. A clone whose D comes from a copy of its original's next-state
# logic (cells named CLONE_cone_N, placed beside it by the third ECO round,
# flow/srs_chest/eco_cones.tcl) passes if the copy matches the original's
# logic cell by cell: the same master family on every cell, and on every
# input pin the same root, or a copy that matches in turn. With BROKEN set,
# one clone's D is moved to another net in memory first, which must fail;
# BROKEN=cone moves an input of a copied cell instead. Exits 1 unless every
# clone passes.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Driver of a net through buffers and inverters, with the inversions on the
# way: hold and repair buffers may stand on one copy's clock or D net only
proc net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      # a register clone upstream stands for its original, and is judged
      # itself; a gate clone stands for its original only if it has the
      # same master family and the same input roots
      set name [regsub {_clone_[0-9]+$} [$driver getName] {}]
      if {[regexp {^clone_[0-9]+_(.*)$} $name -> original_name]} {
        # the ECO stage escapes the dividers of a cloned gate's name
        set original_name [string map {\\/ /} $original_name]
        set original [[ord::get_db_block] findInst $original_name]
        if {$original ne "NULL" && [gate_equal $driver $original]} {
          set name $original_name
        }
      }
      return [list $name $inversions]
    }
    if {[regexp {INV} $master]} {
      incr inversions
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "too deep" $inversions]
}

# A gate clone (clone_N_NAME, from the resizer's gate cloning) and its
# original: the same master family, and on each input pin the same root
proc gate_equal {clone original} {
  set family {x[0-9p]+_ASAP7.*$}
  if {[regsub $family [[$clone getMaster] getName] {}] ne [regsub $family [[$original getMaster] getName] {}]} {
    return 0
  }
  foreach iterm [$clone getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set other [$original findITerm $pin]
    if {$other eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
    set other_net [$other getNet]
    if {$net eq "NULL" || $other_net eq "NULL"} {
      if {$net ne $other_net} {
        return 0
      }
      continue
    }
    if {[net_root $net] ne [net_root $other_net]} {
      return 0
    }
  }
  return 1
}

# Driving cell of a net through buffers and inverters, with the inversions
# on the way, or {NULL 0} for a port or an undriven net
proc root_inst {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list NULL $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return [list $driver $inversions]
    }
    if {[regexp {INV} $master]} {
      incr inversions
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list NULL $inversions]
}

# A copied cell (CLONE_cone_N) against the original cell it stands for: the
# same master family, and on each input pin the same root, or a copied cell
# that matches the original's root in turn; $cells counts the cells matched
proc copy_equal {copy original depth} {
  upvar 1 cells cells
  if {$depth > 32 || ![regexp {_cone_[0-9]+$} [$copy getName]]} {
    return 0
  }
  set family {x[0-9p]+_ASAP7.*$}
  if {[regsub $family [[$copy getMaster] getName] {}] ne [regsub $family [[$original getMaster] getName] {}]} {
    return 0
  }
  incr cells
  foreach iterm [$copy getITerms] {
    if {![$iterm isInputSignal]} continue
    set other [$original findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || [$iterm getNet] eq "NULL" || [$other getNet] eq "NULL"} {
      return 0
    }
    if {[net_root [$iterm getNet]] eq [net_root [$other getNet]]} continue
    lassign [root_inst [$iterm getNet]] copy_root copy_inversions
    lassign [root_inst [$other getNet]] original_root original_inversions
    if {$copy_root eq "NULL" || $original_root eq "NULL" || $copy_inversions != $original_inversions} {
      return 0
    }
    if {![copy_equal $copy_root $original_root [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# Planted faults: BROKEN moves a register clone's D, BROKEN=gate puts a
# copy of a clock gate with another ENA in front of a register clone (and
# BROKEN=gate_same one with the gate's own inputs), BROKEN=clock moves a
# register clone's clock pin behind a clock gate, BROKEN=cone moves an
# input of a copied cell of a clone's next-state logic
set clones {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone_[0-9]+$} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend clones $inst
  }
}
if {[info exists ::env(BROKEN)] && $::env(BROKEN) in {gate gate_same}} {
  # A cloned clock gate in front of a register clone whose original sits
  # behind the gate it copies. The layout has none since the clock tree
  # stage stops on a cloned gate, so the plant makes one: a copy of the
  # original's gate named as the resizer names its clones, on the same
  # clock, driving the clone alone. BROKEN=gate connects the copy's ENA to
  # another net, which must fail; BROKEN=gate_same keeps the gate's own
  # ENA, which must pass, so that the failure is the copy's input and not
  # the copy itself.
  set planted 0
  foreach victim $clones {
    regexp {^(.*)_clone_[0-9]+$} [$victim getName] -> original_name
    set original [$block findInst $original_name]
    if {$original eq "NULL"} continue
    lassign [root_inst [[$original findITerm CLK] getNet]] gate inversions
    if {$gate eq "NULL" || $inversions != 0 || ![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [root_inst [[$victim findITerm CLK] getNet]] victim_gate victim_inversions
    if {$victim_gate ne $gate || $victim_inversions != 0} continue
    set copy_name "clone_1_[$gate getName]"
    if {[$block findInst $copy_name] ne "NULL"} {
      puts "FAIL  planted     $copy_name exists already"
      exit 1
    }
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set gated [odb::dbNet_create $block "${copy_name}_gclk"]
    [$copy findITerm GCLK] connect $gated
    [$victim findITerm CLK] connect $gated
    if {$::env(BROKEN) eq "gate"} {
      set other [[[lindex $clones 0] findITerm QN] getNet]
      if {$other eq [[$gate findITerm ENA] getNet]} {
        set other [[[lindex $clones 1] findITerm QN] getNet]
      }
      [$copy findITerm ENA] connect $other
      puts "INFO  planted     $copy_name copies [$gate getName] with ENA on [$other getName], and clocks [$victim getName]"
    } else {
      puts "INFO  planted     $copy_name copies [$gate getName] with its own inputs, and clocks [$victim getName]"
    }
    set planted 1
    break
  }
  if {!$planted} {
    puts "FAIL  planted     no register clone whose original and itself sit behind one clock gate"
    exit 1
  }
} elseif {[info exists ::env(BROKEN)] && $::env(BROKEN) eq "clock"} {
  # A register clone moved onto a clock gate's gated net, whose root is
  # the gate rather than its original's
  set planted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set victim [lindex $clones 0]
    [$victim findITerm CLK] connect $gated
    puts "INFO  planted     CLK of [$victim getName] moved to [$gated getName]"
    set planted 1
    break
  }
  if {!$planted} {
    puts "FAIL  planted     no clock gate to plant a fault behind"
    exit 1
  }
} elseif {[info exists ::env(BROKEN)] && $::env(BROKEN) eq "cone"} {
  set planted 0
  foreach inst [$block getInsts] {
    if {![regexp {_cone_[0-9]+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set other [[[lindex $clones 0] findITerm QN] getNet]
      $iterm connect $other
      puts "INFO  planted     [[$iterm getMTerm] getName] of [$inst getName] moved to [$other getName]"
      set planted 1
      break
    }
    if {$planted} break
  }
  if {!$planted} {
    puts "FAIL  planted     no copied cell to plant a fault in"
    exit 1
  }
} elseif {[info exists ::env(BROKEN)]} {
  set victim [lindex $clones 0]
  set other [[[lindex $clones 1] findITerm QN] getNet]
  [$victim findITerm D] connect $other
  puts "INFO  planted     D of [$victim getName] moved to [$other getName]"
}

set failures 0
set checked 0
set copied 0
foreach clone $clones {
  regexp {^(.*)_clone_[0-9]+$} [$clone getName] -> original_name
  set original [$block findInst $original_name]
  set name [$clone getName]
  incr checked
  if {$original eq "NULL"} {
    puts "FAIL  clone       $name: no original $original_name"
    incr failures
    continue
  }
  set clone_family [regsub {x[0-9p]+_ASAP7.*$} [[$clone getMaster] getName] {}]
  set original_family [regsub {x[0-9p]+_ASAP7.*$} [[$original getMaster] getName] {}]
  if {$clone_family ne $original_family} {
    puts "FAIL  clone       $name: master $clone_family against $original_family"
    incr failures
  }
  set clone_data [net_root [[$clone findITerm D] getNet]]
  set original_data [net_root [[$original findITerm D] getNet]]
  if {$clone_data ne $original_data} {
    lassign [root_inst [[$clone findITerm D] getNet]] copy copy_inversions
    lassign [root_inst [[$original findITerm D] getNet]] logic logic_inversions
    set cells 0
    if {$copy ne "NULL" && $logic ne "NULL" && $copy_inversions == $logic_inversions
        && [copy_equal $copy $logic 0]} {
      puts "INFO  clone       $name: D from a copy of its original's next-state logic, $cells cells matched"
      incr copied
    } else {
      puts "FAIL  clone       $name: D from $clone_data against $original_data"
      incr failures
    }
  }
  set clone_clock [net_root [[$clone findITerm CLK] getNet]]
  set original_clock [net_root [[$original findITerm CLK] getNet]]
  if {$clone_clock ne $original_clock} {
    puts "FAIL  clone       $name: clock root $clone_clock against $original_clock"
    incr failures
  }
}

if {$checked == 0} {
  puts "FAIL  clones      no register clone found in $::env(DATABASE)"
  incr failures
}
if {$failures == 0} {
  puts "PASS  clones      $checked register clones with their original's master family, D root and clock root ($copied through a copy of the original's logic)"
  puts "CHECK_CLONES PASS"
  exit 0
}
puts "FAIL  clones      $failures faults in $checked register clones"
puts "CHECK_CLONES FAIL"
exit 1
