# =============================================================================
# clock_trunk.tcl    Top clock trunk, region taps and sinks
# =============================================================================

namespace eval clock_trunk {
  variable nodes {}
  variable parents {}
}

proc clock_trunk::um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Clock arrival at a pin, midway between early and late as the port
# budgets take it, in ps
proc clock_trunk::arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_trunk::centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core edges, band and row-gap centres, tile rows and the cell strip of each
# channel, in um. A channel's strip lies against the east tile's west edge.
proc clock_trunk::geometry {} {
  global tile_instance north_tiles south_tiles
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set north_boxes [lmap tile $north_tiles {[$block findInst [format $tile_instance $tile]] getBBox}]
  set south_boxes [lmap tile $south_tiles {[$block findInst [format $tile_instance $tile]] getBBox}]
  set north_bottom [um [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]]
  set north_top    [um [tcl::mathfunc::max {*}[lmap box $north_boxes {$box yMax}]]]
  set south_bottom [um [tcl::mathfunc::min {*}[lmap box $south_boxes {$box yMin}]]]
  set south_top    [um [tcl::mathfunc::max {*}[lmap box $south_boxes {$box yMax}]]]
  set strips [lmap box $north_boxes {expr {[um [$box xMin]] - 1.8}}]
  set east_edge [um [tcl::mathfunc::max {*}[lmap box $north_boxes {$box xMax}]]]
  dict create \
    x0 [um [$core xMin]] x1 [um [$core xMax]] \
    north_y [expr {($north_top + [um [$core yMax]]) / 2.0}] \
    south_y [expr {([um [$core yMin]] + $south_bottom) / 2.0}] \
    gap_y [expr {($south_top + $north_bottom) / 2.0}] \
    north_bottom $north_bottom north_top $north_top south_bottom $south_bottom south_top $south_top \
    strips $strips east_edge $east_edge
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# A trunk buffer at (x, y) um, fed from the net of its parent node (or the
# named net for the root's children). Its output net is named after it.
proc clock_trunk::node {name parent x y master_name} {
  variable nodes
  variable parents
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x - [um [$master getWidth]] / 2.0) * $dbu)}] \
                    [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {[dict exists $nodes $parent]} {
    set parent_net [dict get $nodes $parent]
  } else {
    set parent_net [$block findNet $parent]
  }
  [$inst findITerm A] connect $parent_net
  dict set nodes $name $net
  dict set parents $name $parent_net
  return $net
}

# The trunk from the root net: a south spine with four taps, a riser up the
# channel nearest the clock entry with three taps along every channel and
# the east strip, fed in the row gap, and a north spine with eight taps. Returns the tap nets by region:
# north, south and channel.
proc clock_trunk::build {root_net master} {
  variable nodes
  variable parents
  set nodes {}
  set parents {}
  set geometry [geometry]
  dict with geometry {}
  set width [expr {$x1 - $x0}]
  set block [ord::get_db_block]
  lassign [centre [[$block findBTerm clk_core] getBBox]] entry_x entry_y
  set riser_x [lindex $strips 0]
  foreach strip $strips {
    if {abs($strip - $entry_x) < abs($riser_x - $entry_x)} {
      set riser_x $strip
    }
  }

  # South spine
  node trunk_south $root_net $riser_x $south_y $master
  node trunk_south_w trunk_south [expr {$x0 + $width / 4.0}] $south_y $master
  node trunk_south_e trunk_south [expr {$x0 + 3.0 * $width / 4.0}] $south_y $master
  set south {}
  for {set i 0} {$i < 4} {incr i} {
    set parent [expr {$i < 2 ? "trunk_south_w" : "trunk_south_e"}]
    lappend south [node tap_south_$i $parent [expr {$x0 + (2 * $i + 1) * $width / 8.0}] $south_y $master]
  }

  # Riser, in the free part of the channel above and below the register files
  set tile_height [expr {$south_top - $south_bottom}]
  set east_x [expr {($east_edge + $x1) / 2.0}]
  node trunk_riser_0 $root_net $riser_x [expr {$south_bottom + 0.2 * $tile_height}] $master
  node trunk_riser_1 trunk_riser_0 $riser_x $gap_y $master
  node trunk_riser_2 trunk_riser_1 $riser_x [expr {$north_top - 0.2 * $tile_height}] $master

  # Channel taps, for the register files and channel cells: one column a
  # channel and one in the east strip, each fed in the row gap, with taps
  # there and at the middle of each register file pair. With one tap a
  # channel in the row gap, 90 um leaf wires along the channel left
  # register clones at up to 92 ps of clock pin slew at SS.
  set channel {}
  set index 0
  set reach [expr {0.45 * $tile_height}]
  foreach strip [concat $strips [list $east_x]] {
    node trunk_channel_$index trunk_riser_1 $strip $gap_y $master
    foreach {part offset} [list south [expr {-$reach}] gap 0.0 north $reach] {
      lappend channel [node tap_channel_${index}_$part trunk_channel_$index \
                         [expr {$strip + 0.5}] [expr {$gap_y + $offset}] $master]
    }
    incr index
  }

  # North spine
  node trunk_north trunk_riser_2 $riser_x $north_y $master
  node trunk_north_w trunk_north [expr {$x0 + $width / 4.0}] $north_y $master
  node trunk_north_e trunk_north [expr {$x0 + 3.0 * $width / 4.0}] $north_y $master
  for {set i 0} {$i < 4} {incr i} {
    set parent [expr {$i < 2 ? "trunk_north_w" : "trunk_north_e"}]
    node trunk_north_$i $parent [expr {$x0 + (2 * $i + 1) * $width / 8.0}] $north_y $master
  }
  set north {}
  for {set i 0} {$i < 8} {incr i} {
    lappend north [node tap_north_$i trunk_north_[expr {$i / 2}] \
                     [expr {$x0 + (2 * $i + 1) * $width / 16.0}] $north_y $master]
  }

  dict create north $north south $south channel $channel
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

proc clock_trunk::nearest {taps x y} {
  set best ""
  set best_distance 1e9
  foreach net $taps {
    set driver [[$net getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Moves every sink of the root net to a tap: north band sinks to the
# nearest north tap, south band sinks to the nearest south tap, and the
# rest (channels, row gap, east strip) to the
# nearest channel or band tap. A clock gate goes to the trunk net that
# feeds its tap instead, one buffer earlier for the gate's own delay, and
# so stays out of the builder's nets: the builder cloned a gate that it
# found among a tap's sinks. The tiles' clock pins are left unconnected,
# to be hung on the trunk once the tree is balanced. Returns the count by
# net name.
proc clock_trunk::assign {root_net taps} {
  variable nodes
  variable parents
  set geometry [geometry]
  set block [ord::get_db_block]
  set trunk_cells [lmap {name net} $nodes {set name}]
  set counts [dict create]
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $trunk_cells} continue
    lassign [centre [$iterm getBBox]] x y
    if {[[$inst getMaster] isBlock]} {
      $iterm disconnect
      continue
    } elseif {$y > [dict get $geometry north_top]} {
      set tap [nearest [dict get $taps north] $x $y]
    } elseif {$y < [dict get $geometry south_bottom]} {
      set tap [nearest [dict get $taps south] $x $y]
    } else {
      set tap [nearest [concat [dict get $taps channel] [dict get $taps north] [dict get $taps south]] $x $y]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set tap [dict get $parents [$tap getName]]
    }
    $iterm disconnect
    $iterm connect $tap
    dict incr counts [$tap getName]
  }
  return $counts
}

# Gated clock nets, each behind a root buffer of its own so that the
# builder roots the net's tree in a buffer and never clones the gate.
# Returns the gated nets, which the root buffers now drive.
proc clock_trunk::gated_nets {master} {
  set block [ord::get_db_block]
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set name [string map {/ _} [$inst getName]]_root
    insert_buffer -net [$output getName] -buffer_cell $master -buffer_name $name -net_name $name
    # The gate gets a new net to the buffer, which drives the old one
    set root [[$output getFirstOutput] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      error "clock_trunk: no root buffer on [$output getName]"
    }
    set net $output
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    $net setSigType CLOCK
    lappend gated $net
  }
  return $gated
}

# Mean and count of the register clock arrivals on each tap's subtree, by
# tap name, walking through buffers and clock gates
proc clock_trunk::tap_arrivals {taps} {
  set result {}
  foreach net $taps {
    set times {}
    set queue [list $net]
    while {[llength $queue]} {
      set next {}
      foreach current $queue {
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match BUF* $master] || [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
            lappend times [arrival [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
      set queue $next
    }
    if {[llength $times]} {
      dict set result [$net getName] [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
                                          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      dict set result [$net getName] {0 0 0 0}
    }
  }
  return $result
}

proc clock_trunk::report {taps label} {
  dict for {name entry} [tap_arrivals $taps] {
    lassign $entry mean count low high
    puts [format "clock_trunk: %-6s %-16s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
            $label $name $count $mean $low $high]
  }
}

# -----------------------------------------------------------------------------
# Early sinks
# -----------------------------------------------------------------------------

# Trunk nets with the arrival at their driver's output, in ps
proc clock_trunk::feeds {} {
  variable nodes
  set feeds {}
  dict for {name net} $nodes {
    lassign [centre [[[ord::get_db_block] findInst $name] getBBox]] x y
    lappend feeds [list $net [arrival $name/Y] $x $y]
  }
  return $feeds
}

# Two buffers for the given pins, fed from the nearest trunk net that
# reaches them before the target with two buffers' delay and 0.6 ps/um of
# wire (at 0.15 ps/um, register files 80 to 100 um from their feed came 33
# to 66 ps late). The first stands at the trunk buffer and drives the long
# wire, so that the trunk net only gains a short stub: with one buffer
# beside the pins, its wire slowed the trunk net's other branches by up to
# 60 ps. The second drives the pins from beside them: with the first alone,
# register file clock pins 80 to 150 um away read up to 326 ps of slew.
# Returns the second buffer's name.
proc clock_trunk::attach {iterms name master_name target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

  set best ""
  set best_distance 1e9
  set earliest ""
  foreach feed [feeds] {
    lassign $feed net arrival feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest $feed
    }
    if {$arrival + 50.0 + 0.6 * $distance > $target} continue
    if {$distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best feed_net arrival feed_x feed_y

  # One buffer at the feed and one beside the pins, with the long wire
  # between them
  set link [odb::dbInst_create $block $master ${name}_link]
  $link setLocation [expr {round($feed_x * $dbu)}] [expr {round(($feed_y + 0.27) * $dbu)}]
  $link setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block ${name}_link]
  $link_net setSigType CLOCK
  [$link findITerm A] connect $feed_net
  [$link findITerm Y] connect $link_net

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$buffer findITerm A] connect $link_net
  puts [format "clock_trunk: %-28s from %s" $name [$feed_net getName]]
  return $name
}

# Delay buffers ahead of an attached buffer until the given pin is within
# half a unit of the target. Returns the pin's arrival.
proc clock_trunk::delay {name pin_name target delay_cell unit} {
  for {set count 0} {$count < 16} {incr count} {
    if {[arrival $pin_name] >= $target - $unit / 2.0} break
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $name/A]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    estimate_parasitics -placement
  }
  set arrival [arrival $pin_name]
  puts [format "clock_trunk: %-28s %2d delay buffers, %6.1f ps against %6.1f ps" $name $count $arrival $target]
  return $arrival
}


# Trunk buffers left without a load once every sink is hung are removed,
# leaves first
proc clock_trunk::prune {} {
  variable nodes
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name net} $nodes {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set inst [$block findInst $name]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset nodes $name
      incr removed
      set changed 1
    }
  }
  puts "clock_trunk: $removed trunk buffers without a load removed"
  return $removed
}
