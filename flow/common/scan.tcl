# =============================================================================
# scan.tcl    Scan flop swap and chain stitching by placement
# =============================================================================

# The kit's mux-D twin of a plain flop: DFFHQNx2_ASAP7_75t_L gives
# SDFHx2_ASAP7_75t_L. Both store D and drive QN = !D, so the swap keeps the
# function, and in shift each flop passes !SI on. Masters without a twin
# (DFFHQx4, DFFASRHQN, latches) give an empty name.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return SDF${edge}${size}_$flavour
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} $master_name]
}

# Storage cells other than clock gates
proc is_storage {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Area that the swap will add, in um2
proc scan_growth {exclude} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [matches_any [$inst getName] $exclude]} continue
    set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
  return $growth
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Replace every plain flop by its twin, keeping name, nets and place. SE and
# SI stay open until the chains are stitched. Fails on a storage cell that
# has no twin and is not excluded.
proc scan_swap {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  set orphans {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_storage $master_name] || [is_scan_flop $master_name]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend orphans "$name ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap: $twin_name is not in the database"
    }

    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      $scan setLocation {*}[$inst getLocation]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  if {[llength $orphans]} {
    error "scan_swap: no scan twin for [llength $orphans] storage cells: [lrange $orphans 0 9]"
  }
  puts "scan_swap: $swapped flops swapped, $kept left out"
  return $swapped
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour order of flops from a start point
proc nearest_neighbour_order {flops start} {
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[inst_centre $flop]]
  }
  lassign $start x y
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] flop x y
    lappend order $flop
    set points [lreplace $points $best $best]
  }
  return $order
}

# Remove cells whose every output has lost its loads, and their dead fan-in
proc sweep_unloaded {instances} {
  set removed 0
  while {[llength $instances]} {
    set inst [lindex $instances 0]
    set instances [lrange $instances 1 end]
    if {[info exists gone($inst)]} continue
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend instances [$driver getInst]
        }
      }
    }
    set gone($inst) 1
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# Stitch the scan flops into chains of balanced length. The flops are cut into
# horizontal bands of equal count, band i from the top serving chain i, and
# each band is ordered nearest-neighbour from its scan input pin. SE of every
# flop goes to the scan enable port.
proc scan_stitch {chains enable_port in_port out_port exclude} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]] && ![matches_any [$inst getName] $exclude]} {
      if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
      }
      lappend flops [list $inst {*}[inst_centre $inst]]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
  }

  set enable [[$block findBTerm $enable_port] getNet]

  # Bands from the top down
  set flops [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $flops]]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
      lappend members [lindex $flop 0]
    }
    set first [expr {$last + 1}]

    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port $in_port\[$chain\] or $out_port\[$chain\]"
    }

    # SI of each flop from the previous one's QN
    set previous [$scan_in getNet]
    foreach flop [nearest_neighbour_order $members [bterm_centre $scan_in]] {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
        $output connect $previous
      }
    }

    # The port's tie-off gives way to the last flop
    set old [$scan_out getNet]
    $scan_out connect $previous
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {![llength [$old getBTerms]] && [llength [$old getITerms]] == [llength $drivers]} {
      sweep_unloaded $drivers
    }
    puts "scan_stitch: chain $chain has [llength $members] flops"
  }
}
