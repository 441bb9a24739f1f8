# =============================================================================
# views_derate.tcl    Sign-off's derate carried into a level's timing model
# =============================================================================
#
# write_timing_model moves the session's derating factors aside while it
# times the model (with the port delays and loads), so the model it writes
# times every arc as an underated analysis would: the input checks and the
# clock to output delays read short of what sign-off's timing of the same
# layout gives, by 24 to 93 ps (runs/liberty_ports.rst).
#
# views_derate_model times each arc of the written model again in the
# session, once with the constraints' derates and once without, and adds
# the difference to the arc (scripts/liberty_derate.py):
#   - a setup or hold arc from clock C to input P, for P rising or falling:
#     the worst slack of the paths from P that C captures, at that side;
#     the model's margin is the worst of those paths' margins, so the margin
#     grows by exactly the slack that the derate takes;
#   - a clock to output arc of output O: the worst setup slack of the paths
#     to O from a clocked start, for O rising or falling; the output's
#     required time has no clock path, so the slack lost is the arrival
#     gained;
#   - a combinational arc from input I to output O: the worst setup slack
#     of the paths from I to O.
# A delay arc's offset is measured at the constraints' load on the output
# and added at every load of its table. Run after write_timing_model, in a
# session that has read the constraints, with their derates, and the
# parasitics; the session's derates are removed at the end.

namespace eval views_derate {
  variable sides {setup_rising max setup_falling max hold_rising min hold_falling min}
}

# Worst slack in ps of the path ends, or "" when there is none
proc views_derate::worst {ends} {
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Path ends of one arc and transition, with the session's present derates
proc views_derate::ends {pin related kind transition} {
  variable sides
  set clock_ports [get_ports -quiet $related]
  if {[dict exists $sides $kind]} {
    set side [dict get $sides $kind]
    set clocks {}
    foreach clock [all_clocks] {
      if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $related] >= 0} {
        lappend clocks $clock
      }
    }
    if {![llength $clocks]} {
      error "views_derate: no clock on $related for $kind of $pin"
    }
    set ends {}
    foreach path_end [find_timing_paths -${transition}_from [get_ports $pin] -to $clocks -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end min_max] eq $side} {
        lappend ends $path_end
      }
    }
    return $ends
  }
  if {$kind eq "combinational"} {
    return [find_timing_paths -from [get_ports $related] -${transition}_to [get_ports $pin] -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  }
  if {$kind in {rising_edge falling_edge}} {
    # Paths from clocked starts: a start inside the level, not a port
    set ends {}
    foreach path_end [find_timing_paths -${transition}_to [get_ports $pin] -path_delay max \
                        -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
        lappend ends $path_end
      }
    }
    return $ends
  }
  error "views_derate: timing type $kind of $pin is not known"
}

# Add sign-off's derate to the arcs of the model in lib_file. work is a
# folder for the arc list and the offsets.
proc views_derate_model {lib_file work} {
  file mkdir $work
  set stem [file rootname [file tail $lib_file]]
  set arcs {}
  foreach line [split [exec python3 scripts/liberty_derate.py list $lib_file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] pin related kind
    lappend arcs [list $pin $related $kind]
  }
  puts "views_derate: [llength $arcs] arcs in $lib_file"

  # Worst slacks with the derates, then without
  set derated {}
  foreach arc $arcs {
    lassign $arc pin related kind
    foreach transition {rise fall} {
      dict set derated [list $pin $related $kind $transition] \
        [views_derate::worst [views_derate::ends $pin $related $kind $transition]]
    }
  }
  unset_timing_derate
  set offsets [open $work/${stem}_offsets.tsv w]
  set count 0
  set largest 0.0
  set smallest ""
  foreach arc $arcs {
    lassign $arc pin related kind
    foreach transition {rise fall} {
      set key [list $pin $related $kind $transition]
      set nominal [views_derate::worst [views_derate::ends $pin $related $kind $transition]]
      set with [dict get $derated $key]
      if {$nominal eq "" && $with eq ""} {
        # The model has the arc for the other transition alone; its table
        # for this one holds the other's value, so it takes the other's
        # offset, found below
        dict set derated $key none
        continue
      }
      if {$nominal eq "" || $with eq ""} {
        error "views_derate: $kind $related -> $pin ($transition) has a path in one timing and not the other"
      }
      set offset [expr {$nominal - $with}]
      puts $offsets [format "%s\t%s\t%s\t%s\t%.4f" $pin $related $kind $transition $offset]
      incr count
      set largest [expr {max($largest, $offset)}]
      if {$smallest eq "" || $offset < $smallest} {
        set smallest $offset
      }
    }
  }
  # A transition without a path of its own takes the other's offset
  foreach arc $arcs {
    lassign $arc pin related kind
    foreach {transition other} {rise fall fall rise} {
      if {[dict get $derated [list $pin $related $kind $transition]] ne "none"} continue
      set other_key [list $pin $related $kind $other]
      if {[dict get $derated $other_key] eq "none"} {
        error "views_derate: $kind $related -> $pin has no path for either transition"
      }
      set nominal_other [views_derate::worst [views_derate::ends $pin $related $kind $other]]
      set offset [expr {$nominal_other - [dict get $derated $other_key]}]
      puts $offsets [format "%s\t%s\t%s\t%s\t%.4f" $pin $related $kind $transition $offset]
      incr count
    }
  }
  close $offsets
  puts [format "views_derate: %d offsets, %.1f to %.1f ps" $count $smallest $largest]
  puts [exec python3 scripts/liberty_derate.py apply $lib_file $work/${stem}_offsets.tsv]
}
