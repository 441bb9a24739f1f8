# =============================================================================
# scan_hold.tcl    Delay buffers on scan inputs that keep a hold miss
# =============================================================================
#
# The hold repair buffers a net at its driver, and a register's output
# feeds its functional paths as well as the next scan input, so a scan
# input can keep its hold miss where the functional paths have no setup
# slack to give (RSZ-0064 in the global route stage of the first top run).
# Each scan input still under the margin, with setup slack to spare, gets a
# delay buffer of its own in front of it, one a round, until none misses.

# Scan inputs under the hold margin, in ps, at any loaded corner, whose
# setup slack is at least setup_room ps
proc scan_hold_misses {margin setup_room} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= $setup_room} {
      lappend pins $pin
    }
  }
  return $pins
}

# Rounds of one buffer on each missing scan input; returns the buffers
# inserted. The caller estimates or extracts parasitics, which each round
# updates through the timer.
proc scan_hold_repair {cell margin setup_room rounds prefix} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [scan_hold_misses $margin $setup_room]
    puts "$prefix: scan hold round $round, [llength $misses] scan inputs under the hold margin"
    if {![llength $misses]} break
    foreach pin $misses {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name ${prefix}_scan_hold -net_name ${prefix}_scan_hold
      incr inserted
    }
  }
  set misses [scan_hold_misses $margin -1e30]
  puts "$prefix: $inserted scan input delay buffers, [llength $misses] scan inputs left under the hold margin"
  return $inserted
}
