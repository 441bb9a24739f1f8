# =============================================================================
# 2_floorplan.tcl    Top die, tiles, register files, bands and pins
# =============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/srs_chest/settings.tcl
source flow/srs_chest/bands.tcl
source flow/srs_chest/pins.tcl
set build $::env(BUILD_DIR)

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef

foreach file [kit_liberty SS] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
if {[file exists $tile_liberty_slow]} {
  read_liberty $tile_liberty_slow
}
source $platform_dir/liberty_suppressions.tcl

read_verilog $build/synth.v
link_design $design_name
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

set site_width [um [[[$db findMaster $tap_master] getSite] getWidth]]
set row_height [um [[[$db findMaster $tap_master] getSite] getHeight]]

set tile_master   [$db findMaster srs_tile]
set tile_width    [um [$tile_master getWidth]]
set tile_height   [um [$tile_master getHeight]]

set channel_width [expr {$channel_sites * $site_width}]
set column_pitch  [expr {$channel_width + $tile_width}]
set row_gap       [expr {$row_gap_rows * $row_height}]
set core_width    [expr {4 * $column_pitch + $east_strip_sites * $site_width}]

# Each band holds its cells, with their flops as scan flops, at the band
# utilization. The north band is also never lower than the stream pins on
# its west and east ends need, and the south band never lower than its
# routing of the south returns needs.
set band_area {north 0.0 south 0.0}
dict for {inst band} [band_members] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![matches_any [$inst getName] $scan_exclude]} {
    set master [$db findMaster $twin]
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [master_area $master]}]
}
set stream_pins [expr {max([llength [ports_matching {s_axis_*}]], [llength [ports_matching {m_axis_*}]])}]
proc band_rows {area minimum} {
  global band_utilization core_width row_height
  return [expr {max(int(ceil($area / ($band_utilization * $core_width * $row_height))), $minimum)}]
}
set pin_rows   [expr {int(ceil($stream_pins * $pin_spacing / $row_height))}]
set north_band [expr {[band_rows [dict get $band_area north] $pin_rows] * $row_height}]
set south_band [expr {[band_rows [dict get $band_area south] $south_band_rows] * $row_height}]

set core_height [expr {$south_band + 2 * $tile_height + $row_gap + $north_band}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, row gap %.3f um" \
        $tile_width $tile_height $channel_width $row_gap]
puts [format "floorplan: die %.3f x %.3f um, bands north %.3f um south %.3f um" \
        $die_width $die_height $north_band $south_band]
puts [format "floorplan: band cells north %.1f um2 (%.1f%%), south %.1f um2 (%.1f%%)" \
        [dict get $band_area north] [expr {100 * [dict get $band_area north] / ($north_band * $core_width)}] \
        [dict get $band_area south] [expr {100 * [dict get $band_area south] / ($south_band * $core_width)}]]

# -----------------------------------------------------------------------------
# Tiles and register files
# -----------------------------------------------------------------------------

# Pin centre on the die, in um
proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Lower left corner at (x, y) in um, with the orientation applied first
proc place_fixed {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Distance that lifts a point onto the next M4 track
lassign [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
proc track_lift {y} {
  global m4_origin m4_step
  set offset [expr {([dbu $y] - $m4_origin) % $m4_step}]
  if {$offset == 0} {
    return 0.0
  }
  return [um [expr {$m4_step - $offset}]]
}

set south_row_y [expr {$core_margin_y + $south_band}]
set north_row_y [expr {$south_row_y + $tile_height + $row_gap}]

foreach {row tiles tile_orient sram_orient row_y} [list \
    south $south_tiles MX R180 $south_row_y \
    north $north_tiles R0 MY   $north_row_y] {
  set column 0
  foreach tile $tiles {
    set tile_inst [$block findInst [format $tile_instance $tile]]
    if {$tile_inst eq "NULL"} {
      error "floorplan: no [format $tile_instance $tile]"
    }
    set tile_x [expr {$core_margin_x + $column * $column_pitch + $channel_width}]

    # Read data pins on the M4 tracks
    place_fixed $tile_inst $tile_x $row_y $tile_orient
    set lift [track_lift [lindex [pin_centre $tile_inst [lindex $sram_first_pin 0]] 1]]
    place_fixed $tile_inst $tile_x [expr {$row_y + $lift}] $tile_orient

    # Each register file faces the tile across 3.6 um of cells, its first
    # read data pin level with the tile's
    foreach pattern $sram_instance first_pin $sram_first_pin {
      set sram [$block findInst [format $pattern $tile]]
      if {$sram eq "NULL"} {
        error "floorplan: no [format $pattern $tile]"
      }
      set sram_x [expr {$tile_x - $channel_width}]
      place_fixed $sram $sram_x $row_y $sram_orient
      set wanted [lindex [pin_centre $tile_inst $first_pin] 1]
      set found  [lindex [pin_centre $sram rdata_out\[0\]] 1]
      place_fixed $sram $sram_x [expr {$row_y + $wanted - $found}] $sram_orient
    }
    incr column
  }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# The band over each channel mouth between two tiles of a row is kept free
# of cells (settings: mouth_keepout). Its rows are cut, so that no cell,
# tap or end cap stands there, and a hard placement blockage over it keeps
# global placement out too.
lassign $mouth_keepout keep_west keep_east keep_depth
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set mouths {}
foreach row [list $north_tiles $south_tiles] side {north south} {
  for {set i 0} {$i + 1 < [llength $row]} {incr i} {
    set west [[$block findInst [format $tile_instance [lindex $row $i]]] getBBox]
    set east [[$block findInst [format $tile_instance [lindex $row [expr {$i + 1}]]]] getBBox]
    set x1 [expr {[$west xMax] - [dbu $keep_west]}]
    set x2 [expr {[$east xMin] + [dbu $keep_east]}]
    if {$side eq "north"} {
      set y1 [$west yMax]
      set y2 [expr {$y1 + [dbu $keep_depth]}]
    } else {
      set y2 [$west yMin]
      set y1 [expr {$y2 - [dbu $keep_depth]}]
    }
    lappend mouths [list $x1 $y1 $x2 $y2]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts [format "floorplan: mouth keep-out %.3f %.3f %.3f %.3f" [um $x1] [um $y1] [um $x2] [um $y2]]
  }
}
if {[llength $mouths] != 6} {
  error "floorplan: [llength $mouths] channel mouths found, six expected"
}
set cut 0
foreach mouth $mouths {
  lassign $mouth x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    # Whole sites west of the keep-out, and from the first whole site east of it
    set west_sites [expr {($x1 - $left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$left + int(ceil(double($x2 - $left) / $site_width)) * $site_width}]
    set east_sites [expr {($right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
}
puts "floorplan: $cut rows cut at the channel mouths"

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

place_top_pins

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, macros %.1f um2" \
        $die_width $die_height [expr {$core_width * $core_height}] $macro_area]
puts [format "floorplan: cells %.1f um2, %.1f%% of the %.1f um2 left by the macros" \
        $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]

# Channels: tile to tile, the cell strip at each register file pair, and how
# far any read data pin of a register file lies off its tile pin
foreach tiles [list $north_tiles $south_tiles] {
  set east_edge [um [[$block getCoreArea] xMin]]
  foreach tile $tiles {
    set tile_inst [$block findInst [format $tile_instance $tile]]
    set tile_box [$tile_inst getBBox]
    set strip 1e9
    set offset 0.0
    foreach pattern $sram_instance first_pin $sram_first_pin {
      set sram [$block findInst [format $pattern $tile]]
      set strip [expr {min($strip, [um [$tile_box xMin]] - [um [[$sram getBBox] xMax]])}]
      regexp {\[([0-9]+)\]} $first_pin -> first
      for {set bit 0} {$bit < 64} {incr bit} {
        set wanted [lindex [pin_centre $tile_inst "rd_data\[[expr {$first + $bit}]\]"] 1]
        set found  [lindex [pin_centre $sram "rdata_out\[$bit\]"] 1]
        set offset [expr {max($offset, abs($wanted - $found))}]
      }
    }
    puts [format "floorplan: %s channel %.3f um, cell strip %.3f um, read pins off by %.3f um, SRAMs %s" \
            [$tile_inst getName] [expr {[um [$tile_box xMin]] - $east_edge}] $strip $offset \
            [[$block findInst [format [lindex $sram_instance 0] $tile]] getOrient]]
    set east_edge [um [$tile_box xMax]]
  }
}
set north_box [[$block findInst [format $tile_instance [lindex $north_tiles 0]]] getBBox]
set south_box [[$block findInst [format $tile_instance [lindex $south_tiles 0]]] getBBox]
puts [format "floorplan: row gap %.3f um" [um [expr {[$north_box yMin] - [$south_box yMax]}]]]

save_stage $build/2_floorplan.odb
