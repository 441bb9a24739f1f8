# =============================================================================
# 9_grt.tcl    Top hold repair, global route and repair at both corners
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_hold.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
open_top_corners $build/8_cts.odb {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# Most hold buffers go in here, on placement estimates, so that they are
# legalized before the first route rather than pushed in around routed nets.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build/reports/9_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_routed $build/reports/9_grt_unrepaired

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# No gate clones, because each adds a leaf sink to the register that feeds
# it, against the limit of 16
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
# Scan inputs that keep their miss get delay buffers of their own, where
# their setup slack leaves 100 ps (flow/srs_chest/scan_hold.tcl)
scan_hold_repair BUFx2_ASAP7_75t_R $hold_margin 100 8 grt
# Setup and hold repair leave some 40 slews over the limit, on wires that
# the first pass had buffered.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_grt_congestion_repaired.rpt
check_placement -verbose

save_stage $build/9_grt.odb

estimate_parasitics -global_routing
report_routed $build/reports/9_grt
report_top_clocks $build/reports/9_grt_clocks.txt
