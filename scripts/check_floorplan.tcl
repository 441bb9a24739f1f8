# =============================================================================
# check_floorplan.tcl    Placed tile against its floorplan and scan targets
# =============================================================================

# Run in openroad from the project's root, with BUILD_DIR and SETTINGS set;
# DATABASE (default BUILD_DIR/7_dpl.odb) and NETLIST (BUILD_DIR/synth.v) may
# point elsewhere. Exits 1 unless every item passes.

source flow/common/scan.tcl

# Targets of the specification for the tile
set required_utilization   0.58
set utilization_tolerance  0.01
set required_aspect        1.6
set aspect_tolerance       0.02
set required_layers        {M1 M2 M3 M4 M5 M6}
set required_chains        4
set kit_tap_distance       30.0
set sram_lef               $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
set sram_count             2

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_index {name} {
  return [lsearch -exact $::required_layers $name]
}

# Cell area of a hierarchical Yosys netlist, submodules expanded
proc netlist_area {path top} {
  set db [ord::get_db]
  set file [open $path]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+(?:\\(\S+)|([^\s(]+))} $line -> escaped plain]} {
      set name $escaped$plain
      set module $name
      set area($module) 0.0
      set children($module) {}
    } elseif {[string match endmodule* $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?\S+\s*\($} $line -> type]} {
      if {![info exists cell_area($type)]} {
        set master [$db findMaster $type]
        set cell_area($type) [expr {$master eq "NULL" ? -1 : [master_area $master]}]
      }
      if {$cell_area($type) >= 0} {
        set area($module) [expr {$area($module) + $cell_area($type)}]
      } else {
        lappend children($module) $type
      }
    }
  }
  close $file
  if {![info exists area($top)]} {
    error "no module $top in $path"
  }
  set total 0.0
  set stack [list $top]
  while {[llength $stack]} {
    set module [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists area($module)]} {
      error "cell or module $module of $path is unknown"
    }
    set total [expr {$total + $area($module)}]
    lappend stack {*}$children($module)
  }
  return $total
}

# rdata_out pin centres of the SRAM, from its LEF, by bit
proc sram_read_pins {path} {
  set file [open $path]
  set pins [dict create]
  set bit ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set pins height $height
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set bit ""
      regexp {^rdata_out\[([0-9]+)\]$} $pin -> bit
    } elseif {$bit ne "" && [regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]} {
      dict set pins $bit [expr {($y0 + $y1) / 2}]
      set bit ""
    }
  }
  close $file
  if {![dict exists $pins height] || [dict size $pins] != 65} {
    error "$path gives [expr {[dict size $pins] - 1}] rdata_out pins"
  }
  return $pins
}

# Next scan flop or output port after a net, through buffers and inverters
proc scan_successor {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# Input pins reached from a net through buffers and inverters
proc fanout_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[fanout_pins [$output getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc run_checks {} {
  global required_utilization utilization_tolerance required_aspect aspect_tolerance
  global required_layers required_chains kit_tap_distance sram_lef sram_count
  source $::env(SETTINGS)

  set build $::env(BUILD_DIR)
  set database $build/7_dpl.odb
  if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
  }
  set netlist $build/synth.v
  if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
  }
  puts "database $database"
  puts "settings $::env(SETTINGS)"
  puts "netlist  $netlist"
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]

  # ---------------------------------------------------------------------------
  # Utilization and aspect
  # ---------------------------------------------------------------------------

  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start_area [expr {[netlist_area $netlist $design_name] + [scan_growth_placed $block]}]
  set start [expr {$start_area / $core_area}]
  item [expr {abs($start - $required_utilization) <= $utilization_tolerance
              && $core_utilization == $required_utilization}] utilization \
    [format "start %.1f%% (synthesized %.1f um2 with scan, core %.1f um2), setting %.0f%%, target %.0f%%" \
       [expr {100 * $start}] $start_area $core_area [expr {100 * $core_utilization}] [expr {100 * $required_utilization}]]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  }
  puts [format "INFO  %-14s placed %.1f%% with taps and repair buffers" utilization [expr {100 * $placed_area / $core_area}]]

  set aspect [expr {$die_height / $die_width}]
  item [expr {abs($aspect / $required_aspect - 1) <= $aspect_tolerance && $aspect_ratio == $required_aspect}] aspect \
    [format "die %.3f x %.3f um, height to width %.3f, setting %.2f, target %.2f" \
       $die_width $die_height $aspect $aspect_ratio $required_aspect]

  # ---------------------------------------------------------------------------
  # Pins
  # ---------------------------------------------------------------------------

  set sram [sram_read_pins $sram_lef]
  set sram_height [dict get $sram height]
  set band_low [expr {$sram_count * $sram_height}]
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend wrong "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set west [expr {$x0 == 0}]
    set east [expr {abs($x1 - $die_width) < 1e-6}]
    incr checked

    if {[layer_index $layer] < 0} {
      lappend wrong "$name on $layer"
    } elseif {[regexp {^rd_data\[([0-9]+)\]$} $name -> bit]} {
      set expected [expr {($bit / 64) * $sram_height + [dict get $sram [expr {$bit % 64}]]}]
      if {!$west || abs($y - $expected) > 0.0005} {
        lappend wrong [format "%s at x %.3f y %.3f, not opposite SRAM pin at y %.3f" $name $x0 $y $expected]
      }
    } elseif {[$bterm getIoType] eq "INPUT"} {
      if {!$west || $y < $band_low || $y > $die_height} {
        lappend wrong [format "input %s at x %.3f y %.3f, not on the upper west edge" $name $x0 $y]
      }
    } else {
      if {!$east || $y < $band_low || $y > $die_height} {
        lappend wrong [format "output %s at x %.3f y %.3f, not on the upper east edge" $name $x1 $y]
      }
    }
  }
  item [expr {![llength $wrong] && $checked > 0}] pins \
    "$checked pins, rd_data opposite the SRAM pins below [format %.1f $band_low] um, [llength $wrong] misplaced [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Layers
  # ---------------------------------------------------------------------------

  set wrong {}
  foreach setting [list $min_routing_layer $max_routing_layer $min_clock_layer $pin_layer] {
    if {[layer_index $setting] < 0} {
      lappend wrong "setting $setting"
    }
  }
  if {$max_routing_layer ne [lindex $required_layers end]} {
    lappend wrong "top routing layer $max_routing_layer, not [lindex $required_layers end]"
  }
  set supply_pins 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[layer_index [$layer getName]] < 0} {
          lappend wrong "[$net getName] wire on [$layer getName]"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq [lindex $required_layers end]} {
          incr supply_pins
        }
      }
    }
  }
  if {$supply_pins == 0} {
    lappend wrong "no supply pin on [lindex $required_layers end]"
  }
  item [expr {![llength $wrong]}] layers \
    "routing $min_routing_layer-$max_routing_layer, clock $min_clock_layer-$max_routing_layer, $supply_pins supply pin shapes on [lindex $required_layers end], [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Supply pins
  # ---------------------------------------------------------------------------

  set open_supply {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  item [expr {![llength $open_supply]}] supply \
    "[llength $open_supply] cell supply pins on no net [lrange $open_supply 0 2]"

  # ---------------------------------------------------------------------------
  # Scan
  # ---------------------------------------------------------------------------

  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      lappend flops $inst
    } elseif {[is_storage $master] && ![matches_any [$inst getName] $scan_exclude]} {
      lappend plain [$inst getName]
    }
  }
  set lengths {}
  set wrong {}
  set seen 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$in eq "NULL"} {
      lappend wrong "no $scan_in_port\[$chain\]"
      continue
    }
    set length 0
    set net [$in getNet]
    set end ""
    while {1} {
      lassign [scan_successor $net] kind next
      if {$kind eq "flop"} {
        if {[info exists visited($next)]} {
          lappend wrong "chain $chain loops at [$next getName]"
          break
        }
        set visited($next) 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend wrong "chain $chain stops at [$next getName]"
          break
        }
      } else {
        set end $next
        break
      }
    }
    if {$end ne "$scan_out_port\[$chain\]"} {
      lappend wrong "chain $chain ends at '$end'"
    }
    lappend lengths $length
    incr seen $length
  }
  if {$scan_chains != $required_chains} {
    lappend wrong "setting of $scan_chains chains"
  }
  if {[llength $plain]} {
    lappend wrong "[llength $plain] flops not swapped"
  }
  if {$seen != [llength $flops]} {
    lappend wrong "[expr {[llength $flops] - $seen}] scan flops outside the chains"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend wrong "lengths differ by more than one"
  }
  set enabled 0
  set enable [$block findBTerm $scan_enable]
  if {$enable ne "NULL"} {
    foreach iterm [fanout_pins [$enable getNet]] {
      if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop [[[$iterm getInst] getMaster] getName]]} {
        incr enabled
      }
    }
  }
  if {$enabled != [llength $flops]} {
    lappend wrong "$enabled of [llength $flops] SE pins on $scan_enable"
  }
  item [expr {![llength $wrong] && [llength $flops] > 0}] scan \
    "[llength $lengths] chains of [join $lengths {, }] flops, [llength $flops] scan flops, [llength $wrong] faults [lrange $wrong 0 4]"

  # ---------------------------------------------------------------------------
  # Taps
  # ---------------------------------------------------------------------------

  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set box [$inst getBBox]
      lappend tap_x([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
      incr taps
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set limit [expr {$kit_tap_distance * [$block getDbUnitsPerMicron]}]
  set far 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getName] eq $tap_master} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set distance {}
    foreach row [list [$box yMin] [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + $row_height}]] {
      set nearest -1
      if {[info exists tap_x($row)]} {
        foreach tap $tap_x($row) {
          if {$nearest < 0 || abs($tap - $x) < $nearest} {
            set nearest [expr {abs($tap - $x)}]
          }
        }
      }
      lappend distance $nearest
    }
    lassign $distance own below above
    if {$own >= 0 && $own <= $limit} {
      set reach $own
    } elseif {$below >= 0 && $above >= 0 && max($below, $above) <= $limit} {
      set reach [expr {max($below, $above)}]
    } else {
      incr far
      set reach [expr {max($own, $below, $above)}]
    }
    set worst [expr {max($worst, $reach)}]
  }
  item [expr {$taps > 0 && $far == 0 && $tap_distance <= $kit_tap_distance}] taps \
    [format "%d taps of %s, farthest cell %.2f um from a tap, %d beyond %.0f um or off the rows" \
       $taps $tap_master [um $worst] $far $kit_tap_distance]
}

# Growth of the swapped flops, from the twins in the placed database
proc scan_growth_placed {block} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_scan_flop [$master getName]]} continue
    regexp {^SDF([HL])(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour
    set plain [$db findMaster DFF${edge}QN${size}_$flavour]
    set growth [expr {$growth + [master_area $master] - [master_area $plain]}]
  }
  return $growth
}

if {[catch run_checks message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures items)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
