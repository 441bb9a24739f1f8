# =============================================================================
# check_floorplan_top.tcl    Top floorplan against its settings and targets
# =============================================================================

# Run in openroad from the project's root, with BUILD_DIR and SETTINGS set;
# DATABASE (default BUILD_DIR/2_floorplan.odb) may name a later stage.
# Exits 1 unless every item passes.

source flow/common/scan.tcl
source flow/srs_chest/bands.tcl

# Targets of the specification for the top
set channel_limit          12.0
set signal_layers          {M1 M2 M3 M4 M5 M6 M7}
set supply_layers          {M8 M9}
set tile_orient            {north R0 south MX}
set sram_orient            {north MY south R180}
set stream_sides           {s_axis_* west m_axis_* east}
set south_ports            {cfg_* clk_* rst_* scan_* test_mode}
set utilization_tolerance  0.01

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Value of a flow setting, or an error that names it
proc setting {name} {
  if {![info exists ::$name]} {
    error "setting $name is missing from $::env(SETTINGS)"
  }
  return [set ::$name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Pin centre of an instance, in um
proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Boxes as {xMin yMin xMax yMax}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc run_checks {} {
  global channel_limit signal_layers supply_layers tile_orient sram_orient stream_sides south_ports
  global utilization_tolerance
  uplevel #0 [list source $::env(SETTINGS)]

  set database $::env(BUILD_DIR)/2_floorplan.odb
  if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
  }
  puts "database $database"
  puts "settings $::env(SETTINGS)"
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  set tap [$db findMaster [setting tap_master]]
  set site_width [um [[$tap getSite] getWidth]]
  set row_height [um [[$tap getSite] getHeight]]

  # Tiles by row, west to east, as the settings list them
  set rows [dict create north [setting north_tiles] south [setting south_tiles]]
  set tiles {}
  dict for {row members} $rows {
    foreach tile $members {
      dict set tiles $tile [find_inst [format [setting tile_instance] $tile]]
    }
  }

  # ---------------------------------------------------------------------------
  # Channels
  # ---------------------------------------------------------------------------

  set channel_target [expr {[setting channel_sites] * $site_width}]
  set gap_target     [expr {[setting row_gap_rows] * $row_height}]
  set strip_target   [expr {[setting east_strip_sites] * $site_width}]
  set wrong {}
  set widest 0.0
  if {$channel_target > $channel_limit} {
    lappend wrong [format "setting of %.3f um channels" $channel_target]
  }
  if {$gap_target > $channel_limit} {
    lappend wrong [format "setting of a %.3f um row gap" $gap_target]
  }
  dict for {row members} $rows {
    set east_edge [$core xMin]
    foreach tile $members {
      set box [[dict get $tiles $tile] getBBox]
      set width [um [expr {[$box xMin] - $east_edge}]]
      set widest [expr {max($widest, $width)}]
      if {$width > $channel_limit || abs($width - $channel_target) > 0.0005} {
        lappend wrong [format "%s channel %.3f um" [[dict get $tiles $tile] getName] $width]
      }
      set east_edge [$box xMax]
    }
    set strip [um [expr {[$core xMax] - $east_edge}]]
    if {abs($strip - $strip_target) > 0.0005} {
      lappend wrong [format "%s row east strip %.3f um" $row $strip]
    }
  }

  # The tiles are lifted by under one M4 pitch onto the track grid, so the
  # gap may differ from its setting by that much.
  set m4_pitch [um [lindex [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridPatternY 0] 2]]
  set north_bottom 1e12
  set north_top -1e12
  set south_bottom 1e12
  set south_top -1e12
  foreach tile [dict get $rows north] {
    set box [[dict get $tiles $tile] getBBox]
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
  foreach tile [dict get $rows south] {
    set box [[dict get $tiles $tile] getBBox]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  set row_gap [um [expr {$north_bottom - $south_top}]]
  set widest [expr {max($widest, $row_gap)}]
  if {$row_gap > $channel_limit || $row_gap < 0 || abs($row_gap - $gap_target) >= $m4_pitch} {
    lappend wrong [format "row gap %.3f um" $row_gap]
  }
  item [expr {![llength $wrong]}] channels \
    [format "channels %.3f um, row gap %.3f um (setting %.3f), widest %.3f um, limit %.1f um, %d faults %s" \
       $channel_target $row_gap $gap_target $widest $channel_limit [llength $wrong] [lrange $wrong 0 4]]

  # ---------------------------------------------------------------------------
  # Tiles and register files
  # ---------------------------------------------------------------------------

  set wrong {}
  set pairs 0
  dict for {row members} $rows {
    set west_edge [$core xMin]
    foreach tile $members {
      set tile_inst [dict get $tiles $tile]
      set tile_box [$tile_inst getBBox]
      if {[$tile_inst getOrient] ne [dict get $tile_orient $row]} {
        lappend wrong "[$tile_inst getName] [$tile_inst getOrient]"
      }
      foreach pattern [setting sram_instance] first_pin [setting sram_first_pin] {
        set sram [find_inst [format $pattern $tile]]
        set name [$sram getName]
        set box [$sram getBBox]
        if {[$sram getOrient] ne [dict get $sram_orient $row]} {
          lappend wrong "$name [$sram getOrient]"
        }
        if {[$box xMin] < $west_edge || [$box xMax] > [$tile_box xMin]
            || [$box yMin] < [$tile_box yMin] || [$box yMax] > [$tile_box yMax]} {
          lappend wrong "$name outside the channel west of [$tile_inst getName]"
        }

        # Read pins on the edge that faces the tile, level with its pins
        regexp {\[([0-9]+)\]} $first_pin -> first
        set offset 0.0
        for {set bit 0} {$bit < 64} {incr bit} {
          set pin [[$sram findITerm "rdata_out\[$bit\]"] getBBox]
          if {[$pin xMax] != [$box xMax]} {
            lappend wrong "$name rdata_out\[$bit\] not on its east edge"
            break
          }
          set wanted [lindex [pin_centre $tile_inst "rd_data\[[expr {$first + $bit}]\]"] 1]
          set found  [lindex [pin_centre $sram "rdata_out\[$bit\]"] 1]
          set offset [expr {max($offset, abs($wanted - $found))}]
        }
        if {$offset > 0.0005} {
          lappend wrong [format "%s read pins %.3f um off the tile's" $name $offset]
        }
        incr pairs
      }
      set west_edge [$tile_box xMax]
    }
  }
  item [expr {![llength $wrong] && $pairs == 16}] macros \
    "$pairs register files, tiles [join [dict values $tile_orient] /], register files [join [dict values $sram_orient] /] (north/south), [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Core, grid and overlaps
  # ---------------------------------------------------------------------------

  set grid [[$db getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend wrong "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name outside the core"
    }
    foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$corner % $grid} {
        lappend wrong "$name off the [um $grid] um grid"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      if {[overlaps [corners [[lindex $macros $i] getBBox]] [corners [[lindex $macros $j] getBBox]]]} {
        lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  # No row in a macro's keep-out
  set halo_x [expr {round([setting macro_halo_x] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([setting macro_halo_y] * [$block getDbUnitsPerMicron])}]
  set intruders 0
  set keep_outs {}
  foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [list [$inst getName] [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                                                 [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
  }
  foreach row [$block getRows] {
    set row_box [corners [$row getBBox]]
    foreach keep_out $keep_outs {
      lassign $keep_out name box
      if {[overlaps $row_box $box]} {
        incr intruders
        lappend wrong "row [$row getName] in the keep-out of $name"
      }
    }
  }
  item [expr {![llength $wrong] && [llength $macros] == 24}] placement \
    "[llength $macros] macros fixed in the core on the [um $grid] um grid, $intruders rows in keep-outs, [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Pins
  # ---------------------------------------------------------------------------

  set die_width  [um [$die dx]]
  set wrong {}
  set counts [dict create west 0 east 0 south 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend wrong "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side ""
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    }

    set wanted ""
    foreach {pattern stream_side} $stream_sides {
      if {[string match $pattern $name]} {
        set wanted $stream_side
      }
    }
    if {[matches_any $name $south_ports]} {
      set wanted south
    }
    if {$wanted eq ""} {
      lappend wrong "$name has no side in the targets"
      continue
    }
    if {$side ne $wanted} {
      lappend wrong [format "%s on the %s edge at %.3f, %.3f um" $name [expr {$side eq "" ? "no" : $side}] $x [um $y]]
      continue
    }
    dict incr counts $side

    if {$side eq "south"} {
      if {$layer ne [setting pin_layer_vertical]} {
        lappend wrong "$name on $layer"
      }
      set group ""
      foreach {label span patterns} [setting south_pin_groups] {
        if {[matches_any $name $patterns]} {
          lassign $span from to
          if {$x < $from * $die_width || $x > $to * $die_width} {
            lappend wrong [format "%s at x %.3f um, outside the %s span" $name $x $label]
          }
          set group $label
          break
        }
      }
      if {$group eq ""} {
        lappend wrong "$name in no south pin group of the settings"
      }
    } else {
      if {$layer ne [setting pin_layer_horizontal]} {
        lappend wrong "$name on $layer"
      }
      if {$y < $north_top || $y > [$core yMax]} {
        lappend wrong [format "%s at y %.3f um, below the north band" $name [um $y]]
      }
    }
  }
  item [expr {![llength $wrong] && [dict get $counts west] && [dict get $counts east] && [dict get $counts south]}] pins \
    "[dict get $counts west] west (s_axis), [dict get $counts east] east (m_axis), [dict get $counts south] south (cfg, clocks, resets, test), [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Layers
  # ---------------------------------------------------------------------------

  set wrong {}
  foreach name {min_routing_layer max_routing_layer min_clock_layer pin_layer_horizontal pin_layer_vertical} {
    if {[setting $name] ni $signal_layers} {
      lappend wrong "$name [setting $name]"
    }
  }
  if {[setting max_routing_layer] ne [lindex $signal_layers end]} {
    lappend wrong "top routing layer [setting max_routing_layer], not [lindex $signal_layers end]"
  }
  foreach name {strap_m8 strap_m9} {
    setting $name
  }

  # Supply wires, once the grid is in the database
  set supply_wires [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        dict incr supply_wires $layer
        if {$layer ni [concat $signal_layers $supply_layers]} {
          lappend wrong "[$net getName] wire on $layer"
        }
      }
    }
  }
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq [lindex $supply_layers end]} {
          incr supply_pins
        } else {
          lappend wrong "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[dict size $supply_wires]} {
    foreach layer $supply_layers {
      if {![dict exists $supply_wires $layer]} {
        lappend wrong "no supply strap on $layer"
      }
    }
    if {$supply_pins == 0} {
      lappend wrong "no supply pin on [lindex $supply_layers end]"
    }
    set grid_note "supply wires on [lsort [dict keys $supply_wires]], $supply_pins supply pin shapes"
  } else {
    set grid_note "no power grid in this database, supply straps checked only as settings"
  }
  item [expr {![llength $wrong]}] layers \
    "routing [setting min_routing_layer]-[setting max_routing_layer], clock from [setting min_clock_layer], pins [setting pin_layer_horizontal]/[setting pin_layer_vertical], $grid_note, [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Bands
  # ---------------------------------------------------------------------------

  # Each band starts with its cells, flops counted as scan flops, at the
  # band utilization. The north band is never lower than its stream pins
  # need and the south band never lower than its row minimum. Once the cells
  # are placed, repair has grown them, so a band is then held to the
  # placement density instead.
  set core_width [um [$core dx]]
  set band_area {north 0.0 south 0.0}
  set placed 0
  dict for {inst band} [band_members] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![matches_any [$inst getName] [setting scan_exclude]]} {
      set master [$db findMaster $twin]
    }
    dict set band_area $band [expr {[dict get $band_area $band] + [master_area $master]}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
  set stream_pins 0
  foreach {pattern side} $stream_sides {
    set count 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        incr count
      }
    }
    set stream_pins [expr {max($stream_pins, $count)}]
  }
  set minimum [dict create \
    north [expr {int(ceil($stream_pins * [setting pin_spacing] / $row_height))}] \
    south [setting south_band_rows]]

  # Band heights in whole rows. The tiles' lift onto the M4 tracks is under
  # one row, so the south band rounds down and the north band up.
  set heights [dict create \
    north [expr {int(ceil([um [expr {[$core yMax] - $north_top}]] / $row_height - 1e-6))}] \
    south [expr {int(floor([um [expr {$south_bottom - [$core yMin]}]] / $row_height + 1e-6))}]]

  set utilization [setting band_utilization]
  foreach band {north south} {
    set rows_used [dict get $heights $band]
    set area [dict get $band_area $band]
    set band_used [expr {$area / ($rows_used * $row_height * $core_width)}]
    set needed [expr {max(int(ceil($area / ($utilization * $core_width * $row_height))), [dict get $minimum $band])}]
    if {$placed} {
      set limit [setting place_density]
      set pass [expr {$band_used <= $limit && $rows_used >= [dict get $minimum $band]}]
      set stage "placed"
    } else {
      set limit $utilization
      set pass [expr {$band_used <= $limit + $utilization_tolerance && $rows_used >= [dict get $minimum $band]
                      && $rows_used <= $needed}]
      set stage "starting"
    }
    item [expr {$pass && $area > 0}] "band $band" \
      [format "%d rows (%.3f um), %s cells %.1f um2 at %.1f%%, limit %.0f%%, %d rows at %.0f%%, minimum %d" \
         $rows_used [expr {$rows_used * $row_height}] $stage $area [expr {100 * $band_used}] [expr {100 * $limit}] \
         $needed [expr {100 * $utilization}] [dict get $minimum $band]]
  }
}

if {[catch run_checks message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures items)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
