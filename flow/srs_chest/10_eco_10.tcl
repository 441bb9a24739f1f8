# =============================================================================
# 10_eco_10.tcl    Seventh ECO round: slew repaired on the extraction of
#                  10_eco_9's route and again on a new global route, then
#                  the top routed anew
# =============================================================================
#
# 10_eco_9's route (run 14) mended run 13's pin and marker, but left one
# router marker of its own (M4 spacing between u_argmax/net20310 and a VDD
# via stack at (147.7, 249.7) um, in the north band) and fourteen pins over
# 320 ps at SS, all scan enable pins of one 63-load net (net32617, from
# the BUFx24 wire32634 in the north band) at up to 336.2 ps, a net that
# read under 300 ps on run 13's route of the same guides
# (runs/top_route.rst, "Seventh ECO round"). Each new route moves such a
# net's detours, and the global route's estimate of a scan enable net reads
# about half its extraction (net32294: 249.1 against 375.4 ps on run 11),
# so a margin on the estimate alone does not hold it. This round repairs
# twice:
#   1. on the extraction of run 14's route, at slew_margin percent, so that
#      every net that any of the last routes brought near the limit gets
#      its buffers where the wires ran;
#   2. on a new global route of every net, at grt_slew_margin percent, as
#      10_eco_5 did for run 12 (0 markers after 12 iterations).
# Timing is not repaired here; a threshold voltage stage (10_eco_11, the
# steps of 10_eco_6.tcl) follows on the routed result.
# The final stage takes 10_eco_11 with TOP_ROUTED=10_eco_11.
#
# The session set-up and the route repeat 10_eco_5.tcl's, whose stage the
# default chain builds, so that it is not edited.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_estimates.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_mouths.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_9.odb
set work  $build/eco_10
file mkdir $work

# Margins in percent. On the extraction: 20% (256 ps) takes in a pin that
# the next route reads 1.25 times as high; run 14 read net32617's far pins
# 1.1 to 1.2 times run 13's. On the new global route: 10_eco_5's margins.
set slew_margin     20
set cap_margin      20
set grt_slew_margin 40
set grt_cap_margin  20
set drt_iterations  20

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_10_before

set block [ord::get_db_block]

# Pins over a slew in ps at SS, from the session's own limit (the SDC sets
# none, the Liberty's binds again after), as 10_eco_9 lists them
proc slew_count {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line]} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# 1. Repair on the extraction
# -----------------------------------------------------------------------------

set limit_margin [expr {320.0 * (100 - $slew_margin) / 100.0}]
puts [format "10_eco_10: %d pins over %.0f ps at SS on run 14's extraction" \
        [slew_count $limit_margin] $limit_margin]
set instances_before [instance_state]
set pins_before [net_pins]
set unrouted_net [eco_estimate_changed_nets]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts [format "10_eco_10: %d pins over %.0f ps at SS after the repair on the extraction" \
        [slew_count $limit_margin] $limit_margin]
set mouth_blockages [eco_mouths_clear {30 30}]
eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
set changed [eco_open_changed_nets $instances_before $pins_before]
puts [format "10_eco_10: %d cells new, resized or moved by the repair on the extraction" $changed]

# -----------------------------------------------------------------------------
# 2. New global route and repair on its parasitics
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    open_net $net
  }
}
puts "10_eco_10: full route, wires of [dict size $::eco_opened] nets removed"

pin_access
global_route -congestion_report_file $build/reports/10_eco_10_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_routed $build/reports/10_eco_10_global

set instances_before [instance_state]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
set mouth_blockages [eco_mouths_clear {30 30}]
eco_legalize_changed $instances_before {60 60}
global_route -end_incremental -congestion_report_file $build/reports/10_eco_10_congestion_repaired.rpt
eco_mouths_release $mouth_blockages
check_placement -verbose
estimate_parasitics -global_routing
report_routed $build/reports/10_eco_10_global_repaired

# -----------------------------------------------------------------------------
# 3. Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $drt_iterations \
  -output_drc $build/reports/10_eco_10_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/10_eco_10_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_eco_10: $markers router markers after the route"
check_antennas -report_file $build/reports/10_eco_10_antennas.txt
save_stage $build/10_eco_10.odb

set spef [eco_read_route_parasitics $build/10_eco_10.odb $work]
report_routed $build/reports/10_eco_10_routed
puts [format "10_eco_10: %d pins over 320 ps at SS after the route, %d router markers" \
        [slew_count 320.0] $markers]
