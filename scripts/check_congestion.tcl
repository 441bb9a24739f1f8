# =============================================================================
# check_congestion.tcl    Global route overflow by layer and congestion map
# =============================================================================

# Run from the project's root as openroad -gui with QT_QPA_PLATFORM=offscreen,
# because the congestion map is only filled in a GUI session, with DATABASE
# (a placed or globally routed database), SETTINGS, SDC and MAP (the text
# map to write) set. The database keeps the router's guides but not its
# capacities and usage, so the nets are routed again in memory with the
# flow's layers and adjustment. TILE_LIBERTY names the tile's slow view
# where tiles are placed. ADJUSTMENT overrides the adjustment and
# ITERATIONS the router's overflow iterations, to bound a bad input's run.

source flow/common/platform.tcl

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set worst_count 10
set map_columns 64

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Rows of the router's final congestion table: {layer resource demand usage overflow}
proc layer_rows {log} {
  set rows {}
  set inside 0
  foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string match "Total*" $line]} {
      break
    }
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage h v total]} {
      lappend rows [list $layer $resource $demand $usage $total]
    }
  }
  return $rows
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

# The router's usage over capacity per gcell, from the routing congestion
# heat map: {xs ys grid} with the gcells' lower left corners in um. A gcell
# under a macro shows its blockage more than its routing (a tile reads
# 100%), so it is given as -1 and left out of the worst list.
proc congestion_grid {csv} {
  gui::dump_heatmap Routing $csv
  set stream [open $csv]
  gets $stream
  set cells {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    lappend cells [list $x0 $y0 $value]
  }
  close $stream
  if {![llength $cells]} {
    error "the routing congestion map is empty"
  }
  set xs [lsort -real -unique [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -real -unique [lmap cell $cells {lindex $cell 1}]]
  set grid [lrepeat [llength $ys] [lrepeat [llength $xs] 0.0]]
  foreach cell $cells {
    lassign $cell x0 y0 value
    lset grid [lsearch -real -sorted $ys $y0] [lsearch -real -sorted $xs $x0] $value
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set c0 [lsearch -real -bisect $xs [expr {double([$box xMin]) / $dbu - $step_x / 2}]]
    set c1 [lsearch -real -bisect $xs [expr {double([$box xMax]) / $dbu - $step_x / 2}]]
    set r0 [lsearch -real -bisect $ys [expr {double([$box yMin]) / $dbu - $step_y / 2}]]
    set r1 [lsearch -real -bisect $ys [expr {double([$box yMax]) / $dbu - $step_y / 2}]]
    for {set r [expr {$r0 + 1}]} {$r <= $r1} {incr r} {
      for {set c [expr {$c0 + 1}]} {$c <= $c1} {incr c} {
        lset grid $r $c -1
      }
    }
  }
  return [list $xs $ys $grid]
}

# Text map, north up, each character the worst gcell of its bin
proc write_map {path xs ys grid} {
  global map_columns
  set levels " .:-=+*#%@"
  set rows [llength $ys]
  set columns [llength $xs]
  set per [expr {max(1, int(ceil(double($columns) / $map_columns)))}]
  set stream [open $path w]
  puts $stream "Global route usage over capacity, worst of $per x $per gcells a character, north up"
  puts $stream "' ' below 10%, '.' from 10%, ':' from 20% and so on, '@' from 90%, 'X' over 100%, 'M' macro"
  puts $stream "[format {Gcells %d x %d} $columns $rows]"
  puts $stream ""
  for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -$per} {
    set line ""
    for {set c 0} {$c < $columns} {incr c $per} {
      set worst -1.0
      for {set i 0} {$i < $per && $r - $i >= 0} {incr i} {
        for {set j 0} {$j < $per && $c + $j < $columns} {incr j} {
          set worst [expr {max($worst, [lindex $grid [expr {$r - $i}] [expr {$c + $j}]])}]
        }
      }
      if {$worst < 0} {
        append line M
      } elseif {$worst > 100.0} {
        append line X
      } else {
        append line [string index $levels [expr {min(9, int($worst / 10))}]]
      }
    }
    puts $stream "|$line|"
  }
  close $stream
}

# The same as a picture, one gcell to 4 x 4 pixels, from white through
# yellow to red at 100%, purple over it and grey under macros. Tcl's zlib
# gives the compression and checksums.
proc write_picture {path grid} {
  set scale 4
  set rows [llength $grid]
  set columns [llength [lindex $grid 0]]
  set pixels ""
  for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
    set line [binary format c 0]
    foreach value [lindex $grid $r] {
      if {$value < 0} {
        set colour [binary format ccc 160 160 160]
      } elseif {$value > 100.0} {
        set colour [binary format ccc 128 0 128]
      } else {
        set level [expr {$value / 100.0}]
        set green [expr {int(255 * (1.0 - max(0.0, 2 * $level - 1)))}]
        set blue [expr {int(255 * (1.0 - min(1.0, 2 * $level)))}]
        set colour [binary format ccc 255 $green $blue]
      }
      append line [string repeat $colour $scale]
    }
    append pixels [string repeat $line $scale]
  }
  set stream [open $path wb]
  puts -nonewline $stream [binary format H* 89504e470d0a1a0a]
  foreach {kind data} [list IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0] \
                             IDAT [zlib compress $pixels] IEND ""] {
    puts -nonewline $stream [binary format I [string length $data]]
    puts -nonewline $stream $kind$data
    puts -nonewline $stream [binary format I [zlib crc32 $kind$data]]
  }
  close $stream
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

proc run_check {} {
  global worst_count platform_dir
  set database [require_env DATABASE]
  set settings [require_env SETTINGS]
  set sdc [require_env SDC]
  set map [require_env MAP]
  uplevel #0 [list source $settings]
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustment
  foreach name {min_routing_layer max_routing_layer min_clock_layer} {
    if {![info exists $name]} {
      error "$settings sets no $name"
    }
  }
  if {[info exists ::env(ADJUSTMENT)] && $::env(ADJUSTMENT) ne ""} {
    set adjustment $::env(ADJUSTMENT)
  } elseif {[info exists routing_adjustment]} {
    set adjustment $routing_adjustment
  } else {
    error "$settings sets no routing_adjustment"
  }

  # Clock nets are told apart by the constraints, for their own layers
  read_db $database
  source $platform_dir/liberty_suppressions.tcl
  foreach file [kit_liberty SS] {
    read_liberty $file
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists macro_read([$master getName])]} {
      set macro_read([$master getName]) 1
      if {[$master getName] eq "fakeregfile_128x64"} {
        read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
      } elseif {[$master getName] eq "srs_tile"} {
        set file build/srs_tile/views/srs_tile_slow.lib
        if {[info exists ::env(TILE_LIBERTY)] && $::env(TILE_LIBERTY) ne ""} {
          set file $::env(TILE_LIBERTY)
        }
        if {![file exists $file]} {
          error "no Liberty view $file for the tile"
        }
        read_liberty $file
      }
    }
  }
  read_sdc $sdc
  set block [ord::get_db_block]
  puts "database $database, design [$block getName], layers $min_routing_layer-$max_routing_layer\
        (clock from $min_clock_layer), adjustment $adjustment"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
  set report [file rootname $map]_gcells.rpt
  file delete $report
  utl::teeStringBegin
  set options {}
  if {[info exists ::env(ITERATIONS)] && $::env(ITERATIONS) ne ""} {
    set options [list -congestion_iterations $::env(ITERATIONS)]
  }
  set routed [catch {global_route -allow_congestion -verbose -congestion_report_file $report {*}$options} message]
  set log [utl::teeStringEnd]
  if {$routed} {
    error "global_route: $message"
  }

  # Overflow by layer, as the router reports it
  set rows [layer_rows $log]
  if {![llength $rows]} {
    error "no final congestion report in the router's output"
  }
  puts ""
  puts [format "%-8s %10s %10s %8s %9s" layer resource demand usage overflow]
  set overflow 0
  set over_layers {}
  foreach row $rows {
    lassign $row layer resource demand usage total
    puts [format "%-8s %10d %10d %7.2f%% %9d" $layer $resource $demand $usage $total]
    incr overflow $total
    if {$total > 0} {
      lappend over_layers "$layer $total"
    }
  }
  puts ""

  # Map and the worst gcells
  lassign [congestion_grid [file rootname $map].csv] xs ys grid
  write_map $map $xs $ys $grid
  write_picture [file rootname $map].png $grid
  puts "map written to $map and [file rootname $map].png"
  set cells {}
  for {set r 0} {$r < [llength $ys]} {incr r} {
    for {set c 0} {$c < [llength $xs]} {incr c} {
      if {[lindex $grid $r $c] >= 0} {
        lappend cells [list [lindex $grid $r $c] [lindex $xs $c] [lindex $ys $r]]
      }
    }
  }
  puts [format "%8s  %s" usage "gcell at (um)"]
  foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 [expr {$worst_count - 1}]] {
    lassign $cell value x y
    puts [format "%7.1f%%  (%.2f, %.2f)" $value $x $y]
  }
  if {[file exists $report] && [file size $report] > 0} {
    puts "overflowed gcells as the router lists them: $report"
  }
  puts ""

  puts "FIGURE overflow $overflow"
  item [expr {$overflow == 0}] "overflow" "total $overflow over [llength $rows] layers [lrange $over_layers 0 5]"
}

if {[catch run_check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
# The GUI's exit drops the status, while exit in a child interpreter ends
# the whole process with it
interp create leave
if {$failures} {
  puts "CHECK_CONGESTION FAIL ($failures items)"
  leave eval {exit 1}
}
puts "CHECK_CONGESTION PASS"
leave eval {exit 0}
