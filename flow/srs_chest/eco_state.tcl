# =============================================================================
# eco_state.tcl    Snapshots of the placement and the nets, for the ECO stages
# =============================================================================
#
# Taken before and after a repair, so that the cells that changed or moved
# and the nets whose pins changed are found.

# Every instance with its master and place, and every signal net with its
# pins, so that the changed ones are found after the repair
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
