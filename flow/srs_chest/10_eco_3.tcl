# =============================================================================
# 10_eco_3.tcl    Third ECO round on the routed top: the causes sign-off 6 left
# =============================================================================
#
# On the second ECO round's route (run 9) sign-off 6 read setup -216.2 ps at
# SS on one path, the rec_valid register clone beside the solver, whose D
# logic lies in the south band and reads the solver's rec_ready, so that the
# path crossed the die twice in one cycle; every other endpoint was within
# 20.1 ps. It read hold -5.4 ps at FF from the m_axis_tready input (which
# that round's final stage read at +0.4 ps), 40 pins over the slew limit at
# SS, 69.1 ps of register clock pin slew at TT, and 77 router markers, 72 of
# them at the two mouths of the channel west of the first tiles, which the
# floorplan leaves without the keep-outs that the six mouths between tiles
# have (runs/top_signoff.rst, "Sign-off 6").
#
# This round, in order:
# - copies the next-state logic of register clones that miss setup by more
#   than 50 ps and sit far from that logic beside the clone
#   (flow/srs_chest/eco_cones.tcl);
# - clears the west edge channel's two mouths of cells, as the floorplan
#   does at the other six (flow/srs_chest/eco_mouths.tcl);
# - sizes up the drivers of clock nets with register pins over 55 ps at TT;
# - repairs slew, setup with a 40 ps margin (the second round's 20 ps left
#   -20.1 ps after its new route), and hold with the second round's
#   boundary margins and a margin on the paths from input ports;
# - routes the top anew, as the second round does.
# The final stage takes this round's database with TOP_ROUTED=10_eco_3.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_hold.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_boundary.tcl
source flow/srs_chest/eco_estimates.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_cones.tcl
source flow/srs_chest/eco_mouths.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_2.odb
set markers_report $build/reports/10_eco_2_drc.rpt
set work  $build/eco_3
file mkdir $work

# Register clones that miss setup by more than this many ps get their
# next-state logic copied beside them, when it lies further than
# cone_distance um away and has at most cone_limit cells
set cone_slack    -50
set cone_distance 60
set cone_limit    24

set clock_pin_slew_target 55.0
set eco_3_setup_margin 40
set tile_input_hold  48
set tile_output_hold 28
# The data inputs' minimum delays are taken this many ps earlier in the
# hold repair (flow/srs_chest/eco_boundary.tcl, eco_input_hold)
set input_hold 20

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_rounds 8
set scan_hold_setup_room 100

# -----------------------------------------------------------------------------
# Parasitics of the second round's route
# -----------------------------------------------------------------------------

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_3_before

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# Cones of far clones, the west mouths, clock drivers
# -----------------------------------------------------------------------------

set cones [eco_localize_clone_cones $cone_slack $cone_distance $cone_limit]
set mouth_blockages [eco_mouths_clear {30 30}]
eco_size_clock_drivers 10_eco_3 $input $spef $clock_pin_slew_target

# The estimate of the changed nets comes after every move and resize that
# precedes the repair: the repair stopped on EST-0104 (inconsistent
# parasitics state) when the mouths' legalization and the clock driver
# came after it
if {$cones} {
  eco_reannotate_changed_nets $pins_before $spef
}

# Nets that the repair changes from here on are estimated from placement
set unrouted_net [eco_estimate_changed_nets]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $eco_3_setup_margin -skip_gate_cloning
eco_boundary_hold $tile_input_hold $tile_output_hold
eco_input_hold $input_hold
repair_timing -hold -hold_margin $hold_margin
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds eco3

eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
report_routed $build/reports/10_eco_3_repaired

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set moved [eco_open_changed_nets $instances_before $pins_before]
open_net $unrouted_net
set touched [dict size $::eco_opened]
eco_open_marker_nets 10_eco_3 $markers_report
puts [format "10_eco_3: %d cells new, resized or moved, %d nets touched, %d more in the last route's markers" \
        $moved $touched [expr {[dict size $::eco_opened] - $touched}]]
write_db $work/10_eco_3_repaired.odb

# Full by default, as in the second round; ECO_3_ROUTE=incremental keeps the
# wires of the nets not touched
set route_mode full
if {[info exists ::env(ECO_3_ROUTE)]} {
  set route_mode $::env(ECO_3_ROUTE)
}
eco_route 10_eco_3 $build $route_mode

check_antennas -report_file $build/reports/10_eco_3_antennas.txt
save_stage $build/10_eco_3.odb
