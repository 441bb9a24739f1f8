# =============================================================================
# eco_clock_nets.tcl    Clock nets whose register clock pins are slow at TT
# =============================================================================
#
# Run by flow/srs_chest/10_eco_2.tcl in a session of its own with the
# typical corner alone, at which sign-off judges the clock pin slew. Reads
# ECO_INPUT with the parasitics ECO_SPEF and prints each clock net that
# drives a register clock pin slower than ECO_CLOCK_SLEW ps, with its
# slowest pin's slew, on lines that start with ECO_CLOCK_NET.

source flow/srs_chest/stage.tcl
source flow/srs_chest/eco_names.tcl

set ::clock_tree_built 1
open_top_corners $::env(ECO_INPUT) {typical}
escape_clone_names
separate_net_names
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
set target $::env(ECO_CLOCK_SLEW)

set nets [dict create]
set pins 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set slew ""
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value ne "" && ($slew eq "" || $value > $slew)} {
      set slew $value
    }
  }
  if {$slew eq ""} {
    error "eco_clock_nets: no slew on [get_full_name $pin]"
  }
  incr pins
  if {$slew <= $target} continue
  set name [[[sta::sta_to_db_pin $pin] getNet] getName]
  if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
    dict set nets $name $slew
  }
}
dict for {name slew} $nets {
  puts [format "ECO_CLOCK_NET %s %.1f" $name $slew]
}
puts "eco_clock_nets: $pins register clock pins read, [dict size $nets] nets over $target ps at TT"
