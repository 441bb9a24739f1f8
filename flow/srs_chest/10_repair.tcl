# =============================================================================
# 10_repair.tcl    Repair on the extraction of the top's first detailed route
# =============================================================================
#
# The top's back end after the first detailed route is three stages:
#   10_repair   this script: every repair that the ECO rounds one to seven
#               made on a routed top, in one pass on 10_drt's extraction;
#   10_reroute  the top routed anew, with slew repaired on its new global
#               route before the detailed route (10_eco_5.tcl's steps);
#   10_vt       threshold voltage swaps on the result (10_eco_6.tcl's).
# The register port's clock root buffer first moves beside its port (see
# below). Each later step is the one a round introduced for a fault that
# the route before it left (runs/top_route.rst, one section a round):
#   - the clock tree balanced on the extracted parasitics at SS and FF, and
#     each tile and register file lead set again (first round,
#     flow/srs_chest/eco_clock.tcl);
#   - register clones that miss setup far from their next-state logic get
#     that logic copied beside them (third round, eco_cones.tcl);
#   - leaf pins of registers over the fanout limit go to their clones
#     (fourth round, eco_fanout.tcl);
#   - clock leaves whose far registers read over 50 ps at TT get a repeater
#     halfway, and the drivers of those nets 1.5 times their drive (fifth
#     and fourth rounds, eco_clock_leaf.tcl and eco_fanout.tcl);
#   - nets with pins over 256 ps at SS get a repeater for those pins
#     (seventh round, eco_split.tcl);
#   - slew and capacitance, setup and hold repaired at the fifth round's
#     margins, with the port and boundary hold margins of
#     eco_boundary.tcl, and the scan inputs' hold buffers.
# The west edge channel's mouths are kept clear while the changed cells are
# legalized (eco_mouths.tcl). The database keeps every wire but those of
# the changed nets; 10_reroute removes the rest.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clone.tcl
source flow/srs_chest/scan_hold.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_clock.tcl
source flow/srs_chest/eco_boundary.tcl
source flow/srs_chest/eco_estimates.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_cones.tcl
source flow/srs_chest/eco_mouths.tcl
source flow/srs_chest/eco_fanout.tcl
source flow/srs_chest/eco_clock_leaf.tcl
source flow/srs_chest/eco_split.tcl

set stage 10_repair
set build $::env(BUILD_DIR)
set input $build/10_drt.odb
set work  $build/repair
file mkdir $work

# Clock balance buffer and rounds (first round)
set balance_cell   BUFx2_ASAP7_75t_R
set balance_rounds 2

# Register clones that miss setup by more than cone_slack ps get their
# next-state logic copied beside them, when it lies further than
# cone_distance um away and has at most cone_limit cells (third round)
set cone_slack    -50
set cone_distance 60
set cone_limit    24

# Leaf pins a register output may reach (scripts/check_fanout.tcl)
set fanout_limit 16

# Clock nets with register pins over clock_pin_slew_target ps at TT:
# registers beyond clock_leaf_reach um of the driver get a repeater, and
# the driver at least clock_drive_ratio times its drive
set clock_pin_slew_target 50.0
set clock_leaf_reach  40
set clock_leaf_master BUFx8_ASAP7_75t_L
set clock_drive_ratio 1.5

# Pins over split_slew ps at SS on the extraction are split off (20% under
# the limit of 320 ps, as in the seventh round)
set split_slew   256.0
set split_master BUFx16f_ASAP7_75t_R

# The fifth round's margins: slew and capacitance in percent under their
# limits, setup in ps beyond the constraints' 27 ps of uncertainty
set repair_slew_margin  25
set repair_cap_margin   20
set repair_setup_margin 40

# Hold uncertainty in ps at the tiles' clock pins (paths into the tiles)
# and at the clock pins of the top registers that tile outputs reach, the
# constraints' own 8 ps included (flow/srs_chest/eco_boundary.tcl). The
# tile's views carry its derate, so the tile inputs take the constraints'
# uncertainty alone; the outputs keep 20 ps more, because a view's clock to
# output arc holds its latest path's delay, which the top also takes as
# the earliest.
set tile_input_hold  8
set tile_output_hold 28
# The data inputs' minimum delays are taken this many ps earlier in the
# hold repair (flow/srs_chest/eco_boundary.tcl, eco_input_hold)
set input_hold 20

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

# -----------------------------------------------------------------------------
# Parasitics of the first route
# -----------------------------------------------------------------------------

set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/${stage}_before
puts [format "%s: %d pins over 320 ps at SS on the first route's extraction" $stage [eco_slew_count 320.0]]

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# The register port's clock root at its pin
# -----------------------------------------------------------------------------

# The tree builder puts clk_cfg's root buffer at its sinks' centre, 34 um
# from the port on run 16's first route. A view times that wire with the
# pin's transition as an ideal ramp, and sign-off with the constraints'
# driving cell: the root buffer's input slew then differs by 4.5 ps and its
# delay by 0.9 ps at SS, so every register port arc of the top's views read
# 0.7 to 1.1 ps off sign-off (runs/liberty_ports.rst, section 5). clk_core's
# root stands at its pin (flow/srs_chest/8_cts.tcl). The buffer moves beside
# the port here, with every other cell locked while it is legalized. The
# first route's parasitics of its two nets are then stale by that wire
# (about 1.5 ps of delay at the root, common to every clk_cfg register) for
# this stage's repairs; 10_reroute routes them anew.
set block [ord::get_db_block]
set cfg_port [$block findBTerm clk_cfg]
set cfg_loads [[$cfg_port getNet] getITerms]
if {[llength $cfg_loads] != 1} {
  error "$stage: clk_cfg drives [llength $cfg_loads] pins, not one root buffer"
}
set cfg_root [[lindex $cfg_loads 0] getInst]
set port_box [$cfg_port getBBox]
set dbu [$block getDbUnitsPerMicron]
lassign [$cfg_root getLocation] root_x root_y
$cfg_root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + $dbu}]
set others [instance_state]
dict unset others [$cfg_root getName]
eco_legalize_changed $others {60 60}
lassign [$cfg_root getLocation] x y
puts [format "%s: clk_cfg root %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $stage [$cfg_root getName] \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# -----------------------------------------------------------------------------
# Clock tree, cones, fanout, clock leaves and drivers, far pins
# -----------------------------------------------------------------------------

report_top_clocks $build/reports/${stage}_clocks_before.txt
eco_clock::balance $balance_cell $balance_rounds
report_top_clocks $build/reports/${stage}_clocks_balanced.txt

set cones [eco_localize_clone_cones $cone_slack $cone_distance $cone_limit]
set fanout_moves [eco_balance_register_fanout $fanout_limit]
set mouth_blockages [eco_mouths_clear {30 30}]
set repeaters [eco_split_clock_leaves $stage $input $spef $clock_pin_slew_target \
                 $clock_leaf_reach $clock_leaf_master]
eco_size_clock_drivers_by $stage $input $spef $clock_pin_slew_target $clock_drive_ratio
set split [eco_split_far_pins $split_slew $split_master]
puts "$stage: $cones cones copied, $fanout_moves fanout moves, $repeaters clock leaf repeaters, $split nets split"

# The estimate of the changed nets comes after every move and resize that
# precedes the repair (EST-0104 otherwise, as in the third round)
eco_reannotate_changed_nets $pins_before $spef
set unrouted_net [eco_estimate_changed_nets]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_gate_cloning
eco_boundary_hold $tile_input_hold $tile_output_hold
eco_input_hold $input_hold
repair_timing -hold -hold_margin $hold_margin
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds repair

eco_legalize_changed $instances_before {60 60}
eco_mouths_release $mouth_blockages
check_placement -verbose
report_routed $build/reports/${stage}_repaired

set moved [eco_open_changed_nets $instances_before $pins_before]
open_net $unrouted_net
puts [format "%s: %d cells new, resized or moved, %d nets touched" $stage $moved [dict size $::eco_opened]]
save_stage $build/${stage}.odb
