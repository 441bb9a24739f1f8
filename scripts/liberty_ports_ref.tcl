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
foreach file $::so::sdc {
  read_sdc $file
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
# the input pins that the net of a port drives, where the driving cell's
# delay has come in; clock_only keeps the clock's own paths
proc port_load_arrivals {name edges clock_only} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "liberty_ports_ref: no net named after port $name"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    error "liberty_ports_ref: port $name drives no input pin"
  }
  set early ""
  set late ""
  foreach load $loads {
    set vertex [lindex [$load vertices] 0]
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
  if {$early eq "" || $late eq ""} {
    error "liberty_ports_ref: no arrival at the loads of $name"
  }
  return [list $early $late]
}

# The clocks at their ports' loads
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach source [get_property $clock sources] {
    lassign [port_load_arrivals [get_full_name $source] rise 1] early late
    puts [format "CLOCKPIN %s %s %.6f %.6f" [get_name $clock] [get_full_name $source] \
            [expr {$early * 1e9}] [expr {$late * 1e9}]]
  }
}

# Data arrivals at the named inputs' loads
foreach name [split [string trim $::env(PORTS)]] {
  lassign [port_load_arrivals $name {rise fall} 0] early late
  puts [format "PORT %s %.6f %.6f" $name [expr {$early * 1e9}] [expr {$late * 1e9}]]
}
