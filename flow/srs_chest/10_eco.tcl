# =============================================================================
# 10_eco.tcl    Top repair on the routed database, with extracted parasitics
# =============================================================================
#
# The global route stage repairs on estimates. On the routed top, slew,
# setup and hold are repaired again with the parasitics extracted from the
# route, as an ECO: cells that the repair leaves alone keep their places,
# the new and resized cells are legalized around them, and the repaired
# placement is routed anew.
#
# On the routed top of run 5 the first trial's repair worked (setup -139.0
# to -20.0 ps at SS, hold met, 344 slew buffers; 1,420 cells changed,
# 2,669 nets to route again), but its detailed route began with 2,997,665
# markers, because the extraction had run on the database that was then
# repaired and routed; it now runs in a session of its own.

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_hold.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_state.tcl

set build $::env(BUILD_DIR)
set input $build/10_drt.odb
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
# ECO_REPAIRED names a repaired database that this stage wrote before: the
# repair is then skipped and only the routing is run again
set repaired ""
if {[info exists ::env(ECO_REPAIRED)]} {
  set repaired $::env(ECO_REPAIRED)
  set input $repaired
}
set ::clock_tree_built 1
open_top_corners $input {slow fast}
# The scan ports' hold paths, which functional mode false-paths, are opened
# to the repair (flow/srs_chest/scan_ports.tcl)
scan_port_hold_paths
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Scan inputs that keep a hold miss after the repair get delay buffers of
# their own, one a round, at most this many rounds
set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_rounds 8
set scan_hold_setup_room 100

if {$repaired eq ""} {

# -----------------------------------------------------------------------------
# Parasitics of the route
# -----------------------------------------------------------------------------

file mkdir $build/eco

# The parasitics of the route are extracted in a session of its own, from
# the stage's input. Extraction rewrites the wires in the database it runs
# on: a database saved after it, with nothing else changed, read 59,331
# markers in the detailed router's check of a 30 by 25 um window of run
# 5's routed top, against 36 before. The repair below must leave the wires
# of the nets it does not touch as routed.
escape_clone_names
exec openroad -no_init -no_splash -threads 4 -exit flow/srs_chest/eco_extract.tcl >@ stdout 2>@ stderr
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/eco/10_drt.spef
}
report_routed $build/reports/10_eco_before

# -----------------------------------------------------------------------------
# Snapshot (flow/srs_chest/eco_state.tcl)
# -----------------------------------------------------------------------------

set instances_before [instance_state]
set pins_before [net_pins]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# No gate clones, because each adds a leaf sink to the register that feeds
# it, against the limit of 16
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

# Scan inputs that keep their miss get delay buffers of their own
scan_hold_repair $scan_hold_buffer $hold_margin $scan_hold_setup_room $scan_hold_rounds eco

# Only new and resized cells are legalized: every other cell is locked
# around the detailed placement and placed again after it.
set instances_repaired [instance_state]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells changed or moved, lose their
# wires. Incremental global routing from the database's guides stopped on
# the first repaired net (GRT-0703), so the design is routed globally
# again, and the detailed router keeps the wires that are left.
set instances_after [instance_state]
set moved {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    dict set moved $name 1
  }
}
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts [format "10_eco: %d cells new, resized or moved, %d nets to route again" [dict size $moved] $rerouted]

# The repaired database, with the changed nets' wires removed, is kept so
# that the routing below can be run again without the repair
write_db $build/eco/10_eco_repaired.odb
}

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------

# The repaired placement is routed anew. Routing only the repaired nets
# around the kept wires (on run 5's routed top: 2,701 nets, after the
# router had stopped once on a pin of a cell that the repair left alone,
# DRT-1231) went from 20,746 markers after the first iteration to 695
# after the thirteenth and no further, most of them on kept wires beside
# the new cells, against 138 for the detailed route stage's full route.
# So every signal wire is removed, and the design is routed as the
# detailed route stage routes it, with the tile edge strips that stage
# blocked still in the database.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
puts "10_eco: wires of $removed more nets removed"

pin_access
# Congestion is allowed, so that a few overflowing cells do not stop the
# stage; the detailed route's markers, counted below, judge the result.
global_route -congestion_report_file $build/reports/10_eco_congestion.rpt -verbose -allow_congestion

# Capped as in the detailed route stage, with four more iterations: run
# 5's route still lost 22 to 37 markers an iteration at its eighth. What
# the route leaves is counted below.
detailed_route \
  -droute_end_iter 12 \
  -output_drc $build/reports/10_eco_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

set markers 0
set report [open $build/reports/10_eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "10_eco: $markers router markers"

check_antennas -report_file $build/reports/10_eco_antennas.txt
save_stage $build/10_eco.odb
