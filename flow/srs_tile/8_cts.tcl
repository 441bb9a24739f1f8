# =============================================================================
# 8_cts.tcl    Tile clock tree and setup repair
# =============================================================================

source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/srs_tile/settings.tcl

set build $::env(BUILD_DIR)
# The tree is built at the slow corner alone, since with the fast corner
# loaded too the builder finds no master for its dummy loads (CTS-0118).
# Hold is repaired at both corners after global routing.
open_stage $build/7_dpl.odb $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $build/8_cts.odb

estimate_parasitics -placement
report_routed $build/reports/8_cts
