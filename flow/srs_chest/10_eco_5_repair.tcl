# =============================================================================
# 10_eco_5_repair.tcl    Fifth ECO round on the routed top, first stage:
#                        clock leaf repeaters and repair on run 11's route
# =============================================================================
#
# The fourth round's route (run 11) left 16 route markers, 79 pins over the
# slew limit at SS, 61.7 ps of register clock pin slew at TT on four pins,
# setup +3.6 ps at SS and hold +15.1 ps at SS and +4.8 ps at FF (runs/
# top_route.rst, "Fourth ECO round"). Their causes, read on that route
# ("Fifth ECO round"):
# - the slew pins sit on nets whose global route runs 1.6 to 2.9 times
#   their pins' distance (u_ram_a_7/net16120: 105 um apart, a guide of
#   278 um and a wire of 266 um), around the tiles, which block M1 to M6,
#   and along the channels; the detailed route follows the guide, so the
#   detour is the global route's, and the placement estimate that the
#   repair works on does not see it;
# - the clock pins are the write mask clones of four write ports, 57 to 72
#   um from their leaf driver, so the slew is the wire's
#   (flow/srs_chest/eco_clock_leaf.tcl).
#
# This stage, in order:
# - hands leaf pins of registers over the fanout limit to their clones, as
#   the fourth round does (none expected, run 11 read 16 and 16);
# - puts a repeater halfway on each clock leaf whose registers over 50 ps
#   at TT lie more than 40 um from their driver;
# - repairs slew, capacitance, setup and hold on the extracted route with
#   the fourth round's margins.
# Its database keeps every wire but those of the changed nets; the second
# stage (10_eco_5.tcl) routes the top anew and repairs slew again on the
# new global route before the detailed route.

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
source flow/srs_chest/eco_clock_leaf.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_4.odb
set work  $build/eco_5
file mkdir $work

# Leaf pins a register output may reach (scripts/check_fanout.tcl)
set fanout_limit 16

# Clock leaves with register pins over this many ps at TT whose registers
# lie beyond this many um of the driver get a repeater of this master, the
# leaf drivers' smallest size in the tree
set clock_pin_slew_target 50.0
set clock_leaf_reach 40
set clock_leaf_master BUFx8_ASAP7_75t_L

# The fourth round's margins
set eco_5_slew_margin 25
set eco_5_cap_margin  20
set eco_5_setup_margin 40
set tile_input_hold  48
set tile_output_hold 28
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
# Parasitics of the fourth round's route
# -----------------------------------------------------------------------------

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/10_eco_5_before

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# Fanout, the west mouths' keep-outs, clock leaves
# -----------------------------------------------------------------------------

set fanout_moves [eco_balance_register_fanout $fanout_limit]
set mouth_blockages [eco_mouths_clear {30 30}]
set repeaters [eco_split_clock_leaves 10_eco_5 $input $spef $clock_pin_slew_target \
                 $clock_leaf_reach $clock_leaf_master]

if {$fanout_moves || $repeaters} {
  eco_reannotate_changed_nets $pins_before $spef
}
set unrouted_net [eco_estimate_changed_nets]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $eco_5_slew_margin -cap_margin $eco_5_cap_margin
repair_timing -setup -setup_margin $eco_5_setup_margin -skip_gate_cloning
eco_boundary_hold $tile_input_hold $tile_output_hold
eco_input_hold $input_hold
repair_timing -hold -hold_margin $hold_margin
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds eco5

eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
report_routed $build/reports/10_eco_5_repaired

# The second stage routes every net anew, so only the changed nets' wires
# go here, which keeps this database's count of what changed
set moved [eco_open_changed_nets $instances_before $pins_before]
open_net $unrouted_net
puts [format "10_eco_5_repair: %d cells new, resized or moved, %d nets touched" \
        $moved [dict size $::eco_opened]]
save_stage $build/10_eco_5_repair.odb
