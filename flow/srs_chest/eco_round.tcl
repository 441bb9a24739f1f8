# =============================================================================
# eco_round.tcl    Steps shared by the ECO rounds on the routed top
# =============================================================================
#
# The second and third ECO rounds (10_eco_2.tcl, 10_eco_3.tcl) each read
# the parasitics of the route they start from, size up slow clock drivers,
# repair, legalize only what changed, and route again. Each step is a
# procedure here; each round's script says which it runs and with what.
# The stage's name (10_eco_2, 10_eco_3) prefixes its messages and reports.

# -----------------------------------------------------------------------------
# Parasitics of the route
# -----------------------------------------------------------------------------

# In a session of its own, as in the ECO stage: the extraction rewrites the
# wires of the database it runs on. Reads the parasitics at every loaded
# corner and returns the SPEF's path.
proc eco_read_route_parasitics {input work} {
  escape_clone_names
  separate_net_names
  exec env ECO_INPUT=$input BUILD_DIR=$work \
    openroad -no_init -no_splash -threads 4 -exit flow/srs_chest/eco_extract.tcl >@ stdout 2>@ stderr
  foreach scene [sta::scenes] {
    read_spef -corner $scene $work/eco/10_drt.spef
  }
  return $work/eco/10_drt.spef
}

# -----------------------------------------------------------------------------
# Clock pin slew at TT
# -----------------------------------------------------------------------------

# Masters of the same function and threshold voltage, by area
proc larger_masters {master} {
  if {![regexp {^([A-Z]+)x[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family vt]} {
    return {}
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${family}x\[0-9a-z\]+${vt}\$" [$other getName]]} continue
      if {[string match *DC* [$other getName]]} continue
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_area > $area} {
        lappend found [list $other_area $other]
      }
    }
  }
  set masters {}
  foreach pair [lsort -real -index 0 $found] {
    lappend masters [lindex $pair 1]
  }
  return $masters
}

# Clock nets with register clock pins over the target at TT, from a session
# with the typical corner alone (flow/srs_chest/eco_clock_nets.tcl); each
# net's driver is sized up one step
proc eco_size_clock_drivers {stage input spef target} {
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
    set larger [larger_masters [$driver getMaster]]
    if {![llength $larger]} {
      puts "$stage: clock net $name, no larger master for [[$driver getMaster] getName], left"
      continue
    }
    set new [lindex $larger 0]
    puts [format "$stage: clock net %s at %.1f ps, %s %s to %s" $name $slew [$driver getName] \
            [[$driver getMaster] getName] [$new getName]]
    $driver swapMaster $new
    incr resized
  }
  puts "$stage: $resized clock drivers sized up"
  puts "$stage: widest register clock pin slew [format %.1f [clock_pin_slew]] ps over the loaded corners"
}

# -----------------------------------------------------------------------------
# Legalization of what changed
# -----------------------------------------------------------------------------

# Only new and resized cells are legalized, within the reach in um, x and y;
# the caller checks the placement.
# Repair buffers on long wires can land over a tile, whose nearest row can
# lie 40 um away, beyond the detailed placer's default reach of 27 um
# (DPL-0036 on a buffer over u_tile_4 in a trial with the fitted placement
# estimate).
proc eco_legalize_changed {instances_before reach} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Nets routed again
# -----------------------------------------------------------------------------

# Wires of a net are removed, and the net counted once in ::eco_opened
set ::eco_opened [dict create]
proc open_net {net} {
  set name [$net getName]
  if {[dict exists $::eco_opened $name]} return
  dict set ::eco_opened $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nets whose pins changed, and the nets of cells that are new, resized or
# moved; returns the number of such cells
proc eco_open_changed_nets {instances_before pins_before} {
  set block [ord::get_db_block]
  set instances_after [instance_state]
  set moved {}
  dict for {name state} $instances_after {
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  set pins_after [net_pins]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      open_net $net
    }
  }
  return [dict size $moved]
}

# The signal nets of the markers that the last route left are routed again
# as well, so that the router meets them afresh; clock nets keep their wires
proc eco_open_marker_nets {stage markers_report} {
  set block [ord::get_db_block]
  set report [open $markers_report]
  set unfound {}
  while {[gets $report line] >= 0} {
    if {![string match "srcs:*" [string trim $line]]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        lappend unfound $name
        continue
      }
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      open_net $net
    }
  }
  close $report
  if {[llength $unfound]} {
    puts "$stage: [llength $unfound] nets of the markers not found: [lrange $unfound 0 9]"
  }
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Mode full removes every wire and routes the top anew; mode incremental
# keeps the wires of the nets not opened. A kept wire can leave a pin of an
# untouched cell beside a new one without an access point (DRT-1231, seen
# on run 5's routed top). That cell's nets then lose their wires too, and
# the route is run again, up to six attempts. Returns the router's marker
# count.
proc eco_route {stage build mode} {
  set block [ord::get_db_block]
  if {$mode ni {incremental full}} {
    error "$stage: route mode is $mode, not incremental or full"
  }
  if {$mode eq "full"} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        open_net $net
      }
    }
    puts "$stage: full route, wires of [dict size $::eco_opened] nets removed"
  }

  pin_access
  global_route -congestion_report_file $build/reports/${stage}_congestion.rpt -verbose -allow_congestion

  set attempt 0
  while {1} {
    incr attempt
    # The error names only its code, so the router's log is kept to find the pin
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter 12 \
        -output_drc $build/reports/${stage}_drc.rpt \
        -drc_report_iter_step 4 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "$stage: detailed route stopped: $message"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "$stage: detailed route stopped on $pin, whose cell is not found"
    }
    puts "$stage: no access point on $pin, the nets of [$inst getName] are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        open_net $net
      }
    }
    global_route -congestion_report_file $build/reports/${stage}_congestion.rpt -verbose -allow_congestion
  }

  set markers 0
  set report [open $build/reports/${stage}_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
  puts "$stage: $markers router markers ($mode route, [dict size $::eco_opened] nets routed again)"
  return $markers
}
