# =============================================================================
# clock_balance.tcl    Delay the early branches of a built register tree
# =============================================================================
#
# The tree builder's H-tree ends its branches at unequal distances from the
# top's leaf clusters, so whole branches come early (runs/top_clock.rst).
# This pass walks the tree from its root net down. Each buffer or clock gate
# on a net whose latest register comes later than the latest register of
# its own branch gets delay buffers in front of its input, as many as the
# difference needs. Each round times the tree again, so the buffers' own
# delay is measured rather than assumed.

namespace eval clock_balance {
  variable pin_names {BUF {A Y} INV {A Y} ICG {CLK GCLK}}
}

# Input and output pin of a tree cell, or "" for a sink
proc clock_balance::tree_pins {inst} {
  variable pin_names
  set master [[$inst getMaster] getName]
  dict for {prefix pins} $pin_names {
    if {[string match $prefix* $master]} {
      return $pins
    }
  }
  return ""
}

proc clock_balance::arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} {
    return ""
  }
  return $time
}

# Latest register arrival under a net, by net name, filled for every net of
# the subtree; the tree cells of each net in children; and in fixed the
# nets whose subtree holds a hardened block's clock pin, which are clocked
# early on purpose and keep their delay.
proc clock_balance::latest {net latest_var children_var fixed_var} {
  upvar 1 $latest_var latest $children_var children $fixed_var fixed
  set worst ""
  set cells {}
  set holds_block 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set holds_block 1
      continue
    }
    set pins [tree_pins $inst]
    if {$pins ne "" && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
      set output [[$inst findITerm [lindex $pins 1]] getNet]
      if {$output eq "NULL"} continue
      set time [latest $output latest children fixed]
      if {[dict get $fixed [$output getName]]} {
        set holds_block 1
      }
      lappend cells [list $inst $output]
    } elseif {[$iterm isClocked]} {
      set time [arrival $iterm]
    } else {
      continue
    }
    if {$time ne "" && ($worst eq "" || $time > $worst)} {
      set worst $time
    }
  }
  dict set latest [$net getName] $worst
  dict set children [$net getName] $cells
  dict set fixed [$net getName] $holds_block
  return $worst
}

# One round: delay buffers wherever a branch comes earlier than the target
# by at least one buffer's delay. Walking down, the delay planned at a
# cell's ancestors counts as done, so a branch is never planned past the
# target. Returns the number of buffers inserted.
proc clock_balance::round {root target cell unit} {
  set latest [dict create]
  set children [dict create]
  set fixed [dict create]
  latest $root latest children fixed
  set inserted 0
  set nets [list [list $root 0.0]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net planned
      foreach child [dict get $children [$net getName]] {
        lassign $child inst output
        set time [dict get $latest [$output getName]]
        # A branch with a block clock pin, or with no register, keeps its
        # delay; its own branches are balanced below it.
        if {$time eq "" || [dict get $fixed [$output getName]]} {
          lappend next [list $output $planned]
          continue
        }
        set early [expr {$target - $time - $planned}]
        set count [expr {int($early / $unit)}]
        lappend next [list $output [expr {$planned + $count * $unit}]]
        set input [lindex [tree_pins $inst] 0]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$inst getName]/$input]] \
            -buffer_name clock_balance -net_name clock_balance
          incr inserted
        }
      }
    }
    set nets $next
  }
  return $inserted
}

# Balance the trees under the named root net to their latest register at
# the start: the register tree, and the clock gates on the macro tree. unit is the delay taken for one buffer, in ps: the larger it is
# taken, the less a round can overshoot.
proc clock_balance::run {root_name cell rounds unit} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock_balance: no net $root_name"
  }
  set latest [dict create]
  set children [dict create]
  set fixed [dict create]
  set target [latest $root latest children fixed]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted [round $root $target $cell $unit]
    incr total $inserted
    estimate_parasitics -placement
    puts [format "clock_balance: round %d, %d delay buffers, latest register now %.1f ps (target %.1f)" \
            $round $inserted [latest $root latest children fixed] $target]
    if {!$inserted} break
  }
  foreach net [$block getNets] {
    if {[string match clock_balance* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "clock_balance: $total delay buffers under $root_name"
  return $total
}
