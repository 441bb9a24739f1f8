# =============================================================================
# check_clock_slew.tcl    Slew at every clock tree pin against the SDC
# =============================================================================

# Run in openroad from the project's root with DATABASE and SDC set, one
# corner (CORNER SS, TT or FF) and one mode (SIGNOFF_MODE) a session, SPEF
# for the extracted layout. The limit is the SDC's set_max_transition
# -clock_path as loaded in this mode. With no such limit the check fails
# unless NO_LIMIT_EXPECTED=1.

source flow/common/platform.tcl

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
  return $::env($name)
}

set worst_count 10

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

proc read_views {corner} {
  global platform_dir
  set role [dict get {SS slow TT typical FF fast} $corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
      lappend macros [$master getName]
    }
  }
  foreach macro $macros {
    if {$macro eq "fakeregfile_128x64"} {
      read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    } elseif {$macro eq "srs_tile"} {
      set file [env_or TILE_LIBERTY build/srs_tile/views/srs_tile_$role.lib]
      if {![file exists $file]} {
        error "no Liberty view $file for the tile"
      }
      read_liberty $file
    } else {
      error "no Liberty view known for macro $macro"
    }
  }
}

# Clock path slew limits as the timer holds them: {clock limit}. OpenSTA
# keeps no Tcl reader for them, so the constraints are written out and the
# set_max_transition -clock_path lines read back.
proc clock_slew_limits {} {
  set written [file tempfile path .sdc]
  close $written
  write_sdc -no_timestamp $path
  set limits {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {\s([-0-9.eE]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value clocks]} {
      close $stream
      file delete $path
      error "unparsed limit line: $line"
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
  close $stream
  file delete $path
  return $limits
}

# Worst slew of a pin over both edges, in ps
proc pin_slew {pin} {
  set worst ""
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  return logic
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

proc run_check {} {
  global worst_count
  set database [require_env DATABASE]
  set sdc [require_env SDC]
  set corner [env_or CORNER SS]
  if {$corner ni {SS TT FF}} {
    error "CORNER $corner is not SS, TT or FF"
  }
  set mode [env_or SIGNOFF_MODE func]

  read_db $database
  read_views $corner
  read_sdc $sdc
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [require_env SPEF]
    set parasitics $::env(SPEF)
  } else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set_propagated_clock [all_clocks]
  puts "database $database, design [[ord::get_db_block] getName], corner $corner, mode $mode, parasitics $parasitics"

  set limits [clock_slew_limits]
  set unlimited {}
  foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
      lappend unlimited [get_name $clock]
    }
  }
  if {[llength $unlimited]} {
    puts "INFO  $sdc sets no set_max_transition -clock_path in mode $mode for: $unlimited"
  }

  # Pins of each clock's tree, from its source to the register and macro
  # clock pins, with their worst slew
  puts ""
  puts [format "%-10s %6s %9s %9s  %-8s %s" clock pins "limit ps" "worst ps" kind "worst pin"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      item 0 "clock $name" "has no source pin"
      continue
    }
    set rows {}
    set unread 0
    foreach pin [get_fanout -from $sources -flat] {
      set slew [pin_slew $pin]
      if {$slew eq ""} {
        incr unread
        continue
      }
      lappend rows [list $slew [get_full_name $pin] [pin_kind $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set kinds {}
    foreach row $rows {
      dict incr kinds [lindex $row 2]
    }
    lassign [lindex $rows 0] worst worst_pin worst_kind
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
    puts [format "%-10s %6d %9s %9.1f  %-8s %s" $name [llength $rows] \
            [expr {$limit eq "" ? "none" : [format %.1f $limit]}] $worst $worst_kind $worst_pin]
    puts "           pins by kind: $kinds"
    puts [format "FIGURE clock_slew_ps %s %s %s %.1f" $name $mode $corner $worst]
    item [expr {$unread == 0 && [llength $rows] > 0}] "slews read $name" "[llength $rows] pins with a slew, $unread without"

    if {$limit eq ""} {
      if {[env_or NO_LIMIT_EXPECTED 0] eq "1"} {
        item 1 "limit $name" "none in the SDC, as NO_LIMIT_EXPECTED=1 states; worst [format %.1f $worst] ps is reported only"
      } else {
        item 0 "limit $name" "none in the SDC in mode $mode, so nothing can be judged; set NO_LIMIT_EXPECTED=1 if that is intended"
      }
      continue
    }
    set over {}
    foreach row $rows {
      if {[lindex $row 0] > $limit} {
        lappend over $row
      }
    }
    foreach row [lrange $over 0 [expr {$worst_count - 1}]] {
      lassign $row slew pin kind
      puts [format "      over  %9.1f ps  %-8s %s" $slew $kind $pin]
    }
    item [expr {[llength $over] == 0}] "slew $name" \
      [format "worst %.1f ps at %s (limit %.1f), %d pins over" $worst $worst_pin $limit [llength $over]]
  }
  puts ""
}

if {[catch run_check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_CLOCK_SLEW FAIL ($failures items)"
  exit 1
}
puts "CHECK_CLOCK_SLEW PASS"
