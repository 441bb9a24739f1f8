# =============================================================================
# scan_shift.tcl    Scan chain trace and netlist for the shift simulation
# =============================================================================

# Run in openroad from the project's root by scripts/scan_shift.py, with
# DATABASE and WORK set, and at the top TILE_CHAINS (the tile's trace). With
# BROKEN and BROKEN_MODE set it writes a copy of the database with a chain
# broken instead.

source flow/common/scan.tcl

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan sinks of a net through buffers and inverters, each as
# {kind object inverted}: kind port (a scan output), flop (an SI pin) or
# macro (a scan_in pin of a tile)
proc scan_sinks {net inverted} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop [$master getName]] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inverted]
    } elseif {[$master isBlock] && [regexp {^scan_in\[[0-9]+\]$} $pin]} {
      lappend sinks [list macro $iterm $inverted]
    } elseif {[is_buffer [$master getName]]} {
      lappend sinks {*}[scan_sinks [output_net $inst] [expr {$inverted ^ [is_inverter [$master getName]]}]]
    }
  }
  return $sinks
}

# Driver of a net, back through buffers and inverters
proc root_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc sink_name {sink} {
  lassign $sink kind object
  if {$kind eq "port"} {
    return $object
  } elseif {$kind eq "flop"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Follow one chain from its scan input. Returns a dict with the elements in
# shift order, the length in flops, the inversion and the faults.
proc trace_chain {chain} {
  global tile_chain
  set block [ord::get_db_block]
  set result [dict create elements {} length 0 inverted 0 faults {} end ""]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    dict lappend result faults "no port scan_in\[$chain\]"
    return $result
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  while {1} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink [lrange $sinks 0 3] {
        lappend names [sink_name $sink]
      }
      set previous "scan_in\[$chain\]"
      if {[llength [dict get $result elements]]} {
        set previous [lindex [dict get $result elements] end]
      }
      dict lappend result faults "[llength $sinks] scan sinks after $previous ($names)"
      break
    }
    lassign [lindex $sinks 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      dict set result end $object
      if {$object ne "scan_out\[$chain\]"} {
        dict lappend result faults "ends at $object"
      }
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[info exists ::visited($name)]} {
        dict lappend result faults "loops back to $name"
        break
      }
      set ::visited($name) $chain
      dict lappend result elements $name
      incr length
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> part
      set name "[$inst getName]/chain$part"
      if {[info exists ::visited($name)]} {
        dict lappend result faults "loops back to $name"
        break
      }
      if {![info exists tile_chain($part)]} {
        dict lappend result faults "no traced length for tile chain $part"
        break
      }
      set ::visited($name) $chain
      dict lappend result elements $name
      lassign $tile_chain($part) part_length part_inverted
      incr length $part_length
      set inverted [expr {$inverted ^ $part_inverted}]
      set net [[$inst findITerm "scan_out\[$part\]"] getNet]
    }
  }
  dict set result length $length
  dict set result inverted $inverted
  return $result
}

# Scan flops of the chain, in order, for the broken copy
proc chain_flops {chain} {
  set flops {}
  foreach name [dict get [trace_chain $chain] elements] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------

# Swap the SI nets of two flops: ten places apart in chain 1 (within), so
# that the chain skips ten flops that then form a loop of their own, or the
# twentieth flops of chains 1 and 2 (across), so that each chain's input
# ends at the other's output
proc write_broken {path mode} {
  set flops [chain_flops 1]
  if {$mode eq "across"} {
    set others [chain_flops 2]
  } else {
    set others $flops
  }
  if {[llength $flops] < 40 || [llength $others] < 40} {
    error "chains 1 and 2 are too short to break"
  }
  set first [lindex $flops 19]
  set second [lindex $others [expr {$mode eq "across" ? 19 : 29}]]
  set first_net [[$first findITerm SI] getNet]
  set second_net [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_net
  [$second findITerm SI] connect $first_net
  write_db $path
  puts "broken: SI of [$first getName] and [$second getName] swapped ($mode), written to $path"
}

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

proc run_trace {} {
  global tile_chain scan_exclude
  set work $::env(WORK)
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set design [$block getName]
  source flow/$design/settings.tcl
  puts "database $::env(DATABASE)"

  if {[info exists ::env(BROKEN)]} {
    write_broken $::env(BROKEN) $::env(BROKEN_MODE)
    return
  }

  if {[info exists ::env(TILE_CHAINS)]} {
    set file [open $::env(TILE_CHAINS)]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain ([0-9]+) length ([0-9]+) inverted ([01])} $line -> part length inverted]} {
        set tile_chain($part) [list $length $inverted]
      }
    }
    close $file
  }

  # Chains as the settings give them
  if {[info exists scan_core_chains]} {
    set expected [expr {$scan_core_chains + 1}]
  } else {
    set expected $scan_chains
  }
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  item [expr {$chains == $expected && [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] ne "NULL"}] ports \
    "$chains scan inputs, $expected chains in the settings"

  set flops {}
  set storage {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop [$master getName]]} {
      lappend flops $inst
    } elseif {[is_storage [$master getName]]} {
      lappend storage $inst
    } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      lappend macros $inst
    }
  }

  # Chains in shift order
  set chain_file [open $work/chains.txt w]
  set total 0
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set trace [trace_chain $chain]
    set elements [dict get $trace elements]
    set last [expr {[llength $elements] ? [lindex $elements end] : "none"}]
    set length [dict get $trace length]
    set inverted [dict get $trace inverted]
    puts $chain_file "chain $chain length $length inverted $inverted elements [llength $elements] last $last"
    foreach fault [dict get $trace faults] {
      lappend faults "chain $chain $fault"
    }
    set ends($chain) $last
    lappend lengths $length
    incr total $length
    item [expr {![llength [dict get $trace faults]]}] "chain $chain" \
      "$length flops, [llength $elements] elements, [expr {$inverted ? "inverting" : "not inverting"}], last $last [lrange [dict get $trace faults] 0 1]"
  }
  close $chain_file

  # Every scan flop and every tile chain exactly once
  set outside 0
  foreach inst $flops {
    if {![info exists ::visited([$inst getName])]} {
      incr outside
    }
  }
  set parts_outside 0
  foreach inst $macros {
    foreach part [array names tile_chain] {
      if {![info exists ::visited([$inst getName]/chain$part)]} {
        incr parts_outside
      }
    }
  }
  set tile_flops 0
  foreach part [array names tile_chain] {
    incr tile_flops [lindex $tile_chain($part) 0]
  }
  set expected_total [expr {[llength $flops] + [llength $macros] * $tile_flops}]
  set chain_file [open $work/chains.txt a]
  puts $chain_file "flops $expected_total"
  close $chain_file
  item [expr {$outside == 0 && $parts_outside == 0 && $total == $expected_total
              && (![llength $macros] || [array size tile_chain] > 0)}] coverage \
    "$total flops in the chains of $expected_total ([llength $flops] scan flops, [llength $macros] tiles of $tile_flops), $outside flops and $parts_outside tile chains outside"

  if {![llength $macros]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    item [expr {$spread <= 1}] balance "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }

  # Scan enable on every SE and clock gate test enable
  set enable_port [$block findBTerm scan_en]
  set enabled 0
  set wrong {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pin ""
    if {[is_scan_flop [$master getName]]} {
      set pin SE
    } elseif {[string match ICG* [$master getName]]} {
      set pin SE
    } elseif {[$master isBlock] && [$inst findITerm scan_en] ne "NULL"} {
      set pin scan_en
    }
    if {$pin eq ""} continue
    set root [root_driver [[$inst findITerm $pin] getNet]]
    if {$root eq [list port scan_en]} {
      incr enabled
    } else {
      lappend wrong "[$inst getName]/$pin"
    }
  }
  item [expr {$enable_port ne "NULL" && ![llength $wrong] && $enabled > 0}] "scan enable" \
    "$enabled scan enable pins on scan_en, [llength $wrong] elsewhere [lrange $wrong 0 3]"

  # Clocks of the chains: chain 16 of the top on clk_cfg, the rest on clk_core
  set mixed {}
  foreach inst $flops {
    set name [$inst getName]
    if {![info exists ::visited($name)]} continue
    set chain $::visited($name)
    set clock [expr {[info exists scan_cfg_chain] && $chain == $scan_cfg_chain ? "clk_cfg" : "clk_core"}]
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend mixed "chain $chain $name on '$root'"
    }
  }
  foreach inst $macros {
    set root [clock_root [$inst findITerm clk_core]]
    if {$root ne "clk_core"} {
      lappend mixed "[$inst getName] on '$root'"
    }
  }
  item [expr {![llength $mixed]}] clocks "[llength $mixed] flops on another clock than their chain's [lrange $mixed 0 3]"

  # Synchronizers stay out, and no chain ends on one
  set wrong {}
  set first_stages {}
  foreach inst $storage {
    set name [$inst getName]
    if {![matches_any $name $scan_exclude]} {
      lappend wrong "$name is neither scan flop nor synchronizer"
      continue
    }
    set input [root_driver [[$inst findITerm D] getNet]]
    set from_stage 0
    if {[lindex $input 0] eq "pin"} {
      set source [[lindex $input 1] getInst]
      set from_stage [expr {[lsearch -exact $storage $source] >= 0}]
    }
    if {!$from_stage} {
      lappend first_stages $name
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [scan_sinks [$iterm getNet] 0]]} {
        lappend wrong "$name reaches a scan input or output"
      }
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [root_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set name ""
    if {[lindex $driver 0] eq "pin"} {
      set pin [lindex $driver 1]
      set name [[$pin getInst] getName]
      if {[[[$pin getInst] getMaster] isBlock]} {
        regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> part
        set name "$name/chain$part"
      }
    }
    if {$name in $first_stages} {
      lappend wrong "chain $chain ends on synchronizer first stage $name"
    } elseif {$name ne $ends($chain)} {
      lappend wrong "scan_out\[$chain\] driven by '$name', not by the chain's last element"
    }
  }
  item [expr {![llength $wrong]}] "chain ends" \
    "[llength $storage] synchronizer flops ([llength $first_stages] first stages) outside the chains, every scan_out after its chain's last element, [llength $wrong] faults [lrange $wrong 0 3]"

  # Netlist without the cells that have only supply pins
  set physical {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal} {
      lappend masters $name
    } else {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $work/netlist.v
  set file [open $work/masters.txt w]
  puts $file [join [lsort $masters] \n]
  close $file
  puts "netlist $work/netlist.v, [llength $masters] masters, left out: $physical"
}

if {[catch run_trace message]} {
  puts "FAIL  trace could not run: $message"
  incr failures
}
if {$failures} {
  puts "SCAN_TRACE FAIL ($failures items)"
  exit 1
}
puts "SCAN_TRACE PASS"
