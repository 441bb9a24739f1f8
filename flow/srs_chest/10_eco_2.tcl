# =============================================================================
# 10_eco_2.tcl    Second ECO round on the routed top: the last violations
# =============================================================================
#
# The ECO stage (10_eco.tcl) repairs the routed top on its extracted
# parasitics and then routes the repaired placement anew, which moves the
# parasitics once more. On its route, sign-off 5 read setup -107.9 ps at SS
# on the solver's operand register clones (the repair had met setup on the
# earlier wires), hold -12.2 ps at FF, 155 pins over the slew limit at SS,
# a clock pin slew of 68.2 ps at TT against 60 ps on eight registers, and
# 57 router markers, 55 of them at the west edge channel's south mouth.
#
# This round repairs on the parasitics of that route and changes as few
# cells as it can: the drivers of clock nets whose register clock pins are
# too slow at TT are sized up, then slew, setup and hold are repaired as in
# the ECO stage, with more setup margin and with hold margins on both sides
# of the tiles' boundary (flow/srs_chest/eco_boundary.tcl), and with the
# changed nets estimated from placement (flow/srs_chest/eco_estimates.tcl).
# The top is then routed anew (ECO_2_ROUTE=full, the default), or only the
# nets that the changes touch and the signal nets of the ECO stage's
# markers (ECO_2_ROUTE=incremental), which stops on DRT-1231 on this top.
#
# Its steps up to the route first ran as a trial on run 5's routed top,
# where the clock net listing found one net at 55.3 ps and the repair left
# setup at -79.4 ps on the cloned record clock gate's enable
# (runs/top_route.rst). The final stage takes this round's database with
# TOP_ROUTED=10_eco_2; runs/top_route.rst says which runs did.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_hold.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_boundary.tcl
source flow/srs_chest/eco_estimates.tcl
source flow/srs_chest/eco_round.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco.odb
set markers_report $build/reports/10_eco_drc.rpt
# A trial on another routed database names it and its router report
if {[info exists ::env(ECO_2_INPUT)]} {
  set input $::env(ECO_2_INPUT)
  set markers_report $::env(ECO_2_MARKERS)
}
set work  $build/eco_2
file mkdir $work

# Clock pins of registers whose slew at TT is above this many ps get their
# net's driver sized up; sign-off's limit is 60 ps at TT
set clock_pin_slew_target 55.0

# Nets that the repair changes are timed on placement estimates until they
# are routed, and the estimates read better than extraction on long wires
# (finding F5, runs/rc_calibration.rst). This round repairs setup with this
# margin in ps, the constraints' 27 ps of uncertainty aside.
set eco_2_setup_margin 20

# Hold uncertainty in ps at the tiles' clock pins (paths into the tiles)
# and at the clock pins of the top registers that tile outputs reach; the
# constraints' own is 8 ps (flow/srs_chest/eco_boundary.tcl)
set tile_input_hold  48
set tile_output_hold 28

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_rounds 8
set scan_hold_setup_room 100

# -----------------------------------------------------------------------------
# Parasitics of the ECO stage's route
# -----------------------------------------------------------------------------

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_2_before

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# Clock pin slew at TT
# -----------------------------------------------------------------------------

eco_size_clock_drivers 10_eco_2 $input $spef $clock_pin_slew_target

# -----------------------------------------------------------------------------
# Repair, as in the ECO stage
# -----------------------------------------------------------------------------

# Nets that the repair changes are estimated from placement, the others keep
# the extracted parasitics (flow/srs_chest/eco_estimates.tcl)
set unrouted_net [eco_estimate_changed_nets]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $eco_2_setup_margin -skip_gate_cloning
eco_boundary_hold $tile_input_hold $tile_output_hold
repair_timing -hold -hold_margin $hold_margin
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds eco2

eco_legalize_changed $instances_before {60 60}
check_placement -verbose

# -----------------------------------------------------------------------------
# Route the touched nets around the kept wires
# -----------------------------------------------------------------------------

set moved [eco_open_changed_nets $instances_before $pins_before]
open_net $unrouted_net
set touched [dict size $::eco_opened]
eco_open_marker_nets 10_eco_2 $markers_report
puts [format "10_eco_2: %d cells new, resized or moved, %d nets touched, %d more in the last route's markers" \
        $moved $touched [expr {[dict size $::eco_opened] - $touched}]]
write_db $work/10_eco_2_repaired.odb

# ECO_2_ROUTE=full (the default) removes every wire and routes the top anew,
# as the ECO stage does; ECO_2_ROUTE=incremental keeps the wires of the
# nets counted above as untouched. On sign-off 5's route the incremental
# route stopped in its third iteration each time on a kept cell's pin
# without an access point (DRT-1231: u_solver/correlation_q[1][17] SI,
# twice, then u_argmax/row_sum[17] SE after the first cell's nets were
# opened), and each attempt ran the route again from its first iteration
# (runs/top_route.rst, "Second ECO round").
set route_mode full
if {[info exists ::env(ECO_2_ROUTE)]} {
  set route_mode $::env(ECO_2_ROUTE)
}
eco_route 10_eco_2 $build $route_mode

check_antennas -report_file $build/reports/10_eco_2_antennas.txt
save_stage $build/10_eco_2.odb
