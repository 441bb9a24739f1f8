# =============================================================================
# 11_final.tcl    Tile fill, final database, netlist and parasitics
# =============================================================================

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
open_stage_corners $build/10_drt.odb $sdc_file

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage $build/final.odb
write_def $build/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/final.spef
}
report_routed $build/reports/11_final
