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

# The port feeds the register tree and the clock-gate tree apart, so paths
# between the two share no pin after the port, and OpenSTA credits no
# reconvergence pessimism for the port's own delay (15 ps at SS). One buffer
# at the port gives both trees a common pin.
set port_box [[[ord::get_db_block] findBTerm clk_core] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net clk_core -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clock_root \
  -location [list [expr {[$port_box xMax] / double($dbu) + 1.0}] \
                  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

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

# No gate clones, because each adds a leaf sink to the register that feeds
# it, against the limit of 16
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $build/8_cts.odb

estimate_parasitics -placement
report_routed $build/reports/8_cts
