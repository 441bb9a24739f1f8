# =============================================================================
# 10_eco.tcl    Top repair on the routed database, with extracted parasitics
# =============================================================================
#
# The global route stage repairs on estimates. On the routed top, slew,
# setup and hold are repaired again with the parasitics extracted from the
# route, as an ECO: cells that the repair leaves alone keep their places,
# the new and resized cells are legalized around them, and only the nets
# that the repair touched are routed again, around the kept wires.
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
source flow/srs_chest/eco_clock.tcl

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
separate_net_names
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
# Clock balance (flow/srs_chest/eco_clock.tcl)
# -----------------------------------------------------------------------------

report_top_clocks $build/reports/10_eco_clocks_before.txt
eco_clock::balance BUFx2_ASAP7_75t_R 2
report_top_clocks $build/reports/10_eco_clocks_balanced.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# No gate clones, because each adds a leaf sink to the register that feeds
# it, against the limit of 16
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
# The routed tile's Liberty views of this round carried no OCV derate (they
# do from commit 55ffa6e on), so their hold checks at the tile's inputs
# read 24 ps (FF) to 45 ps (SS) less than sign-off's own timing of the
# tile implies (runs/liberty_ports.rst, sections 1 to 3), and flat timing
# read -20.9 ps at FF from top to tile on sign-off 4. Hold into the tiles
# is repaired with 40 ps more than the constraints' 8 ps of uncertainty at
# their clock pins.
set tile_hold_uncertainty 48
set_clock_uncertainty -hold $tile_hold_uncertainty [get_pins u_tile_*/clk_core]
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
# Repair buffers on long wires can land over a tile, whose nearest row can
# lie 40 um away, beyond the detailed placer's default reach of 27 um
# (DPL-0036 on a buffer over u_tile_4 in a trial with the fitted placement
# estimate). Its reach in um, x and y:
set dpl_max_displacement {60 60}
detailed_placement -max_displacement $dpl_max_displacement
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

# The repaired database, with the changed nets' wires removed, and the list
# of changed cells are kept so that the routing below can be run again
# without the repair
write_db $build/eco/10_eco_repaired.odb
set handle [open $build/eco/10_eco_moved.txt w]
puts $handle [lsort [dict keys $moved]]
close $handle
} else {
  set handle [open [file join [file dirname $repaired] 10_eco_moved.txt]]
  set moved [dict create]
  foreach name [read $handle] {
    dict set moved $name 1
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------

# ECO_ROUTE=full (the default) removes every signal wire and routes the
# design as the detailed route stage does. ECO_ROUTE=incremental routes
# again only the nets that the repair touched, around the kept wires. On
# run 5's routed top the touched nets alone (2,701) went from 20,746
# markers after the first iteration to 695 after the thirteenth, most of
# them on kept wires beside the new cells, so the incremental route also
# opens the signal nets of every cell within eco_neighbour_window of a new,
# resized or moved cell, and the nets of the markers that a round leaves,
# in at most eco_route_rounds rounds; clock nets keep their wires unless
# the repair changed them. On run 7's routed top it still ended its first
# iteration with 54,554 markers, against 29,772 for the full route.
set eco_neighbour_window 1.0
set eco_route_rounds     3
set route_mode full
if {[info exists ::env(ECO_ROUTE)]} {
  set route_mode $::env(ECO_ROUTE)
}
if {$route_mode ni {incremental full}} {
  error "10_eco: ECO_ROUTE is $route_mode, not incremental or full"
}

set dbu [$block getDbUnitsPerMicron]
set opened [dict create]
set ::unfound_marker_nets {}
proc open_net {net} {
  global opened
  if {[$net isSpecial]} return
  set name [$net getName]
  if {[dict exists $opened $name]} return
  dict set opened $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Markers in a router report, with their signal nets
proc report_markers {file} {
  set block [ord::get_db_block]
  set count 0
  set nets {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          lappend ::unfound_marker_nets $name
          continue
        }
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        lappend nets $net
      }
    }
  }
  close $report
  return [list $count $nets]
}

# A kept wire can leave a pin of an untouched cell beside a new one without
# an access point (DRT-1231, seen on run 5's routed top). That cell's nets
# then lose their wires too, and the route is started again.
proc route_round {report iterations} {
  global build
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    pin_access
    # Congestion is allowed, so that a few overflowing cells do not stop the
    # stage; the detailed route's markers, counted after it, judge the result.
    global_route -congestion_report_file $build/reports/10_eco_congestion.rpt -verbose -allow_congestion
    # The error names only its code, so the router's log is kept to find the pin
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter $iterations \
        -output_drc $report \
        -drc_report_iter_step 4 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "10_eco: detailed route stopped: $message"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "10_eco: detailed route stopped on $pin, whose cell is not found"
    }
    puts "10_eco: no access point on $pin, the nets of [$inst getName] are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        open_net $net
      }
    }
  }
}

if {$route_mode eq "full"} {
  foreach net [$block getNets] {
    open_net $net
  }
  puts "10_eco: full route, wires of [dict size $opened] nets removed"
  route_round $build/reports/10_eco_drc.rpt 12
  set markers [lindex [report_markers $build/reports/10_eco_drc.rpt] 0]
} else {
  # Cells by 2 um bins, for the neighbour search
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx,$by" $inst
      }
    }
  }
  set window [expr {round($eco_neighbour_window * $dbu)}]
  set neighbours [dict create]
  dict for {name -} $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window}]; set x1 [expr {[$box xMax] + $window}]
    set y0 [expr {[$box yMin] - $window}]; set y1 [expr {[$box yMax] + $window}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr touched
    }
  }
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      open_net $net
    }
  }
  puts [format "10_eco: incremental route, %d nets without wires, %d more nets of %d cells within %.1f um of %d changed cells" \
          $touched [dict size $opened] [dict size $neighbours] $eco_neighbour_window [dict size $moved]]

  for {set round 1} {1} {incr round} {
    set report $build/reports/10_eco_drc_$round.rpt
    route_round $report 12
    lassign [report_markers $report] markers nets
    puts "10_eco: round $round, $markers router markers on [llength [lsort -unique $nets]] signal nets"
    if {$markers == 0 || $round >= $eco_route_rounds} break
    foreach net $nets {
      open_net $net
    }
  }
  file copy -force $report $build/reports/10_eco_drc.rpt
}
if {[llength $::unfound_marker_nets]} {
  puts "10_eco: [llength $::unfound_marker_nets] nets of the markers not found in the database, not routed again: [lrange $::unfound_marker_nets 0 9]"
}
puts "10_eco: $markers router markers ($route_mode route, [dict size $opened] nets routed again)"

check_antennas -report_file $build/reports/10_eco_antennas.txt
save_stage $build/10_eco.odb
