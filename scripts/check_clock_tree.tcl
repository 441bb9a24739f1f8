# =============================================================================
# check_clock_tree.tcl    Clock insertion delay, skew and macro clock pins
# =============================================================================

# Run in openroad from the project's root with DATABASE and SDC set, and
# SPEF for the extracted layout. Where tiles are placed, TILE_INSERTION
# gives the tile's mean register latency (ps) at the same CORNER. With
# BROKEN set, buffers are planted in memory ahead of the latest register,
# which must fail.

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

# Without a clock figure in the limits, every sink is held within 30 ps of
# its intended arrival, the window that sign-off gives port registers on
# ASAP7. Registers are intended at the mean, SRAM clock pins 50 ps ahead of
# it and tile clock pins ahead by the tile's own insertion delay.
set window           30.0
set sram_lead        50.0

# Planted fault: buffers in front of one register's clock pin
set planted_master   BUFx2_ASAP7_75t_R
set planted_count    8

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Kit cells of the corner, the register file and the tile, each by the
# corner's role
proc read_views {corner} {
  global platform_dir
  set role [dict get {SS slow TT typical FF fast} $corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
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
  return $macros
}

# Arrival of the clock's rising edge, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins and macro clock pins by clock: {clock {pin arrival}}
proc clock_sinks {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    # Clock gates are nodes of the tree, not its sinks
    if {[string match ICG* [$master getName]]} continue
    set time [arrival $pin]
    foreach clock [get_property $pin clocks] {
      dict lappend registers [get_name $clock] [list $pin $time]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        dict lappend macros [get_name $clock] [list $pin [arrival $pin] [[$inst getMaster] getName]]
      }
    }
  }
  return [list $registers $macros]
}

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

proc plant_delay {pin} {
  global planted_master planted_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $planted_master]
  set sink [sta::sta_to_db_pin $pin]
  set inst [$sink getInst]
  lassign [$inst getLocation] x y
  set net [$sink getNet]
  for {set i 0} {$i < $planted_count} {incr i} {
    set buffer [odb::dbInst_create $block $master planted_clock_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block planted_clock_net_$i]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  $sink disconnect
  $sink connect $net
  puts "broken: $planted_count x $planted_master planted ahead of [get_full_name $pin]"
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

proc limit_values {file} {
  set found {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(clock_[a-z_]*_ns)\s*=\s*([-0-9.eE]+)} $line -> key value]} {
      dict set found $key $value
    }
  }
  close $stream
  return $found
}

proc run_check {} {
  global window sram_lead
  set database [require_env DATABASE]
  set sdc [require_env SDC]
  set corner [env_or CORNER SS]
  if {$corner ni {SS TT FF}} {
    error "CORNER $corner is not SS, TT or FF"
  }

  read_db $database
  set block [ord::get_db_block]
  set design [$block getName]
  set limits_file [env_or LIMITS signoff/$design.limits.toml]
  if {![file exists $limits_file]} {
    error "limits file $limits_file does not exist"
  }
  set macros [read_views $corner]
  read_sdc $sdc
  puts "database $database, design $design, corner $corner, mode [env_or SIGNOFF_MODE func]"

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [require_env SPEF]
    puts "parasitics from $::env(SPEF)"
  } else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "INFO  parasitics estimated from placement, no SPEF given"
  }
  set_propagated_clock [all_clocks]

  if {[info exists ::env(BROKEN)]} {
    set latest ""
    foreach pin [all_registers -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      set time [arrival $pin]
      if {$time ne "" && ($latest eq "" || $time > [lindex $latest 1])} {
        set latest [list $pin $time]
      }
    }
    plant_delay [lindex $latest 0]
  }

  # Limits of the specification, else the stated windows
  set limits [limit_values $limits_file]
  set skew_limit ""
  if {[dict exists $limits clock_skew_ns]} {
    set skew_limit [expr {1000.0 * [dict get $limits clock_skew_ns]}]
    puts "INFO  skew judged against clock_skew_ns = [dict get $limits clock_skew_ns] of $limits_file"
  } else {
    puts "INFO  $limits_file sets no clock_skew_ns or clock_latency_ns, so each sink is judged within"
    puts "INFO  [format %.0f $window] ps of its intended arrival: registers at their clock's mean, SRAM clock pins"
    puts "INFO  [format %.0f $sram_lead] ps ahead of it, tile clock pins ahead by the tile's insertion delay"
  }
  set latency_limit ""
  if {[dict exists $limits clock_latency_ns]} {
    set latency_limit [expr {1000.0 * [dict get $limits clock_latency_ns]}]
    puts "INFO  insertion delay judged against clock_latency_ns = [dict get $limits clock_latency_ns] of $limits_file"
  }

  lassign [clock_sinks] registers macro_pins
  if {![dict size $registers]} {
    error "no register clock pin is reached by a clock"
  }

  # Insertion delay and skew by clock
  puts ""
  puts [format "%-10s %9s %9s %9s %9s %9s  %s" clock registers "min ps" "mean ps" "max ps" "skew ps" "latest register"]
  set means {}
  set figures {}
  foreach clock [lsort [dict keys $registers]] {
    set times {}
    set unreached 0
    set latest ""
    foreach entry [dict get $registers $clock] {
      lassign $entry pin time
      if {$time eq ""} {
        incr unreached
        continue
      }
      lappend times $time
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $pin $time]
      }
    }
    if {![llength $times]} {
      error "no arrival at any register of $clock"
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    lappend figures [list $clock [llength $times] $unreached $minimum $mean $maximum [get_full_name [lindex $latest 0]]]
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $times] $minimum $mean $maximum \
            [expr {$maximum - $minimum}] [get_full_name [lindex $latest 0]]]
  }
  puts ""

  foreach row $figures {
    lassign $row clock count unreached minimum mean maximum latest
    set skew [expr {$maximum - $minimum}]
    set spread [expr {max($maximum - $mean, $mean - $minimum)}]
    puts [format "FIGURE insertion_mean_ps %s %.1f" $clock $mean]
    item [expr {$unreached == 0}] "reached $clock" "$count registers with an arrival, $unreached without"
    if {$skew_limit ne ""} {
      item [expr {$skew <= $skew_limit}] "skew $clock" [format "%.1f ps (limit %.0f)" $skew $skew_limit]
    } else {
      item [expr {$spread <= $window}] "registers $clock" \
        [format "furthest %.1f ps from the mean %.1f (window %.0f), skew %.1f, latest %s" $spread $mean $window $skew $latest]
    }
    if {$latency_limit ne ""} {
      item [expr {$maximum <= $latency_limit}] "latency $clock" [format "%.1f ps (limit %.0f)" $maximum $latency_limit]
    }
  }

  # Macro clock pins against the register tree's mean
  if {[llength $macros]} {
    set tile_insertion [env_or TILE_INSERTION ""]
    set offsets {}
    puts ""
    puts [format "%-10s %-34s %9s %9s %9s" clock "macro clock pin" "arrival" "offset" "intended"]
    dict for {clock entries} $macro_pins {
      foreach entry $entries {
        lassign $entry pin time macro
        set name [get_full_name $pin]
        if {$time eq "" || ![dict exists $means $clock]} {
          item 0 "macro pin" "$name has no arrival of $clock"
          continue
        }
        set offset [expr {$time - [dict get $means $clock]}]
        if {$macro eq "srs_tile"} {
          if {$tile_insertion eq ""} {
            item 0 "tile pin" "$name: TILE_INSERTION is not set, so the intended arrival is unknown"
            continue
          }
          set intended [expr {-$tile_insertion}]
        } else {
          set intended [expr {-$sram_lead}]
        }
        set mark [expr {abs($offset - $intended) > $window ? "over" : ""}]
        puts [format "%-10s %-34s %9.1f %9.1f %9.1f  %s" $clock $name $time $offset $intended $mark]
        dict lappend offsets $macro [expr {abs($offset - $intended)}]
      }
    }
    puts ""
    foreach macro $macros {
      if {![dict exists $offsets $macro]} {
        item 0 "$macro pins" "no clock pin of $macro was judged"
        continue
      }
      set errors [dict get $offsets $macro]
      set over 0
      foreach miss $errors {
        incr over [expr {$miss > $window}]
      }
      item [expr {$over == 0}] "$macro pins" [format "%d clock pins, worst %.1f ps off the intended arrival, %d over %.0f" \
                                                [llength $errors] [tcl::mathfunc::max {*}$errors] $over $window]
    }
  }
}

if {[catch run_check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_CLOCK_TREE FAIL ($failures items)"
  exit 1
}
puts "CHECK_CLOCK_TREE PASS"
