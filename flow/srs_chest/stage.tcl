# =============================================================================
# stage.tcl    Top stage session with macro views
# =============================================================================

source flow/common/platform.tcl
source flow/srs_chest/settings.tcl

# Read a stage database with the slow-corner views of cells and macros
proc open_top_stage {database} {
  global platform_dir tile_liberty_slow sdc_file
  read_db $database
  foreach file [kit_liberty SS] {
    read_liberty $file
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  if {[file exists $tile_liberty_slow]} {
    read_liberty $tile_liberty_slow
  } else {
    puts "stage: no tile Liberty, paths through the tiles are not timed"
  }
  source $platform_dir/liberty_suppressions.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

# -----------------------------------------------------------------------------
# Stages after placement
# -----------------------------------------------------------------------------

# The constraints with the scan enable left free, so that repair sees the
# shift paths as well as the functional ones. Sign-off holds it by mode.
proc read_top_sdc {} {
  global sdc_file scan_enable
  read_sdc $sdc_file
  unset_case_analysis [get_ports $scan_enable]
}

# Read a stage database with the views of cells, register files and the
# routed tile at each named corner (slow, typical, fast)
proc open_top_corners {database corners} {
  global platform_dir tile_routed_views
  read_db $database
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty [dict get {slow SS typical TT fast FF} $corner]] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $tile_routed_views/srs_tile_$corner.lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
  read_top_sdc
  source $platform_dir/setRC.tcl
}

# Clock arrivals at each loaded corner, in ps: the registers' mean and
# spread, and each tile's and register file's clock pin against that mean
proc report_top_clocks {file} {
  global sram_master sram_clock_pins
  set block [ord::get_db_block]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set report [open $file w]
  foreach scene [sta::scenes] {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $scene] * 1e12}]
    }
    set count [llength $times]
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts $report [format "%-6s registers  mean %6.1f  min %6.1f  5%% %6.1f  95%% %6.1f  max %6.1f  (%d)" \
      $scene $mean [lindex $times 0] [lindex $times [expr {$count / 20}]] \
      [lindex $times [expr {$count * 19 / 20}]] [lindex $times end] $count]
    set pins {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "srs_tile"} {
        lappend pins [$inst getName]/clk_core
      } elseif {$master eq $sram_master} {
        foreach pin $sram_clock_pins {
          lappend pins [$inst getName]/$pin
        }
      }
    }
    foreach name [lsort -dictionary $pins] {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      if {![dict exists $arrival clk_core $scene]} {
        puts $report [format "%-6s %-32s no clock" $scene $name]
        continue
      }
      set time [expr {[dict get $arrival clk_core $scene] * 1e12}]
      puts $report [format "%-6s %-32s %6.1f  lead %6.1f" $scene $name $time [expr {$mean - $time}]]
    }
  }
  close $report
  puts [exec cat $file]
}
