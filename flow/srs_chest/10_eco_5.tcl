# =============================================================================
# 10_eco_5.tcl    Route cleanup on the fourth ECO round's database
# =============================================================================
#
# The fourth round's new route of every net ended its twelve iterations with
# 16 markers (37, 24, 16 and 16 over its last four), at the mouth north of
# the channel between the first two tiles (x 69 um, y 251 to 257 um), at
# the east edge (x 313 um, y 241 to 245 um) and at four single places
# (runs/top_route.rst, "Fourth ECO round"). This stage changes no cell: it
# removes the wires of the signal nets named in those markers and routes
# them again around the kept wires of every other net, with the same
# router settings (flow/srs_chest/eco_round.tcl, eco_route incremental).
# The final stage takes its database with TOP_ROUTED=10_eco_5.

source flow/srs_chest/stage.tcl
source flow/srs_chest/eco_state.tcl
source flow/srs_chest/eco_round.tcl

set build $::env(BUILD_DIR)
set input $build/10_eco_4.odb
set markers_report $build/reports/10_eco_4_drc.rpt

read_db $input
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

eco_open_marker_nets 10_eco_5 $markers_report
puts "10_eco_5: [dict size $::eco_opened] signal nets of the markers routed again"
if {![dict size $::eco_opened]} {
  error "10_eco_5: no net found in $markers_report"
}
set markers [eco_route 10_eco_5 $build incremental]

check_antennas -report_file $build/reports/10_eco_5_antennas.txt
save_stage $build/10_eco_5.odb
