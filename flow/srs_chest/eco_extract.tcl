# =============================================================================
# eco_extract.tcl    Parasitics of the routed top for the ECO stage
# =============================================================================
#
# Run by flow/srs_chest/10_eco.tcl in a session of its own, because the
# extraction rewrites the wires of the database it runs on, and this
# database is never saved.

source flow/srs_chest/stage.tcl
source flow/srs_chest/eco_names.tcl

set build $::env(BUILD_DIR)
set input $build/10_drt.odb
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
read_db $input
escape_clone_names
separate_net_names
file mkdir $build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/10_drt.spef
puts "eco: parasitics of $input in $build/eco/10_drt.spef"
