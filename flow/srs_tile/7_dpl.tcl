# =============================================================================
# 7_dpl.tcl    Tile port buffers, repair and detailed placement
# =============================================================================

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
open_stage $build/6_scan_stitch.odb $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Repair skips nets held by case analysis, so the scan enable is freed while
# its port buffer and tree go in, and held low again for timing repair.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $build/7_dpl.odb

# Placed timing at SS, ideal clocks
estimate_parasitics -placement
report_placed $build/reports/7_dpl
