# =============================================================================
# 2_floorplan.tcl    Tile die, rows, tracks, taps and pins
# =============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
open_stage $build/1_synth.odb ""
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set start_area [expr {$cell_area + [scan_growth $scan_exclude]}]
set core_target [expr {$start_area / $core_utilization}]

# Of the die sizes on the steps, take the one nearest both targets
set ideal_width [expr {sqrt(($core_target) / $aspect_ratio) + 2 * $core_margin_x}]
set best_score -1
for {set steps [expr {int(0.85 * $ideal_width / $width_step)}]} {$steps * $width_step < 1.15 * $ideal_width} {incr steps} {
  set width [expr {$steps * $width_step}]
  set core_width [expr {$width - 2 * $core_margin_x}]
  set rows_height [expr {$core_target / $core_width + 2 * $core_margin_y}]
  foreach height [list [expr {floor($rows_height / $height_step) * $height_step}] \
                       [expr {ceil($rows_height / $height_step) * $height_step}]] {
    set utilization [expr {$start_area / $core_width / ($height - 2 * $core_margin_y)}]
    set aspect [expr {$height / $width}]
    set score [expr {abs($utilization / $core_utilization - 1) + abs($aspect / $aspect_ratio - 1)}]
    if {$best_score < 0 || $score < $best_score} {
      set best_score $score
      set die_width $width
      set die_height $height
      set start_utilization $utilization
    }
  }
}
puts [format "die %.3f x %.3f um, aspect %.3f, start utilization %.1f%% of %.1f um2" \
        $die_width $die_height [expr {$die_height / $die_width}] [expr {100 * $start_utilization}] $start_area]

set sram_top [expr {[llength $sram_read_base] * $sram_height}]
if {$sram_top + 2 * $pin_band_gap > $die_height} {
  error "die height $die_height um leaves no pin band above the SRAM pair ($sram_top um)"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pin centre half a pin length inside the edge
proc place_edge_pin {name x y} {
  global pin_layer pin_length pin_width die_width
  set x [expr {$x == 0 ? $pin_length / 2 : $die_width - $pin_length / 2}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}

# Read data opposite each SRAM's rdata_out pins
set placed {}
set index 0
foreach base $sram_read_base {
  set origin [expr {$index * $sram_height}]
  for {set i 0} {$i < 64} {incr i} {
    set name "rd_data\[[expr {$base + $i}]\]"
    place_edge_pin $name 0 [expr {$origin + $sram_pin_offset + $i * $sram_pin_pitch}]
    lappend placed $name
  }
  incr index
}

# Spread a list of ports evenly over the band above the SRAM pair, first port
# at the top, each on a track of the pin layer
set dbu [$block getDbUnitsPerMicron]
set band_tracks {}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
foreach y [$grid getGridY] {
  set y [expr {double($y) / $dbu}]
  if {$y >= $sram_top + $pin_band_gap && $y <= $die_height - $pin_band_gap} {
    lappend band_tracks $y
  }
}
proc place_band {names x} {
  global band_tracks placed
  set step [expr {[llength $band_tracks] / [llength $names]}]
  if {$step < 1} {
    error "[llength $names] pins do not fit on the band's [llength $band_tracks] tracks"
  }
  set track [expr {[llength $band_tracks] - 1}]
  foreach name $names {
    place_edge_pin $name $x [lindex $band_tracks $track]
    lappend placed $name
    incr track -$step
  }
}

# Bits of each port, highest first
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      set base $bit
      regexp {^(.*)\[[0-9]+\]$} $bit -> base
      if {$base eq $name} {
        lappend found $bit
      }
    }
    if {![llength $found]} {
      error "no port $name"
    }
    lappend bits {*}[lsort -dictionary -decreasing $found]
  }
  return $bits
}

place_band [port_bits $west_pin_order] 0
place_band [port_bits $east_pin_order] $die_width

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no pin"
  }
}

# -----------------------------------------------------------------------------
# Geometry for the top
# -----------------------------------------------------------------------------

set geometry [open $build/tile_geometry.tcl w]
puts $geometry "set tile_width        $die_width"
puts $geometry "set tile_height       $die_height"
puts $geometry "# Lower-left corners of SRAM A and B from the tile's origin, orientation MY"
set sram_x [expr {-$sram_gap - $sram_width}]
puts $geometry [format "set tile_sram_origins {{%.3f 0.000} {%.3f %.3f}}" $sram_x $sram_x $sram_height]
close $geometry

save_stage $build/2_floorplan.odb
