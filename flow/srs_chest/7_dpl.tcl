# =============================================================================
# 7_dpl.tcl    Top port buffers, repair, detailed placement and timing
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
set build $::env(BUILD_DIR)

open_top_stage $build/6_scan_stitch.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Repair
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup on the placed cells and legalize again
detailed_placement
estimate_parasitics -placement
puts "dpl: setup WNS before timing repair [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells over the channel mouths' keep-outs (5_gpl.tcl), which should be none
set block [ord::get_db_block]
set inside 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr inside
    }
  }
}
puts "dpl: $inside cells over [llength [$block getBlockages]] placement blockages"

save_stage $build/7_dpl.odb

# Placed timing at SS, ideal clocks
estimate_parasitics -placement
report_placed $build/reports/7_dpl
