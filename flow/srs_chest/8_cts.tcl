# =============================================================================
# 8_cts.tcl    Top clock trees, register file clocks and setup repair
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl

set build $::env(BUILD_DIR)
# The tree is built at the slow corner alone, since with the fast corner
# loaded too the builder finds no master for its dummy loads (CTS-0118).
open_top_corners $build/7_dpl.odb slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routed tile abstract
# -----------------------------------------------------------------------------

# Placement used the placed tile's abstract, whose obstructions stop short of
# the routed tile's wires. The routed one takes its place. A LEF library is
# named after its file, so the abstract is read from a copy under a new name.
set routed_lef $build/routed_tile/srs_tile_routed.lef
file mkdir [file dirname $routed_lef]
file copy -force $tile_routed_views/srs_tile.lef $routed_lef
read_lef -library $routed_lef
set routed_tile [[$db findLib srs_tile_routed] findMaster srs_tile]
set placed_libs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srs_tile" || $master eq $routed_tile} continue
  lappend placed_libs [$master getLib]
  if {![$inst swapMaster $routed_tile]} {
    error "cts: [$inst getName] does not take the routed tile abstract"
  }
}
foreach lib [lsort -unique $placed_libs] {
  odb::dbLib_destroy $lib
}

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

# Placement skipped the scan enable and test_mode while case analysis held
# them, so they get their port buffers and fanout trees here.
foreach port [list $scan_enable test_mode] {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_port \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The register files are left out of the tree and hung on the channel taps
# later, each behind a buffer of its own.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_iterms $iterm
    $iterm disconnect
  }
}

# One buffer at the port gives every branch a common pin, so that OpenSTA
# credits reconvergence pessimism for the port's own delay.
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -net clk_core -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clock_root \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                  [expr {[$port_box yMax] / double($dbu) + 1.0}]]

# The stock builder drew one H-tree over the whole core and hung the clock
# gates and a clone of one on the macro tree, 179 ps before their
# registers (runs/top_clock.rst). The trunk is placed here instead, from
# the entry to fixed taps by region, and the builder only grows each tap's
# subtree and each gated net's.
set port_net [[$block findBTerm clk_core] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq "" || [llength [$port_net getITerms]] != 1} {
  error "cts: the clock port does not feed one root buffer"
}
set root_name [$root_net getName]

source flow/srs_chest/clock_trunk.tcl
set taps [clock_trunk::build $root_name $clock_trunk_buffer]
detailed_placement
dict for {name count} [clock_trunk::assign $root_name $taps] {
  puts [format "cts: %-16s %5d sinks" $name $count]
}

set tree_nets [concat [dict get $taps north] [dict get $taps south] [dict get $taps channel]]
set cfg_net [[$block findBTerm clk_cfg] getNet]
set gated_nets [clock_trunk::gated_nets $clock_gate_root]
puts "cts: [llength $gated_nets] gated clock nets"
set clk_net_names [lmap net [concat $tree_nets $gated_nets [list $cfg_net]] {$net getName}]

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The channel taps' sinks lie apart along the 230 um channels. Leaf
# clusters of at most 40 um keep their wires short: with the builder's
# default, 90 um leaf wires on M5 left register clones at up to 96 ps of
# clock pin slew at SS.
clock_tree_synthesis \
  -clk_nets $clk_net_names \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
repair_clock_nets -max_wire_length $clock_wire_limit
detailed_placement

# The builder clones a root whose sinks lie apart. A clone of a gate's
# root buffer shares the gate; a cloned gate would split its enable.
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  puts "cts: clone [$inst getName] ($master)"
  if {[string match ICG* $master]} {
    error "cts: the tree builder cloned the clock gate [$inst getName]"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_taps $tree_nets
clock_trunk::report $register_taps built

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Taps with fewer registers, and gated branches, come early. Each early
# branch gets a chain of delay buffers in front of its input, as in the
# trial gate30 of runs/top_clock.rst.
source flow/srs_chest/clock_balance.tcl
set balance_cell  BUFx2_ASAP7_75t_R
set balance_unit  30.0
clock_balance::run $root_name $balance_cell 4 $balance_unit
detailed_placement
estimate_parasitics -placement
clock_trunk::report $register_taps balanced
set register_mean [mean_clock_arrival clk_core]
puts [format "cts: register mean %.1f ps" $register_mean]

# -----------------------------------------------------------------------------
# Tile and register file clocks
# -----------------------------------------------------------------------------

# Each tile's pin leads the registers' mean by the tile's own insertion
# delay, so that the tile's registers are clocked with the top's. Each
# register file's pins lead it by the file's 50 ps of hold. Every one of
# them gets a buffer of its own, hung on the trunk with delay buffers ahead
# as its target needs.
set insertion_report [open $::env(TILE_INSERTION_REPORT)]
if {![regexp -line {^FIGURE insertion_mean_ps clk_core ([0-9.]+)$} [read $insertion_report] -> tile_insertion]} {
  error "cts: no tile insertion delay in $::env(TILE_INSERTION_REPORT)"
}
close $insertion_report
set tile_target [expr {$register_mean - $tile_insertion}]
set file_target [expr {$register_mean - $sram_clock_lead}]
puts [format "cts: tile insertion %.1f ps, tile pins at %.1f ps, register files at %.1f ps" \
        $tile_insertion $tile_target $file_target]

set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "srs_tile"} {
    lappend early_pins [list [$inst findITerm clk_core] $tile_target]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend early_pins [list [lmap pin $sram_clock_pins {$inst findITerm $pin}] $file_target]
  }
}
set attached {}
foreach entry $early_pins {
  lassign $entry iterms target
  set first [lindex $iterms 0]
  set name [string map {/ _} [[$first getInst] getName]]_clock
  clock_trunk::attach $iterms $name $sram_clock_buffer $target
  lappend attached [list $name [[$first getInst] getName]/[[$first getMTerm] getName] $target]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_limit
estimate_parasitics -placement
set worst 0.0
foreach entry $attached {
  lassign $entry name pin target
  set arrival [clock_trunk::delay $name $pin $target $balance_cell $balance_unit]
  set worst [expr {max($worst, abs($arrival - $target))}]
}
puts [format "cts: tile and register file clock pins, worst %.1f ps off" $worst]
clock_trunk::prune
foreach net [$block getNets] {
  if {[string match *_clock_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement

report_cts
detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_top_sdc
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
report_top_clocks $build/reports/8_cts_clocks.txt
