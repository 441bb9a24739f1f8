# =============================================================================
# pins.tcl    Top pin sides, for the floorplan and after placement
# =============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# The north band's span, from the rows of the north tiles up to the core top
proc north_band_span {} {
  global north_tiles tile_instance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [$block findInst [format $tile_instance [lindex $north_tiles 0]]]
  set bottom [expr {double([[$tile getBBox] yMax]) / $dbu}]
  set top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
  return [format "%.3f-%.3f" $bottom $top]
}

proc place_top_pins {} {
  global south_pin_groups pin_layer_horizontal pin_layer_vertical pin_spacing
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

  # Spectra enter the north band from the west, estimates leave it east
  set_io_pin_constraint -region left:[north_band_span] -pin_names [ports_matching {s_axis_*}]
  set_io_pin_constraint -region right:[north_band_span] -pin_names [ports_matching {m_axis_*}]

  # Test, clocks and resets, and the register port along the south edge
  foreach {group span patterns} $south_pin_groups {
    lassign $span from to
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]] \
      -pin_names [ports_matching $patterns]
  }

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
}
