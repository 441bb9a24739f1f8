# =============================================================================
# 10_eco_4.tcl    Fourth ECO round on the routed top: what sign-off 7 left
# =============================================================================
#
# On the third round's route (run 10) sign-off 7 passed setup (+9.7 ps at
# SS), hold (+2.4 ps at FF), routing, LVS and DRC, and left (runs/
# top_signoff.rst, "Sign-off 7"; the cause of each read in runs/
# top_route.rst, "Fourth ECO round"):
# - 151 pins over the slew limit at SS: 112 on four scan enable
#   distribution nets of 41 to 77 sinks behind BUFx16f and BUFx24 wire
#   buffers, 33 far ends of single long wires between wire buffers
#   (u_ram_a_7/net16158: 100 um between its pins, 8.4 kOhm and 44.9 fF
#   routed, 553 ps at the sink against 87 ps on the second round's route
#   with the same cells in the same places), 4 on one register output and
#   2 on logic outputs;
# - 67.5 ps of register clock pin slew at TT on the four write mask clones
#   of u_wport_7 behind one BUFx8, and 61.3 ps on a 31-pin leaf beside the
#   west edge channel's north mouth;
# - u_sequencer/rec_valid's register driving 17 leaf pins, one over the
#   fanout limit of the project's own check.
#
# This round, in order:
# - hands leaf pins of registers over the fanout limit to their clones with
#   room, nearest first (flow/srs_chest/eco_fanout.tcl);
# - sizes the drivers of clock nets with register pins over 50 ps at TT to
#   at least 1.5 times their drive (the third round's one-size step at 55
#   ps left 67.5 ps on another net);
# - repairs slew with a 25% margin and capacitance with 20% on the
#   extracted route, since the new route of the third round moved the slews
#   of unchanged nets by tens of percent (the 151 pins over read a median
#   of 255 ps on the second round's route); at SS 2,036 pins read over 80%
#   of the limit and 4,434 over 70%;
# - repairs setup and hold with the third round's margins;
# - routes the top anew, as the third round does.
# The final stage takes this round's database with TOP_ROUTED=10_eco_4.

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
source flow/srs_chest/eco_fanout.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_3.odb
set markers_report $build/reports/10_eco_3_drc.rpt
set work  $build/eco_4
file mkdir $work

# Leaf pins a register output may reach (scripts/check_fanout.tcl)
set fanout_limit 16

# Clock nets with register pins over this many ps at TT get drivers of at
# least clock_drive_ratio times their drive
set clock_pin_slew_target 50.0
set clock_drive_ratio 1.5

# Slew and capacitance are repaired to within this many percent under
# their limits, on the route's extraction and on the new nets' estimates
set eco_4_slew_margin 25
set eco_4_cap_margin  20

set eco_4_setup_margin 40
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
# Parasitics of the third round's route
# -----------------------------------------------------------------------------

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_4_before

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# Fanout, the west mouths' keep-outs, clock drivers
# -----------------------------------------------------------------------------

set fanout_moves [eco_balance_register_fanout $fanout_limit]
# The third round cleared the mouths; their keep-outs hold again while
# this round's cells are legalized, and are released before the route
set mouth_blockages [eco_mouths_clear {30 30}]
eco_size_clock_drivers_by 10_eco_4 $input $spef $clock_pin_slew_target $clock_drive_ratio

# The estimate of the changed nets comes after every move and resize that
# precedes the repair (EST-0104 otherwise, as in the third round)
if {$fanout_moves} {
  eco_reannotate_changed_nets $pins_before $spef
}

# Nets that the repair changes from here on are estimated from placement
set unrouted_net [eco_estimate_changed_nets]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $eco_4_slew_margin -cap_margin $eco_4_cap_margin
repair_timing -setup -setup_margin $eco_4_setup_margin -skip_gate_cloning
eco_boundary_hold $tile_input_hold $tile_output_hold
eco_input_hold $input_hold
repair_timing -hold -hold_margin $hold_margin
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds eco4

eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
report_routed $build/reports/10_eco_4_repaired

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set moved [eco_open_changed_nets $instances_before $pins_before]
open_net $unrouted_net
set touched [dict size $::eco_opened]
eco_open_marker_nets 10_eco_4 $markers_report
puts [format "10_eco_4: %d cells new, resized or moved, %d nets touched, %d more in the last route's markers" \
        $moved $touched [expr {[dict size $::eco_opened] - $touched}]]
write_db $work/10_eco_4_repaired.odb

# Full by default, as in the second and third rounds; ECO_4_ROUTE=incremental
# keeps the wires of the nets not touched
set route_mode full
if {[info exists ::env(ECO_4_ROUTE)]} {
  set route_mode $::env(ECO_4_ROUTE)
}
eco_route 10_eco_4 $build $route_mode

check_antennas -report_file $build/reports/10_eco_4_antennas.txt
save_stage $build/10_eco_4.odb
