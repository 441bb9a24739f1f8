# =============================================================================
# 4_scan_swap.tcl    Tile flops to their scan twins
# =============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
open_stage $build/3_pdn.odb ""

scan_swap $scan_exclude
global_connect

save_stage $build/4_scan_swap.odb
