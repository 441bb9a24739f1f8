# =============================================================================
# 4_scan_swap.tcl    Top flops to their scan twins
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/scan.tcl
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb

scan_swap $scan_exclude
global_connect

save_stage $build/4_scan_swap.odb
