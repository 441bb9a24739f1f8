# =============================================================================
# 11_final.tcl    Top fill, final database, netlist, parasitics and drop
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/eco_names.tcl

set build $::env(BUILD_DIR)
set ::clock_tree_built 1
# From the ECO stage, which repaired the routed top on its extracted
# parasitics and routed the repaired nets again, or from the detailed
# route stage where the run leaves the ECO stage out (TOP_ROUTED)
open_top_corners $build/$::env(TOP_ROUTED).odb {slow fast}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

separate_net_names
set block [ord::get_db_block]

# The repair stage renames each net whose pins it changed (_eco appended,
# eco_cones.tcl), so that the route's parasitics leave it to the estimate.
# Port nets are among them when a buffer goes in at a port. The netlist
# writer names a port's net after the net, not the port, and writes no
# assignment between them, so the port would be left unconnected in the
# netlist: run 16's first final netlist had rst_core_n, s_axis_tlast,
# s_axis_tvalid and test_mode unread and their buffers undriven. Each
# port's net takes its port's name again here, before anything is written.
proc restore_port_net_names {block} {
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set port [$bterm getName]
    set name [$net getName]
    if {$name eq $port} continue
    if {[llength [$net getBTerms]] != 1} {
      error "11_final: net $name holds [llength [$net getBTerms]] ports, cannot take the name $port"
    }
    if {[$block findNet $port] ne "NULL"} {
      error "11_final: cannot rename net $name to its port's name, net $port exists"
    }
    $net rename $port
    puts "11_final: net $name renamed $port, after its port"
    incr restored
  }
  puts "11_final: $restored port nets took their ports' names again"
  return $restored
}
restore_port_net_names $block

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
set_propagated_clock [all_clocks]
report_routed $build/reports/11_final
report_top_clocks $build/reports/11_final_clocks.txt

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# The analysis is fed over the block pins on M9, as sign-off feeds it. On
# a net without them it makes up its own bump pattern, which on this die
# is one 70 um bump at (70, 70) um (runs/ir_drop.rst), so the stage stops
# instead.
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    error "11_final: $net has no block pins to feed the drop analysis"
  }
}

# Register files at the specification's 1.5 mW, tiles at their own
# sign-off run's power. set_pdnsim_inst_power adds to the Liberty's power
# (6.08 mW for a register file at SS, none for a tile), so each file gets
# the difference.
set sram_power 1.5e-3
set tile_power 12.19e-3
set scene [sta::find_scene slow]
foreach inst [get_cells -filter "ref_name == $sram_master"] {
  set liberty [lindex [sta::instance_power $inst $scene] 3]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$sram_power - $liberty}]
}
foreach inst [get_cells -filter "ref_name == srs_tile"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $tile_power
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
