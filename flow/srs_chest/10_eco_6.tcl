# =============================================================================
# 10_eco_6.tcl    Setup by threshold voltage swap on the routed top, with
#                 no wire changed
# =============================================================================
#
# The fifth round's route (run 12) came out of its final stage with setup
# at -1.0 ps at SS on one path of the multiply-accumulate unit
# (u_solver/u_cmac/high_sum_i[8] to product_high_i[27], fifteen levels,
# seven of them on regular threshold voltage cells), hold at +9.5 ps at SS
# and +0.9 ps at FF, and no route marker (runs/top_route.rst, "Fifth ECO
# round"). A new route for one path would move every other net again, so
# this stage changes no wire: on the worst setup paths it swaps logic cells
# to the next faster threshold voltage (R to L, L to SL) of the same
# function and drive, whose cell has the same size and the same pin
# shapes, so every wire still lands on its pin. A swap that leaves hold
# below zero at a loaded corner is taken back. Then the paths under 5 ps of
# hold (+0.9 ps at FF, at u_ram_a_7's write mask pins) get cells one
# threshold voltage slower, the launching register included, while setup
# at SS stays at 10 ps or above. The final stage takes this database with
# TOP_ROUTED=10_eco_6.
#
# The same swaps run on a later route as a stage of their own:
# ECO_VT_STAGE names the stage and its database, ECO_VT_INPUT the routed
# database it starts from (10_eco_8 on 10_eco_7, the sixth round's route).
# The steps are procedures in eco_vt.tcl.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_vt.tcl

set build $::env(BUILD_DIR)
set stage 10_eco_6
set input 10_eco_5
if {[info exists ::env(ECO_VT_STAGE)]} {
  set stage $::env(ECO_VT_STAGE)
  set input $::env(ECO_VT_INPUT)
}
set input $build/$input.odb
set work  $build/[string map {10_ {}} $stage]
file mkdir $work

# Paths under this setup slack in ps at SS are worked on, each round one
# cell on each path, up to this many rounds
set vt_setup_target 10.0
set vt_rounds 12
set vt_paths 100
# Hold paths under this slack in ps at a loaded corner get a cell one
# threshold voltage slower, while setup at SS stays at or above the floor.
# Sign-off 7 read hold at FF 1.5 ps below its final stage's figure.
set vt_hold_target 5.0
set vt_setup_floor 10.0

set ::clock_tree_built 1
open_top_corners $input {slow fast}
# The scan ports' hold paths, which shift mode times: the first record run
# of this stage's database read scan_in[15] to u_basis_gen/phase[3] at
# -2.6 ps of hold at SS in shift mode, a path this stage did not see
scan_port_hold_paths
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/${stage}_before

set block [ord::get_db_block]
set db [ord::get_db]

set swaps [vt_swap_rounds $stage setup $vt_setup_target {} $vt_rounds $vt_paths]
lappend swaps {*}[vt_swap_rounds $stage hold $vt_hold_target $vt_setup_floor $vt_rounds $vt_paths]

foreach swap $swaps {
  puts "$stage: swapped [join $swap { }]"
}
puts "$stage: [llength $swaps] cells swapped to another threshold voltage"

report_routed $build/reports/${stage}_swapped
save_stage $build/$stage.odb
