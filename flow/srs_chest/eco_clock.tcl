# =============================================================================
# eco_clock.tcl    Clock balance on the routed top's extracted tree
# =============================================================================

source flow/srs_chest/clock_balance.tcl

# Clock arrival at a pin at SS, midway between early and late as the port
# budgets and the clock tree report take it, in ps. With the fast corner
# loaded too, the pin's early arrival property is the fast one.
proc eco_clock_arrival {name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrival clk_core slow]} {
    error "eco_clock: no clk_core arrival at $name"
  }
  expr {[dict get $arrival clk_core slow] * 1e12}
}

# The clock tree stage balances on placement estimates, and the routed tree
# spreads wider (run 7 at SS: 96.9 ps extracted against 41.8 ps estimated).
# The same two passes run again on the extracted parasitics: early branches
# get delay buffers up to the latest register, then every tile and register
# file clock pin gets delay buffers until it leads the new mean by its
# target. New nets are timed without wire until the next extraction, so
# the final stage's report judges the result. Returns the buffer count.
proc eco_clock_balance {cell unit} {
  global sram_master sram_clock_pins sram_clock_lead
  set block [ord::get_db_block]
  set clock_balance::estimate 0

  # Root net
  set port_net [[$block findBTerm clk_core] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root eq "" || [llength [$port_net getITerms]] != 1} {
    error "eco_clock: the clock port does not feed one root buffer"
  }

  # Register branches
  set inserted [clock_balance::run [$root getName] $cell 2 $unit]

  # Tile and register file leads
  set insertion_report [open $::env(TILE_INSERTION_REPORT)]
  if {![regexp -line {^FIGURE insertion_mean_ps clk_core ([0-9.]+)$} [read $insertion_report] -> tile_insertion]} {
    error "eco_clock: no tile insertion delay in $::env(TILE_INSERTION_REPORT)"
  }
  close $insertion_report
  set mean [mean_clock_arrival clk_core slow]
  set leads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "srs_tile"} {
      lappend leads [$inst getName] clk_core [expr {$mean - $tile_insertion}]
    } elseif {$master eq $sram_master} {
      lappend leads [$inst getName] [lindex $sram_clock_pins 0] [expr {$mean - $sram_clock_lead}]
    }
  }
  puts [format "eco_clock: register mean %.1f ps at SS, tile pins at %.1f ps, register files at %.1f ps" \
          $mean [expr {$mean - $tile_insertion}] [expr {$mean - $sram_clock_lead}]]
  foreach {name pin target} $leads {
    set buffer [string map {/ _} $name]_clock
    if {[$block findInst $buffer] eq "NULL"} {
      error "eco_clock: $name has no clock buffer $buffer of its own"
    }
    for {set count 0} {$count < 16} {incr count} {
      if {[eco_clock_arrival $name/$pin] >= $target - $unit / 2.0} break
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $buffer/A]] \
        -buffer_name ${buffer}_delay -net_name ${buffer}_delay_net
    }
    incr inserted $count
    puts [format "eco_clock: %-28s %2d delay buffers, %6.1f ps against %6.1f ps" \
            $name/$pin $count [eco_clock_arrival $name/$pin] $target]
  }
  foreach net [$block getNets] {
    if {[string match clock_balance* [$net getName]] || [string match *_clock_delay_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "eco_clock: $inserted delay buffers"
  return $inserted
}
