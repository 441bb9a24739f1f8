# =============================================================================
# 10_hold.tcl    Hold buffers on the routed top, routed incrementally
# =============================================================================
#
# 10_vt's threshold voltage swaps left two hold misses at FF on the
# extraction of 10_reroute's route, which no swap mends (runs/top_route.rst,
# section "Run 16"):
#   - a scan shift path into u_wport_7/write_mask_b[16] (SI), -10.9 ps: the
#     new route made the capture register's clock branch 16 ps later than
#     10_repair's estimate;
#   - u_feeder_0/tile_gain_sel[1] into u_tile_0's gain_sel[1], -5.5 ps: the
#     tile's views now carry its derate (a hold arc of 127.9 ps), and the
#     new route's clock link to u_tile_0 arrives later than on 10_drt.
# This stage repairs hold on that extraction to vt_hold_target, as 10_vt
# aimed its swaps, with delay buffers placed beside their loads; only the
# changed cells move, only the changed nets lose their wires, and the
# router runs on the kept wires (eco_route, incremental mode). The final
# stage takes this database (TOP_ROUTED=10_hold, the default).

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/scan_hold.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_round.tcl

set stage 10_hold
set build $::env(BUILD_DIR)
set input $build/10_vt.odb
set work  $build/hold
file mkdir $work

# Hold target in ps on the extraction, as 10_vt's swaps (vt_hold_target)
set hold_target 5.0
# Setup that a hold buffer may not take below, in ps at SS
set hold_setup_floor 10.0
# Scan inputs that the hold repair leaves get a delay buffer of their own
# (flow/srs_chest/scan_hold.tcl), as in 10_repair
set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_rounds 8
set scan_hold_setup_room 100

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/${stage}_before

# Endpoints under the target at each corner, listed before the repair
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target}] -format end
}

set instances_before [instance_state]
set pins_before [net_pins]
repair_timing -hold -hold_margin $hold_target -setup_margin $hold_setup_floor
scan_hold_repair $scan_hold_buffer $hold_target $scan_hold_setup_room $scan_hold_rounds $stage
eco_legalize_changed $instances_before {20 20}
check_placement -verbose
set changed [eco_open_changed_nets $instances_before $pins_before]
puts [format "%s: %d cells new, resized or moved, %d nets opened" $stage $changed [dict size $::eco_opened]]

set markers [eco_route $stage $build incremental]
check_antennas -report_file $build/reports/${stage}_antennas.txt
save_stage $build/${stage}.odb
