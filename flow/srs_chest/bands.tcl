# =============================================================================
# bands.tcl    Band of every top cell, by name and by fan-out
# =============================================================================

proc matches_pattern {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Dictionary from each movable cell to north or south. Names decide first,
# then logic follows the first of its loads that has a band, until none
# moves, and the rest goes south.
proc band_members {} {
  global north_cells south_cells
  set band {}
  set waiting {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[matches_pattern $name $north_cells]} {
      dict set band $inst north
    } elseif {[matches_pattern $name $south_cells]} {
      dict set band $inst south
    } else {
      lappend waiting $inst
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $waiting {
      set found ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $band [$load getInst]]} {
            set found [dict get $band [$load getInst]]
            break
          }
        }
        if {$found ne ""} break
      }
      if {$found ne ""} {
        dict set band $inst $found
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set waiting $left
  }
  foreach inst $waiting {
    dict set band $inst south
  }
  return $band
}
