# =============================================================================
# 6_scan_stitch.tcl    Top scan chains through the tiles, by placement
# =============================================================================

source flow/srs_chest/stage.tcl
source flow/common/scan.tcl
source flow/common/clone.tcl
set build $::env(BUILD_DIR)

read_db $build/5_gpl.odb

# Clones of heavy registers first, so that the chains take them in
clone_registers 16 $scan_exclude {}
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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

proc centre_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Join a chain: SE to the enable, SI from the previous net, QN onward
proc link_flops {flops previous} {
  global block enable
  foreach flop $flops {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
      $output connect $previous
    }
  }
  return $previous
}

# A tile chain takes the previous net in and hands its own output on
proc link_tile_chain {tile chain previous} {
  global block
  set scan_in [$tile findITerm "scan_in\[$chain\]"]
  set scan_out [$tile findITerm "scan_out\[$chain\]"]
  set tie [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $previous
  set next [$scan_out getNet]
  if {$next eq "NULL"} {
    set next [odb::dbNet_create $block "[$tile getName]__scan_out_$chain"]
    $scan_out connect $next
  }
  return [list $next $tie]
}

# The port's tie-off gives way to the chain's last net
proc end_chain {port previous} {
  global block
  set scan_out [$block findBTerm $port]
  set old [$scan_out getNet]
  $scan_out connect $previous
  return $old
}

proc sweep_ties {nets} {
  set drivers {}
  foreach net [lsort -unique $nets] {
    if {[llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if {[llength $drivers]} {
    puts "scan_stitch: [sweep_unloaded $drivers] tie cells removed"
  }
}

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [matches_any [$inst getName] $scan_exclude]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq "clk_core"} {
    lappend core_flops $inst
  } elseif {$clock eq "clk_cfg"} {
    lappend cfg_flops $inst
  } else {
    error "scan_stitch: [$inst getName] is clocked by no clock port"
  }
}
puts "scan_stitch: [llength $core_flops] clk_core flops, [llength $cfg_flops] clk_cfg flops"

# -----------------------------------------------------------------------------
# Chains 0 to 15: top flops near the chain's tile, then two tile chains
# -----------------------------------------------------------------------------

# Tiles of the chains in order, each for two chains
set tiles {}
foreach tile [lsort -integer [concat $north_tiles $south_tiles]] {
  lappend tiles [$block findInst [format $tile_instance $tile]]
}

# Each flop goes with its nearest tile; equal runs in tile order make the chains
set keyed {}
foreach flop $core_flops {
  set centre [inst_centre $flop]
  set best 0
  set best_distance -1
  set index 0
  foreach tile $tiles {
    set distance [centre_distance $centre [inst_centre $tile]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend keyed [list $flop $best [lindex $centre 0]]
}
set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

set ties {}
set count [llength $keyed]
set first 0
set chains_per_tile [expr {$scan_core_chains / [llength $tiles]}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
  set members {}
  foreach row [lrange $keyed $first $last] {
    lappend members [lindex $row 0]
  }
  set first [expr {$last + 1}]

  set port_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [link_flops [nearest_neighbour_order $members [bterm_centre $port_in]] [$port_in getNet]]

  set tile [lindex $tiles [expr {$chain / $chains_per_tile}]]
  set tile_chains {}
  for {set part 0} {$part < $tile_scan_chains / $chains_per_tile} {incr part} {
    set tile_chain [expr {($chain % $chains_per_tile) * $tile_scan_chains / $chains_per_tile + $part}]
    lassign [link_tile_chain $tile $tile_chain $previous] previous tie
    lappend ties $tie
    lappend tile_chains "[$tile getName] chain $tile_chain"
  }
  lappend ties [end_chain "$scan_out_port\[$chain\]" $previous]
  puts "scan_stitch: chain $chain has [llength $members] top flops and [join $tile_chains {, }]"
}

# -----------------------------------------------------------------------------
# Chain 16: the clk_cfg flops
# -----------------------------------------------------------------------------

set port_in [$block findBTerm "$scan_in_port\[$scan_cfg_chain\]"]
set previous [link_flops [nearest_neighbour_order $cfg_flops [bterm_centre $port_in]] [$port_in getNet]]
lappend ties [end_chain "$scan_out_port\[$scan_cfg_chain\]" $previous]
puts "scan_stitch: chain $scan_cfg_chain has [llength $cfg_flops] top flops"

sweep_ties $ties

save_stage $build/6_scan_stitch.odb
