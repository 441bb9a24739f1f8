# =============================================================================
# 10_drt.tcl    Top detailed route
# =============================================================================

source flow/srs_chest/stage.tcl

set build $::env(BUILD_DIR)
read_db $build/9_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route \
  -output_drc $build/reports/10_drt_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Markers left by the router, counted from its report
set markers 0
set report [open $build/reports/10_drt_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_drt: $markers router markers"

check_antennas -report_file $build/reports/10_drt_antennas.txt
save_stage $build/10_drt.odb
