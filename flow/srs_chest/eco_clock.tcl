# =============================================================================
# eco_clock.tcl    Clock balance on the routed top's extracted tree
# =============================================================================
#
# The clock tree stage balances on placement estimates at SS alone, and the
# routed tree spreads wider: on run 7 the registers read 487.0 to 583.9 ps at
# SS and 265.7 to 372.8 ps at FF, extracted. The early leaves are the gated
# branches (write port data and stage clocks, argmax best clock), about
# 40 ps early at SS and 60 ps at FF, because their clock gate and delay
# buffers shrink more from SS to FF than the trunk's wire does. Here the
# tree is balanced on the extracted parasitics at both corners, then each
# tile and register file clock pin gets delay buffers until it leads the new
# register mean at SS by its target. New nets are timed without wire until
# the next extraction, so the final stage's report judges the result.

namespace eval eco_clock {
  variable tree_pins {BUF {A Y} INV {A Y} ICG {CLK GCLK}}
  # Delay of one balance buffer at SS and FF, in ps
  variable unit {slow 30.0 fast 18.6}
}

# Clock arrival at a pin by corner, midway between early and late as the
# port budgets and the clock tree report take it, in ps
proc eco_clock::arrival {name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrival clk_core slow] || ![dict exists $arrival clk_core fast]} {
    error "eco_clock: no clk_core arrival at $name at both corners"
  }
  dict create slow [expr {[dict get $arrival clk_core slow] * 1e12}] \
              fast [expr {[dict get $arrival clk_core fast] * 1e12}]
}

proc eco_clock::pins {inst} {
  variable tree_pins
  set master [[$inst getMaster] getName]
  dict for {prefix pins} $tree_pins {
    if {[string match $prefix* $master]} {
      return $pins
    }
  }
  return ""
}

# Walks the tree below a net. Fills, by net name, the latest register group
# mean below it at each corner (groups are the registers of one net), its
# tree cells, and whether a macro clock pin hangs below it; such a branch
# keeps its delay and only its own branches are balanced.
proc eco_clock::walk {net} {
  variable latest
  variable children
  variable fixed
  set name [$net getName]
  set cells {}
  set holds_macro 0
  set sums {slow 0.0 fast 0.0}
  set count 0
  set worst {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set holds_macro 1
      continue
    }
    set pins [pins $inst]
    if {$pins ne "" && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
      set output [[$inst findITerm [lindex $pins 1]] getNet]
      if {$output eq "NULL"} continue
      walk $output
      if {[dict get $fixed [$output getName]]} {
        set holds_macro 1
      }
      lappend cells [list $inst $output]
      set below [dict get $latest [$output getName]]
      foreach corner {slow fast} {
        if {[dict exists $below $corner] && (![dict exists $worst $corner] ||
            [dict get $below $corner] > [dict get $worst $corner])} {
          dict set worst $corner [dict get $below $corner]
        }
      }
    } elseif {[$iterm isClocked]} {
      set time [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $time $corner]}]
      }
      incr count
    }
  }
  if {$count} {
    foreach corner {slow fast} {
      set mean [expr {[dict get $sums $corner] / $count}]
      if {![dict exists $worst $corner] || $mean > [dict get $worst $corner]} {
        dict set worst $corner $mean
      }
    }
  }
  dict set latest $name $worst
  dict set children $name $cells
  dict set fixed $name $holds_macro
}

# Buffers ahead of a branch for the given delay still wanted at each
# corner. A branch with more branches below takes no more than neither
# corner overshoots, and its branches take the rest; a last branch takes the
# count that leaves the smaller error at the worse corner.
proc eco_clock::count {wanted last} {
  variable unit
  set slow [expr {[dict get $wanted slow] / [dict get $unit slow]}]
  set fast [expr {[dict get $wanted fast] / [dict get $unit fast]}]
  if {!$last} {
    return [expr {max(0, int(floor(min($slow, $fast))))}]
  }
  set best 0
  set best_error 1e9
  for {set n 0} {$n <= max(0, int(ceil(max($slow, $fast))))} {incr n} {
    set error 0.0
    foreach corner {slow fast} {
      set error [expr {max($error, abs([dict get $wanted $corner] - $n * [dict get $unit $corner]))}]
    }
    if {$error < $best_error - 1e-9} {
      set best $n
      set best_error $error
    }
  }
  return $best
}

# One round from the root down, towards the latest register group of the
# first round at each corner, so that a group that a round leaves late does
# not raise the target of the next; returns the buffers inserted
proc eco_clock::round {root cell} {
  variable latest
  variable children
  variable fixed
  variable unit
  variable target
  set latest [dict create]
  set children [dict create]
  set fixed [dict create]
  # Arrivals are only brought up to date by a timing query
  sta::worst_slack_cmd max
  walk $root
  if {![info exists target]} {
    set target [dict get $latest [$root getName]]
    puts [format "eco_clock: latest register group at %.1f ps at SS and %.1f ps at FF" \
            [dict get $target slow] [dict get $target fast]]
  }
  set inserted 0
  set nets [list [list $root {slow 0.0 fast 0.0}]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net planned
      foreach child [dict get $children [$net getName]] {
        lassign $child inst output
        set below [dict get $latest [$output getName]]
        if {![dict size $below] || [dict get $fixed [$output getName]]} {
          lappend next [list $output $planned]
          continue
        }
        set wanted {}
        foreach corner {slow fast} {
          dict set wanted $corner [expr {[dict get $target $corner] - [dict get $below $corner] - [dict get $planned $corner]}]
        }
        set n [count $wanted [expr {![llength [dict get $children [$output getName]]]}]]
        set input [lindex [pins $inst] 0]
        for {set i 0} {$i < $n} {incr i} {
          insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$inst getName]/$input]] \
            -buffer_name eco_clock_balance -net_name eco_clock_balance_net
          incr inserted
        }
        set now {}
        foreach corner {slow fast} {
          dict set now $corner [expr {[dict get $planned $corner] + $n * [dict get $unit $corner]}]
        }
        lappend next [list $output $now]
      }
    }
    set nets $next
  }
  return $inserted
}

# Register branches, then tile and register file leads at SS; returns the
# buffer count
proc eco_clock::balance {cell rounds} {
  global sram_master sram_clock_pins sram_clock_lead
  variable unit
  set block [ord::get_db_block]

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
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added [round $root $cell]
    incr inserted $added
    puts "eco_clock: round $round, $added delay buffers"
    if {!$added} break
  }

  # Tile and register file leads
  set insertion_report [open $::env(TILE_INSERTION_REPORT)]
  if {![regexp -line {^FIGURE insertion_mean_ps clk_core ([0-9.]+)$} [read $insertion_report] -> tile_insertion]} {
    error "eco_clock: no tile insertion delay in $::env(TILE_INSERTION_REPORT)"
  }
  close $insertion_report
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk_core slow]
  puts [format "eco_clock: register mean %.1f ps at SS, tile pins at %.1f ps, register files at %.1f ps" \
          $mean [expr {$mean - $tile_insertion}] [expr {$mean - $sram_clock_lead}]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "srs_tile"} {
      set pin [$inst getName]/clk_core
      set target [expr {$mean - $tile_insertion}]
    } elseif {$master eq $sram_master} {
      set pin [$inst getName]/[lindex $sram_clock_pins 0]
      set target [expr {$mean - $sram_clock_lead}]
    } else {
      continue
    }
    set buffer [string map {/ _} [$inst getName]]_clock
    if {[$block findInst $buffer] eq "NULL"} {
      error "eco_clock: [$inst getName] has no clock buffer $buffer of its own"
    }
    for {set count 0} {$count < 16} {incr count} {
      sta::worst_slack_cmd max
      if {[dict get [arrival $pin] slow] >= $target - [dict get $unit slow] / 2.0} break
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $buffer/A]] \
        -buffer_name ${buffer}_delay -net_name ${buffer}_delay_net
    }
    incr inserted $count
    sta::worst_slack_cmd max
    puts [format "eco_clock: %-28s %2d delay buffers, %6.1f ps against %6.1f ps" \
            $pin $count [dict get [arrival $pin] slow] $target]
  }

  foreach net [$block getNets] {
    if {[string match eco_clock_balance* [$net getName]] || [string match *_clock_delay_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "eco_clock: $inserted delay buffers"
  return $inserted
}
