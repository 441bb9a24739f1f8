# =============================================================================
# 10_eco_5.tcl    Fifth ECO round, second stage: the top routed anew, with
#                 slew repaired on the new global route
# =============================================================================
#
# Each full new route of the earlier rounds left slew pins on nets that the
# repair before it had judged with margin (151 on run 10, 79 on run 11),
# because their global route runs up to 2.9 times their pins' distance,
# around the tiles (which block M1 to M6, so only M7 crosses them) and
# along the channels, and the detailed route follows the guide (runs/
# top_route.rst, "Fifth ECO round"). The first stage (10_eco_5_repair.tcl)
# repaired on the extraction of run 11's route; this stage removes every
# signal wire, routes globally, and repairs slew and capacitance on the
# global route's parasitics, which see the detours, before the detailed
# route. Timing is not repaired here: the estimates read better than
# extraction (review finding F5), so setup and hold stay as the first stage
# left them, and the buffers added here only cut long wires.
# The final stage takes this database with TOP_ROUTED=10_eco_5.
#
# The same route runs as a stage of its own: ECO_ROUTE_STAGE names the
# stage and its database, ECO_ROUTE_INPUT the repaired database it starts
# from (10_reroute on 10_repair, in the top's default back end).

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_mouths.tcl

set build $::env(BUILD_DIR)
set stage 10_eco_5
set input 10_eco_5_repair
if {[info exists ::env(ECO_ROUTE_STAGE)]} {
  set stage $::env(ECO_ROUTE_STAGE)
  set input $::env(ECO_ROUTE_INPUT)
}
set input $build/$input.odb

# Slew and capacitance margins on the global route's parasitics, in
# percent. On run 11's netlist routed globally anew, the pins that run 11's
# extraction read over 320 ps read 14 to 66% lower on the global route's
# estimate (u_ram_a_7/wire16136/A 525.8 against 670.6 ps, u_solver/
# _36227_/A1 339.8 against 565.5 ps, a scan enable pin of net32294 249.1
# against 375.4 ps): part of that is the estimate's own bias (review
# finding F5) and part the new global route. A 40% margin (192 ps) takes
# in a pin that extraction reads 1.66 times its estimate.
set grt_slew_margin 40
set grt_cap_margin  20
# Router iterations: run 11's route read 37, 24, 16 and 16 markers at its
# last four reports of twelve
set drt_iterations 20

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Global route and repair on its parasitics
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    open_net $net
  }
}
puts "$stage: full route, wires of [dict size $::eco_opened] nets removed"

pin_access
global_route -congestion_report_file $build/reports/${stage}_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_routed $build/reports/${stage}_global

set instances_before [instance_state]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
set mouth_blockages [eco_mouths_clear {30 30}]
eco_legalize_changed $instances_before {60 60}
global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion_repaired.rpt
eco_mouths_release $mouth_blockages
check_placement -verbose
estimate_parasitics -global_routing
report_routed $build/reports/${stage}_global_repaired

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $drt_iterations \
  -output_drc $build/reports/${stage}_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/${stage}_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "$stage: $markers router markers after the full route"

check_antennas -report_file $build/reports/${stage}_antennas.txt
save_stage $build/$stage.odb
