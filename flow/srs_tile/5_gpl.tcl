# =============================================================================
# 5_gpl.tcl    Tile timing-driven global placement
# =============================================================================

source flow/common/platform.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
open_stage $build/4_scan_swap.odb $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

save_stage $build/5_gpl.odb
