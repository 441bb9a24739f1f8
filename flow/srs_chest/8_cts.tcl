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
# Tree
# -----------------------------------------------------------------------------

set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_iterms $iterm
    $iterm disconnect
  }
}

# The tiles are macro sinks, which the builder clocks early by the insertion
# delay in their Liberty views.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# A few sinks hang on branch nets some 80 um long, with up to 170 ps of
# slew. Buffers on every clock wire over the limit bring each clock pin
# under 60 ps.
repair_clock_nets -max_wire_length $clock_wire_limit

# The port feeds the register, macro and clock-gate trees apart, so paths
# between them share no pin after the port, and OpenSTA credits no
# reconvergence pessimism for the port's own delay. One buffer at the port
# gives every tree a common pin.
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -net clk_core -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clock_root \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                  [expr {[$port_box yMax] / double($dbu) + 1.0}]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The builder's branches end at unequal distances from the leaf clusters,
# so whole branches come early: 147.5 ps of register skew on placement
# estimates, and 251.5 ps on the routed top (runs/top_clock.rst). The early
# branches get chains of delay buffers, as in the trial gate30 of that
# record (5% to 95% window from 88 to 36 ps). The tiles' clock pins keep
# their lead on the registers' mean, which the balance moves later.
source flow/srs_chest/clock_balance.tcl
set balance_cell  BUFx2_ASAP7_75t_R
set balance_unit  30.0

proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "srs_tile"} {
      lappend pins [$inst getName]/clk_core
    }
  }
  return $pins
}
proc pin_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set mean_before [mean_clock_arrival clk_core]
set tile_leads {}
foreach pin [tile_clock_pins] {
  dict set tile_leads $pin [expr {$mean_before - [pin_arrival $pin]}]
}
# The tree hangs on the output of the buffer at the port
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
clock_balance::run [$root_net getName] $balance_cell 4 $balance_unit
detailed_placement
estimate_parasitics -placement
set mean_after [mean_clock_arrival clk_core]
puts [format "cts: register mean %.1f ps before the balance, %.1f ps after" $mean_before $mean_after]

# Each tile pin gets delay buffers of its own until it comes within half a
# buffer of its former lead on the new mean.
foreach pin [tile_clock_pins] {
  set target [expr {$mean_after - [dict get $tile_leads $pin]}]
  for {set count 0} {$count < 8} {incr count} {
    if {[pin_arrival $pin] >= $target - $balance_unit / 2.0} break
    insert_buffer -buffer_cell $balance_cell -load_pins [list [get_pins $pin]] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay
    estimate_parasitics -placement
  }
  puts [format "cts: %s at %.1f ps against %.1f ps, %d delay buffers" $pin [pin_arrival $pin] $target $count]
}
foreach net [$block getNets] {
  if {[string match tile_clock_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Register file clocks
# -----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Buffer outputs of the register tree, with their arrival. The builder
# roots that tree in the net clk_core_regs, apart from the macro and
# clock-gate branches, which are left alone because a load there moves the
# tiles or the gated registers.
proc tree_taps {} {
  set block [ord::get_db_block]
  set root [$block findNet clk_core_regs]
  if {$root eq "NULL"} {
    error "cts: the register tree has no root net clk_core_regs"
  }
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        # Dummy loads of the tree drive nothing
        if {[$output getNet] eq "NULL"} continue
        lappend taps [list $output [clock_arrival [$inst getName]/Y]]
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $taps
}

proc iterm_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc tap_distance {tap place} {
  lassign [iterm_centre [lindex $tap 0]] x y
  expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}
}

# Taps within reach, ranked by how near the target they bring the file's
# pins: the tap's own arrival, the buffer's delay and 0.15 ps/um of wire.
# The reach grows from 30 um to at most 90 um until a tap comes within
# 15 ps of the target.
proc ranked_taps {taps place delay target} {
  for {set reach 30} {$reach <= 90} {incr reach 15} {
    set ranked {}
    foreach tap $taps {
      set distance [tap_distance $tap $place]
      if {$distance > $reach} continue
      set arrival [expr {[lindex $tap 1] + $delay + 0.15 * $distance}]
      lappend ranked [list [expr {abs($arrival - $target)}] $tap]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] && [lindex $ranked 0 0] <= 15} break
  }
  lmap entry $ranked {lindex $entry 1}
}

proc feed {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[lindex $tap 0] getNet]
}

# Each file gets a buffer beside its clock pins, fed from the tap that
# brings its pins nearest the lead on the registers.
set buffer_master [$db findMaster $sram_clock_buffer]
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin_x 0.0
  set pin_y 0.0
  foreach pin $sram_clock_pins {
    lassign [iterm_centre [$inst findITerm $pin]] x y
    set pin_x [expr {$pin_x + $x / [llength $sram_clock_pins]}]
    set pin_y [expr {$pin_y + $y / [llength $sram_clock_pins]}]
  }
  # Into the cell strip on the pin side
  set inst_box [$inst getBBox]
  if {$pin_x > ([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu} {
    set pin_x [expr {$pin_x + 1.0}]
  } else {
    set pin_x [expr {$pin_x - 1.0 - [$buffer_master getWidth] / double($dbu)}]
  }

  set name [string map {/ _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  lappend files [list $inst $buffer]
}
detailed_placement
estimate_parasitics -placement

set target [expr {[mean_clock_arrival clk_core] - $sram_clock_lead}]
set taps [tree_taps]
proc file_arrival {inst} {
  global sram_clock_pins
  clock_arrival [$inst getName]/[lindex $sram_clock_pins 0]
}

# A first tap for each file measures its buffer's delay. Then every file
# tries the next best taps, all files at once in each round, and keeps the
# one nearest the target.
foreach file $files {
  lassign $file inst buffer
  set tap [lindex [ranked_taps $taps [iterm_centre [$buffer findITerm A]] 25.0 $target] 0]
  feed $buffer $tap
  lappend first $tap
}
estimate_parasitics -placement
set trials {}
set best {}
foreach file $files tap $first {
  lassign $file inst buffer
  set place [iterm_centre [$buffer findITerm A]]
  set arrival [file_arrival $inst]
  set delay [expr {$arrival - [lindex $tap 1] - 0.15 * [tap_distance $tap $place]}]
  lappend trials [lrange [ranked_taps $taps $place $delay $target] 0 4]
  lappend best [list [expr {abs($arrival - $target)}] $tap]
}
for {set round 0} {$round < 5} {incr round} {
  # A file with fewer taps in reach keeps its best one from here on
  foreach file $files candidates $trials entry $best {
    set tap [lindex $candidates $round]
    if {$tap eq ""} {
      set tap [lindex $entry 1]
    }
    feed [lindex $file 1] $tap
  }
  estimate_parasitics -placement
  set kept {}
  foreach file $files candidates $trials entry $best {
    if {[lindex $candidates $round] eq ""} {
      lappend kept $entry
      continue
    }
    set off [expr {abs([file_arrival [lindex $file 0]] - $target)}]
    if {$off < [lindex $entry 0]} {
      set entry [list $off [lindex $candidates $round]]
    }
    lappend kept $entry
  }
  set best $kept
}
foreach file $files entry $best {
  feed [lindex $file 1] [lindex $entry 1]
}
estimate_parasitics -placement
set worst 0.0
foreach file $files {
  set worst [expr {max($worst, abs([file_arrival [lindex $file 0]] - $target))}]
}
puts [format "cts: register file clocks at %.1f ps, worst %.1f ps off" $target $worst]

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
