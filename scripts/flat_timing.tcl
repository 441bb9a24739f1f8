# =============================================================================
# flat_timing.tcl    Flat timing of the top across tile boundaries
# =============================================================================

# Run in sta from the project's root, one corner a session (CORNER SS or
# FF), with TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, SDC and WORK set.
# With TILE_ALONE=1 the top is a wrapper written to WORK around one tile,
# with a register at each tile pin and one output looped back to an input,
# and TOP_NETLIST, TOP_SPEF and SDC are not read.

source flow/common/platform.tcl

set failures 0
proc item {pass name detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc require_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$name $::env($name) does not exist"
  }
  return $::env($name)
}

set tile_module   srs_tile
set path_count    20000
set wrapper_flop  DFFHQNx1_ASAP7_75t_R

# Tile output looped to a tile input in the wrapper, and the test pins that
# the wrapper ties through constants
set wrapper_loop  {best_ack best_strobe}
set wrapper_tied  {scan_en test_mode}

# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

# Verilog and constraints of a top with one tile, u_tile_0. Every input but
# the clock comes from a register and every output goes to one. The tile's
# ports are read from its netlist's declarations, because a design linked
# once cannot be linked again under another top.
proc write_wrapper {folder tile_netlist} {
  global tile_module wrapper_flop wrapper_loop wrapper_tied
  set widths {}
  set directions {}
  set stream [open $tile_netlist]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $tile_module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);} $line -> direction msb name]} {
      dict set directions $name $direction
      dict set widths $name [expr {$msb eq "" ? 0 : $msb + 1}]
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z])} $line] && [dict size $widths]} {
      break
    }
  }
  close $stream
  if {![dict size $widths]} {
    error "no ports of $tile_module in $tile_netlist"
  }
  lassign $wrapper_loop loop_out loop_in

  set ports {clk_core}
  set lines {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  wire ${range}tile_$name;"
    lappend connections "    .$name (tile_$name)"
    if {$name eq "clk_core"} {
      lappend lines "  assign tile_clk_core = clk_core;"
      continue
    }
    set input [expr {[dict get $directions $name] eq "input"}]
    if {$name eq $loop_in} {
      lappend lines "  assign tile_$loop_in = tile_$loop_out;"
      continue
    }
    if {$name in $wrapper_tied} {
      lappend ports $name
      lappend lines "  input $name;" "  assign tile_$name = $name;"
      continue
    }
    set outside [expr {$input ? "in_$name" : "out_$name"}]
    lappend ports $outside
    lappend lines "  [expr {$input ? "input" : "output"}] ${range}$outside;"
    for {set bit 0} {$bit < max(1, $width)} {incr bit} {
      set select [expr {$width > 0 ? "\[$bit\]" : ""}]
      set suffix [expr {$width > 0 ? "_$bit" : ""}]
      if {$input} {
        lappend lines "  $wrapper_flop in_reg_$name$suffix (.CLK(clk_core), .D($outside$select), .QN(tile_$name$select));"
      } else {
        lappend lines "  $wrapper_flop out_reg_$name$suffix (.CLK(clk_core), .D(tile_$name$select), .QN($outside$select));"
      }
    }
  }

  set netlist $folder/flat_wrapper.v
  set stream [open $netlist w]
  puts $stream "module flat_wrapper ([join $ports {, }]);"
  puts $stream "  input clk_core;"
  puts $stream [join $lines \n]
  puts $stream "  $tile_module u_tile_0 ("
  puts $stream [join $connections ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream

  set sdc $folder/flat_wrapper.sdc
  set stream [open $sdc w]
  puts $stream "create_clock -name clk_core -period 904 \[get_ports clk_core\]"
  puts $stream "set_clock_uncertainty -setup 27 \[get_clocks clk_core\]"
  puts $stream "set_clock_uncertainty -hold 8 \[get_clocks clk_core\]"
  foreach {side value} {early 0.95 late 1.05} {
    puts $stream "set_timing_derate -$side $value -cell_delay"
    puts $stream "set_timing_derate -$side $value -net_delay"
  }
  puts $stream "set_case_analysis 0 \[get_ports {$wrapper_tied}\]"
  close $stream
  return [list $netlist $sdc]
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Where a path point lies: the tile instance, or sram, port or top
proc owner {pin tiles} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      return tile
    }
  }
  if {[$pin instance] ne "NULL" && [get_property [$pin instance] ref_name] eq "fakeregfile_128x64"} {
    return sram
  }
  return top
}

# Worst path of each class through the tiles' pins: {class {slack start end}}
proc boundary_classes {side tiles inputs outputs} {
  global path_count
  set worst {}
  foreach {through pins} [list input $inputs output $outputs] {
    foreach path_end [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                        -group_path_count $path_count -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set from [owner $start $tiles]
      set to [owner $end $tiles]
      if {$from eq "tile" && $to eq "tile"} {
        set class "tile to tile"
      } elseif {$through eq "input"} {
        set class "$from to tile"
      } else {
        set class "tile to $to"
      }
      set slack [get_property $path_end slack]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
      }
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

proc run_check {} {
  global platform_dir liberty_stems tile_module
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  if {$corner ni {SS FF}} {
    error "CORNER $corner is not SS or FF"
  }
  if {![info exists ::env(WORK)] || $::env(WORK) eq ""} {
    error "WORK is not set"
  }
  set work $::env(WORK)
  file mkdir $work
  set alone [expr {[info exists ::env(TILE_ALONE)] && $::env(TILE_ALONE) eq "1"}]
  set tile_netlist [require_file TILE_NETLIST]
  set tile_spef [require_file TILE_SPEF]
  if {!$alone} {
    set top_netlist [require_file TOP_NETLIST]
    set top_spef [require_file TOP_SPEF]
    set sdc [require_file SDC]
  }

  # Every Vt flavour of the kit at this corner, and the register file
  foreach flavour {L R SL} {
    foreach {group date extension} $liberty_stems {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}${extension}
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

  # The tile's own netlist in every tile instance, no timing model
  read_verilog $tile_netlist
  if {$alone} {
    lassign [write_wrapper $work $tile_netlist] top_netlist sdc
    read_verilog $top_netlist
    link_design flat_wrapper
  } else {
    read_verilog $top_netlist
    link_design [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "srs_chest"}]
  }
  set tiles [lmap cell [get_cells * -filter "ref_name == $tile_module"] {get_full_name $cell}]
  if {![llength $tiles]} {
    error "no $tile_module instance in $top_netlist"
  }
  puts "corner $corner, top $top_netlist, [llength $tiles] tiles from $tile_netlist"

  if {!$alone} {
    read_spef $top_spef
  }
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set inputs {}
  set outputs {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[string match */clk_core [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  puts "[llength $inputs] tile input pins, [llength $outputs] tile output pins"

  # Worst slack by class, setup then hold
  foreach side {max min} check {setup hold} {
    set classes [boundary_classes $side $tiles $inputs $outputs]
    puts ""
    puts [format "%-6s %-14s %10s  %s" $check class "slack ps" "start -> end"]
    foreach class [lsort [dict keys $classes]] {
      lassign [dict get $classes $class] slack start end
      puts [format "%-6s %-14s %10.1f  %s -> %s" $check $class $slack [get_full_name $start] [get_full_name $end]]
    }
    foreach class {"top to tile" "tile to top" "tile to tile"} {
      if {![dict exists $classes $class]} {
        if {$class eq "tile to tile"} {
          puts "INFO  $check $class: no path leaves a tile and enters one without a register between"
        } else {
          item 0 "$check $class" "no path found"
        }
      }
    }
    set report [open $work/flat_${check}_$corner.rpt w]
    dict for {class entry} $classes {
      lassign $entry slack start end
      item [expr {$slack >= 0}] "$check $class" [format "%.1f ps, %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
      sta::redirect_string_begin
      report_checks -path_delay $side -from $start -to $end -format full_clock_expanded -fields {slew cap} -digits 1
      puts $report "# $class"
      puts $report [sta::redirect_string_end]
    }
    close $report
    set overall [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "FIGURE flat_%s_slack_ps %s %.1f" $check $corner $overall]
    puts [format "INFO  %-6s overall worst %.1f ps (inside the tiles and the top too, judged by sign-off)" $check $overall]
  }
  puts ""
}

if {[catch run_check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK_FLAT_TIMING FAIL ($failures items)"
  exit 1
}
puts "CHECK_FLAT_TIMING PASS"
exit 0
