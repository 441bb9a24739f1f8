# =============================================================================
# liberty_ports_ref.tcl    Early and late clock arrival at sign-off's
#                          port reference pins
# =============================================================================
#
# scripts/liberty_ports.py sets a view's port arcs against the arcs that a
# sign-off run's slacks imply. The port budgets count from a reference
# register's clock pin (set_input_delay and set_output_delay with
# -reference_pin); the timer launches an input's hold path from that pin's
# early arrival and its setup path from the late one, and captures an
# output's setup path at the late one. The driving cells of the
# constraints add their delay at each input, the clock ports among them.
# The run's facts give only the midway of the reference's arrivals, so this
# session loads the run's own timing set-up (the variables at the head of
# the corner's sta.tcl: Liberty, layout, parasitics, constraints and their
# variables) and prints, in ns:
#   REFERENCE clock pin early late   the reference pin's rising edge
#   CLOCKPIN clock port early late   the clock's arrival at the pins that
#                                    its port drives
#   PORT name early late             an input's data arrival at the pins
#                                    that it drives, for each input named
#                                    in PORTS
#   SLEW port max_rise max_fall min_rise min_fall   its transitions, in ps
# With LIBERTY_REF_IDEAL=1 the constraints' driving cells are left out and
# the ports take the transitions in PORT_SLEWS, as in the views stage, and
# each of those ports prints its own wire delay instead, the part of the
# arrival at its loads that the views hold:
#   WIRE port early late
# Run in openroad with RUN_FOLDER set to the run's timing/MODE/CORNER.

set folder $::env(RUN_FOLDER)
set script [open $folder/sta.tcl]
set header {}
while {[gets $script line] >= 0} {
  if {[string first "catch" $line] >= 0} break
  if {[string match "set ::so::*" $line] || [string match "namespace eval ::so*" $line] \
        || [string match "fconfigure *" $line]} {
    append header $line "\n"
  }
}
close $script
eval $header
foreach name {libs odb spef sdc vars helper facts} {
  if {![info exists ::so::$name]} {
    error "liberty_ports_ref: $folder/sta.tcl sets no ::so::$name"
  }
}

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
# LIBERTY_REF_IDEAL=1: the constraints without their driving cells, as the
# views stage reads them, to print each named port's own wire delay
set ideal [expr {[info exists ::env(LIBERTY_REF_IDEAL)] && $::env(LIBERTY_REF_IDEAL) eq "1"}]
if {$ideal} {
  rename ::sta::set_drive_cell_cmd ::sta::sdc_drive_cell_cmd
  proc ::sta::set_drive_cell_cmd {args} {}
}
foreach file $::so::sdc {
  read_sdc $file
}
# In the ideal session the ports switch with the driving cells'
# transitions, as in the views stage: PORT_SLEWS holds them, from the
# other session's SLEW lines (port max_rise max_fall min_rise min_fall)
if {$ideal && [info exists ::env(PORT_SLEWS)]} {
  foreach entry [split $::env(PORT_SLEWS) ";"] {
    if {$entry eq ""} continue
    lassign [split $entry ","] name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Reference pins of the facts
set facts [open $::so::facts]
set references {}
while {[gets $facts line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference"} {
    lappend references [lindex $fields 1] [lindex $fields 2]
  }
}
close $facts
if {![llength $references]} {
  error "liberty_ports_ref: no reference line in $::so::facts"
}

sta::worst_slack_cmd max
foreach {clock name} $references {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    if {[lindex $key 0] eq $clock} {
      set early [expr {$early eq "" ? $time : min($early, $time)}]
    }
  }
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq $clock} {
      set late [expr {$late eq "" ? $time : max($late, $time)}]
    }
  }
  if {$early eq "" || $late eq ""} {
    error "liberty_ports_ref: no $clock arrival at $name"
  }
  puts [format "REFERENCE %s %s %.6f %.6f" $clock $name [expr {$early * 1e9}] [expr {$late * 1e9}]]
}

# Early and late arrival (seconds) of a rising or falling edge, or both, at
# pins; clock_only keeps the clock's own paths
proc arrivals_at {pins edges clock_only} {
  set early ""
  set late ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {$clock_only && ![string match "*(clock prop)*" [$path tag]]} continue
          set time [$path arrival]
          if {$side eq "min"} {
            set early [expr {$early eq "" ? $time : min($early, $time)}]
          } else {
            set late [expr {$late eq "" ? $time : max($late, $time)}]
          }
        }
        $paths finish
      }
    }
  }
  return [list $early $late]
}

# The input pins that the net of a port drives, where the driving cell's
# delay has come in
proc port_loads {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "liberty_ports_ref: no net named after port $name"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    error "liberty_ports_ref: port $name drives no input pin"
  }
  return $loads
}

# A port's arrivals at its loads, or in the ideal session its own wire
# delay (the loads' arrivals less the port's), in ns
proc report_port {kind label name edges clock_only} {
  lassign [arrivals_at [port_loads $name] $edges $clock_only] early late
  if {$early eq "" || $late eq ""} {
    error "liberty_ports_ref: no arrival at the loads of $name"
  }
  if {!$::ideal} {
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend values [get_property [get_ports $name] $property]
    }
    puts "SLEW $name [join $values { }]"
  }
  if {$::ideal} {
    lassign [arrivals_at [list [sta::get_port_pin [get_ports $name]]] $edges $clock_only] port_early port_late
    if {$port_early eq "" || $port_late eq ""} {
      error "liberty_ports_ref: no arrival at port $name"
    }
    puts [format "WIRE %s %.6f %.6f" $name [expr {($early - $port_early) * 1e9}] [expr {($late - $port_late) * 1e9}]]
  } else {
    puts [format "%s %s %.6f %.6f" $kind $label [expr {$early * 1e9}] [expr {$late * 1e9}]]
  }
}

# The clocks at their ports' loads
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach source [get_property $clock sources] {
    report_port CLOCKPIN "[get_name $clock] [get_full_name $source]" [get_full_name $source] rise 1
  }
}

# Data arrivals at the named inputs' loads
foreach name [split [string trim $::env(PORTS)]] {
  report_port PORT $name $name {rise fall} 0
}
