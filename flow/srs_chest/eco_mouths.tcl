# =============================================================================
# eco_mouths.tcl    The west edge channel's mouths cleared of cells by ECO
# =============================================================================
#
# The floorplan keeps cells out of the band at the six mouths between two
# tiles of a row (settings: mouth_keepout), but not at the two mouths of
# the channel west of the first tile of each row, where that channel meets
# the north and the south band. The routes since run 7 left most of their
# markers there: 48 of run 7's 69 within 2 um of them, and 72 of run 9's 77
# (60 at the north mouth, x 12 to 13.4 um, y 244.8 to 245.4 um, just above
# u_tile_0's north-west corner). Run 8 put these keep-outs in the floorplan
# and was stopped at global route for a cause not found, so they are not in
# the floorplan (runs/top_route.rst, "Run 8").
#
# On a placed database this puts a hard placement blockage over each of
# the two mouths, from the core's west edge to mouth_keepout's east reach
# past the tile's west edge and mouth_keepout's depth into the band, and
# legalizes the cells inside out of it with every other cell locked. The
# blockages stay for the caller's later legalization of repair cells and
# are removed by eco_mouths_release, since the end caps in the kept rows
# stand inside them and check_placement counts those as placed in a
# blockage.

proc eco_mouths_windows {} {
  global mouth_keepout north_tiles south_tiles tile_instance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $mouth_keepout keep_west keep_east keep_depth
  set east [expr {int(round($keep_east * $dbu))}]
  set depth [expr {int(round($keep_depth * $dbu))}]
  set core [$block getCoreArea]
  set north [$block findInst [format $tile_instance [lindex $north_tiles 0]]]
  set south [$block findInst [format $tile_instance [lindex $south_tiles 0]]]
  if {$north eq "NULL" || $south eq "NULL"} {
    error "eco_mouths: the first tile of a row is not in the database"
  }
  set n [$north getBBox]
  set s [$south getBBox]
  return [list \
            [list [$core xMin] [$n yMax] [expr {[$n xMin] + $east}] [expr {[$n yMax] + $depth}]] \
            [list [$core xMin] [expr {[$s yMin] - $depth}] [expr {[$s xMin] + $east}] [$s yMin]]]
}

proc eco_mouths_inside {inst windows} {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

# Returns the blockages made, for eco_mouths_release
proc eco_mouths_clear {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows [eco_mouths_windows]
  set locked {}
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[eco_mouths_inside $inst $windows]} {
      lappend inside $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    puts [format "eco_mouths: keep-out %.3f %.3f %.3f %.3f" \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  detailed_placement -max_displacement $reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set left 0
  foreach inst $inside {
    if {[eco_mouths_inside $inst $windows]} {
      incr left
    }
  }
  if {$left} {
    error "eco_mouths: $left of [llength $inside] cells are still inside the keep-outs"
  }
  puts "eco_mouths: [llength $inside] cells moved out of the west edge channel's two mouths"
  return $blockages
}

proc eco_mouths_release {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
