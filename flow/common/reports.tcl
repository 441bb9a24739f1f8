# =============================================================================
# reports.tcl    Placed timing, depth of the worst paths and area
# =============================================================================

# Logic cells on a path between its start and end, buffers left out
proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {$inst ne [lindex $cells end]} {
      lappend cells $inst
    }
  }
  # The launching and capturing registers are no logic levels
  set points [get_property $path_end points]
  if {![[get_property [lindex $points 0] pin] is_top_level_port]} {
    set cells [lrange $cells 1 end]
  }
  if {![[get_property [lindex $points end] pin] is_top_level_port]} {
    set cells [lrange $cells 0 end-1]
  }
  set depth 0
  foreach inst $cells {
    if {![regexp {^(BUF|HB)} [[$inst cell] name]]} {
      incr depth
    }
  }
  return $depth
}

# Worst setup paths, one per endpoint, as slack, depth, start and end
proc worst_paths_table {count} {
  set lines [list [format "%9s %6s  %-50s %s" "Slack ps" "Levels" "Start" "End"]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "%9.1f %6d  %-50s %s" \
      [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [join $lines "\n"]
}

# Summary, worst paths and full worst path into PREFIX_timing.txt
proc report_placed {prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [string trim [sta::redirect_string_end]]
  if {$electrical eq ""} {
    set electrical "No slew, capacitance or fanout violations."
  }

  file mkdir [file dirname $prefix]
  set report [open ${prefix}_timing.txt w]
  puts $report "Setup WNS (ps)  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $report "Setup TNS (ps)  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $report "Hold WNS (ps)   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $report "Cells           $cells"
  puts $report "SLVT share      [format %.1f%% [expr {100.0 * $slvt / $cells}]]"
  puts $report "Utilization     [format %.1f%% [expr {100 * $area / $core_area}]] of [format %.1f $core_area] um2"
  puts $report ""
  puts $report [worst_paths_table 30]
  puts $report ""
  puts $report $electrical
  puts $report ""
  close $report

  report_checks -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> ${prefix}_timing.txt
  puts [exec head -40 ${prefix}_timing.txt]
}

# -----------------------------------------------------------------------------
# Stages after the clock tree
# -----------------------------------------------------------------------------

# Worst hold paths, one per endpoint, as slack, start and end
proc worst_hold_table {count scene} {
  set lines [list [format "%9s  %-50s %s" "Slack ps" "Start" "End"]]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "%9.1f  %-50s %s" \
      [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [join $lines "\n"]
}

# Widest clock-pin slew over the registers, in ps
proc clock_pin_slew {} {
  set widest 0.0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set widest [expr {max($widest, [get_property $pin slew_max])}]
  }
  return $widest
}

# Slack by corner, clock figures, worst paths and the full worst path into
# PREFIX_timing.txt, with propagated clocks
proc report_routed {prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [string trim [sta::redirect_string_end]]
  if {$electrical eq ""} {
    set electrical "No slew, capacitance or fanout violations."
  }

  file mkdir [file dirname $prefix]
  set report [open ${prefix}_timing.txt w]
  puts $report [format "%-8s %10s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Latency"]
  foreach scene [sta::scenes] {
    set corner [sta::find_scene $scene]
    puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]] \
      [mean_clock_arrival clk_core $scene]]
  }
  puts $report ""
  puts $report "Clock-pin slew  [format %.1f [clock_pin_slew]] ps"
  puts $report "Cells           $cells"
  puts $report "SLVT share      [format %.1f%% [expr {100.0 * $slvt / $cells}]]"
  puts $report "Utilization     [format %.1f%% [expr {100 * $area / $core_area}]] of [format %.1f $core_area] um2"
  puts $report ""
  puts $report [worst_paths_table 20]
  puts $report ""
  foreach scene [sta::scenes] {
    puts $report "Hold at $scene"
    puts $report [worst_hold_table 10 $scene]
    puts $report ""
  }
  puts $report $electrical
  puts $report ""
  close $report

  report_clock_skew >> ${prefix}_timing.txt
  report_checks -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> ${prefix}_timing.txt
  puts [exec head -60 ${prefix}_timing.txt]
}
