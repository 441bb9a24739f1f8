# =============================================================================
# 5_gpl.tcl    Top global placement around the fixed macros
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/srs_chest/pins.tcl
source flow/srs_chest/bands.tcl
set build $::env(BUILD_DIR)

open_top_stage $build/4_scan_swap.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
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
# Band regions
# -----------------------------------------------------------------------------

# Both regions span the core's width, from the tile rows out to the core
# edge. Global placement puts cells over macros inside a region, so the
# regions leave the tiles out.
set north_bottom 0
foreach tile $north_tiles {
  set north_bottom [expr {max($north_bottom, [um [[[$block findInst [format $tile_instance $tile]] getBBox] yMax]])}]
}
set south_top 1e9
foreach tile $south_tiles {
  set south_top [expr {min($south_top, [um [[[$block findInst [format $tile_instance $tile]] getBBox] yMin]])}]
}
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

proc band_region {name x1 y1 x2 y2} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  return [odb::dbGroup_create $region $name]
}
set north [band_region north_band $core_left [expr {$north_bottom + $macro_halo_y}] $core_right $core_top]
set south [band_region south_band $core_left $core_bottom $core_right [expr {$south_top - $macro_halo_y}]]

set groups [dict create north $north south $south]
dict for {inst band} [band_members] {
  [dict get $groups $band] addInst $inst
}
puts "gpl: [llength [$north getInsts]] cells in the north band region, [llength [$south getInsts]] in the south"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells first, then the pins where the cells pull them, then timing. The
# timing pass reverts its trial buffers, because new cells join no region
# and would land anywhere on the die.
global_placement -skip_io -density $place_density
place_top_pins
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The regions steer global placement only. Repair and clock buffers join no
# group, so legalization runs without them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

save_stage $build/5_gpl.odb
