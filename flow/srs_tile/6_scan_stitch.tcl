# =============================================================================
# 6_scan_stitch.tcl    Tile register clones and scan chains by placement
# =============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/clone.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
open_stage $build/5_gpl.odb ""

clone_registers $clone_limit $scan_exclude $clone_port_limit
scan_stitch $scan_chains $scan_enable $scan_in_port $scan_out_port $scan_exclude

save_stage $build/6_scan_stitch.odb
