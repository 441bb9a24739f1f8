# =============================================================================
# views_derate.tcl    Sign-off's port transitions and derate carried into a
#                     level's timing model
# =============================================================================
#
# A level's views stage reads its constraints without their driving cells,
# since a driving cell's delay would enter every arc of the model, and the
# chip times its own drivers up to the macro's pins. Sign-off times the
# level with those cells, so its ports, the clock ports among them, switch
# with the cells' transitions: on the tile at SS 23.3 ps at clk_core,
# which moved the insertion to a register by 6.9 ps beside the cell's own
# delay. views_port_slews reads those transitions in a session of its own
# (the views script run again with VIEWS_PORT_SLEWS=1, which keeps the
# driving cells) and sets them on the ports with set_input_transition,
# which the model keeps.
#
# write_timing_model moves the session's derating factors aside while it
# times the model (with the port delays and loads), so the model it writes
# times every arc as an underated analysis would, and the views read short
# of sign-off's timing of the same layout (runs/liberty_ports.rst).
# views_derate_model times each arc of the written model again in the
# session, once with the constraints' derates and once without, and adds
# the difference to the arc (scripts/liberty_derate.py). Before that, every
# port's delay is set to 0 against its clock's ideal edge, so that a
# reference pin's clock arrival, which the constraints' port budgets count
# from and which the derate moves too, stays out of the difference:
#   - a setup or hold arc from clock C to input P, for P rising or falling:
#     the worst slack of the paths from P that C captures, at that side;
#     the model's margin is the worst of those paths' margins, so the margin
#     grows by exactly the slack that the derate takes;
#   - a combinational arc from input I to output O: the worst setup slack
#     of the paths from I to O;
#   - a clock to output arc of output O, for O rising or falling: its table
#     is moved by the amount that its own interpolation at the constraints'
#     load on O misses the latest derated arrival at O from the clock's
#     registers (O's own arrivals, as the model takes them) by (the model's tables stand at 1.44 to 92.16 fF, and at the 5 fF of
#     the tile's constraints the interpolation read 0.95 ps under the
#     arrival on tile_sum[0] at SS).
# Each correction is added at every value of its table. Run after write_timing_model, in a
# session that has read the constraints, with their derates, and the
# parasitics; the session's port delays and derates are changed at the end.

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

# Latest arrival in ps at output pin of a transition launched by the
# clock of port related at its active edge, from the output's own
# arrivals as write_timing_model takes them (exceptions do not remove an
# arrival, so an output that the constraints false-path keeps its arc);
# "" when there is none
proc views_derate::latest_arrival {pin related kind transition} {
  set clock [port_clock $related]
  set name [get_name $clock]
  set mark [expr {$kind eq "rising_edge" ? "^" : "v"}]
  set edge_time [$clock time [expr {$kind eq "rising_edge" ? "rise" : "fall"}]]
  set vertex [lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0]
  # The full search, whatever filtered search ran before
  sta::worst_slack_cmd max
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 3] ne $name || [lindex $tag 4] ne $mark || "input" in $tag} continue
    set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Clock of a clock port, by the port's name
proc views_derate::port_clock {port} {
  foreach clock [all_clocks] {
    if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $port] >= 0} {
      return $clock
    }
  }
  error "views_derate: no clock on $port"
}

# Every port of an arc gets a delay of 0 against the ideal edge of the
# arc's clock, in place of the constraints' delays
proc views_derate::ideal_ports {arcs} {
  set inputs {}
  set outputs {}
  foreach arc $arcs {
    lassign $arc pin related kind
    if {$kind eq "combinational"} continue
    set clock [get_name [port_clock $related]]
    if {$kind in {rising_edge falling_edge}} {
      dict set outputs $pin $clock
    } else {
      dict set inputs $pin $clock
    }
  }
  foreach arc $arcs {
    lassign $arc pin related kind
    if {$kind ne "combinational"} continue
    if {![dict exists $inputs $related] || ![dict exists $outputs $pin]} {
      error "views_derate: combinational arc $related -> $pin has no clocked arc at either end"
    }
  }
  set ports [get_ports [dict keys $inputs]]
  unset_input_delay $ports
  dict for {name clock} $inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  if {[dict size $outputs]} {
    set ports [get_ports [dict keys $outputs]]
    unset_output_delay $ports
    dict for {name clock} $outputs {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
  }
  puts "views_derate: [dict size $inputs] inputs and [dict size $outputs] outputs timed from their clock's ideal edge"
}

# -----------------------------------------------------------------------------
# Port transitions
# -----------------------------------------------------------------------------

# In the session run with VIEWS_PORT_SLEWS=1 (the constraints' driving
# cells in force): each input's transitions, in ps
proc views_port_slews_print {} {
  foreach port [all_inputs] {
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend values [get_property $port $property]
    }
    puts "PORT_SLEW [get_full_name $port] [join $values { }]"
  }
}

# In the views session: run script again with VIEWS_PORT_SLEWS=1 and set
# the transitions it prints on the ports
proc views_port_slews {script} {
  set text [exec env VIEWS_PORT_SLEWS=1 openroad -no_init -no_splash -threads 4 -exit $script 2>@ stderr]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^PORT_SLEW (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name max_rise max_fall min_rise min_fall]} continue
    set port [get_ports $name]
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
    incr count
  }
  if {$count != [llength [all_inputs]]} {
    error "views_derate: $count port transitions read for [llength [all_inputs]] inputs"
  }
  puts "views_derate: the constraints' driving cells' transitions on $count inputs"
}

# Add sign-off's derate to the arcs of the model in lib_file. work is a
# folder for the arc list and the offsets. outputs: target (the clock to
# output tables moved to the derated arrival at the constraints' load,
# where the session's parasitics after the model are the routed level's
# SPEF read again), or offset (the slack that the derate takes, as for the
# checks, where they are placement estimates, which do not bring back the
# port nets' load: on the tile's placement the arrivals after the model
# read 1.4 to 8.4 ps under the model's own tables at SS).
proc views_derate_model {lib_file work {outputs target}} {
  if {$outputs ni {target offset}} {
    error "views_derate: outputs is $outputs, not target or offset"
  }
  file mkdir $work
  set stem [file rootname [file tail $lib_file]]
  set arcs {}
  foreach line [split [exec python3 scripts/liberty_derate.py list $lib_file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] pin related kind
    lappend arcs [list $pin $related $kind]
  }
  puts "views_derate: [llength $arcs] arcs in $lib_file"
  views_derate::ideal_ports $arcs

  # With the derates: each check and combinational arc's worst slack, and
  # each clock to output arc's latest arrival, which its table is to read
  # at the output's load (the table is then moved by the amount it misses
  # that arrival by there, so that its own interpolation error goes too)
  set derated {}
  set lines {}
  foreach arc $arcs {
    lassign $arc pin related kind
    foreach transition {rise fall} {
      if {$kind in {rising_edge falling_edge} && $outputs eq "target"} {
        set latest [views_derate::latest_arrival $pin $related $kind $transition]
        if {$latest eq ""} {
          dict set derated [list $pin $related $kind $transition] none
          continue
        }
        set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
        lappend lines [format "%s\t%s\t%s\t%s\ttarget\t%.4f\t%.4f" $pin $related $kind $transition $latest $load]
        dict set derated [list $pin $related $kind $transition] done
      } else {
        set slack [views_derate::worst [views_derate::ends $pin $related $kind $transition]]
        dict set derated [list $pin $related $kind $transition] [expr {$slack eq "" ? "none" : $slack}]
      }
    }
  }

  # Without them: the same slacks, whose difference is the offset
  unset_timing_derate
  set largest 0.0
  set smallest ""
  foreach arc $arcs {
    lassign $arc pin related kind
    if {$kind in {rising_edge falling_edge} && $outputs eq "target"} continue
    foreach transition {rise fall} {
      set with [dict get $derated [list $pin $related $kind $transition]]
      set nominal [views_derate::worst [views_derate::ends $pin $related $kind $transition]]
      if {$with eq "none" && $nominal eq ""} continue
      if {$with eq "none" || $nominal eq ""} {
        error "views_derate: $kind $related -> $pin ($transition) has a path in one timing and not the other"
      }
      set offset [expr {$nominal - $with}]
      lappend lines [format "%s\t%s\t%s\t%s\toffset\t%.4f\t-" $pin $related $kind $transition $offset]
      set largest [expr {max($largest, $offset)}]
      set smallest [expr {$smallest eq "" ? $offset : min($smallest, $offset)}]
    }
  }

  # A transition without a path of its own: the model's table for it holds
  # the other transition's value, so it takes the other's correction
  foreach arc $arcs {
    lassign $arc pin related kind
    foreach {transition other} {rise fall fall rise} {
      if {[dict get $derated [list $pin $related $kind $transition]] ne "none"} continue
      if {[dict get $derated [list $pin $related $kind $other]] eq "none"} {
        error "views_derate: $kind $related -> $pin has no path for either transition"
      }
      lappend lines [format "%s\t%s\t%s\t%s\tlike\t%s\t-" $pin $related $kind $transition $other]
    }
  }
  set handle [open $work/${stem}_offsets.tsv w]
  puts $handle [join $lines "\n"]
  close $handle
  if {$smallest ne ""} {
    puts [format "views_derate: %d lines, check and combinational offsets %.1f to %.1f ps" \
            [llength $lines] $smallest $largest]
  }
  puts [exec python3 scripts/liberty_derate.py apply $lib_file $work/${stem}_offsets.tsv]
}
