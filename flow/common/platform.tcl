# =============================================================================
# platform.tcl    Stage session set-up on ASAP7
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty file stems of one Vt flavour, by the kit's release dates
set liberty_stems {
  AO      211120 .lib.gz
  INVBUF  220122 .lib.gz
  OA      211120 .lib.gz
  SEQ     220123 .lib
  SIMPLE  211120 .lib.gz
}

# Vt flavours whose cell LEF the database holds (L, R, SL)
proc kit_flavours {} {
  set flavours {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        if {$flavour ni $flavours} {
          lappend flavours $flavour
        }
        break
      }
    }
  }
  return $flavours
}

# Liberty files of one corner (SS, TT or FF) for the database's flavours
proc kit_liberty {corner} {
  global platform_dir liberty_stems
  set files {}
  foreach flavour [kit_flavours] {
    foreach {group date extension} $liberty_stems {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}${extension}
    }
  }
  if {![llength $files]} {
    error "no ASAP7 cell library in the database"
  }
  return $files
}

# Read a stage database with its slow-corner timing set-up
proc open_stage {database sdc} {
  global platform_dir
  read_db $database
  source $platform_dir/liberty_suppressions.tcl
  foreach file [kit_liberty SS] {
    read_liberty $file
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
}

# Read a stage database with the slow and fast corners, for hold repair.
# The fast SIMPLE library splits the XOR and XNOR arcs by state where the
# slow one does not, which OpenSTA reports for every such cell (STA-1111)
# and which is left to sign-off, since it times one corner a session.
proc open_stage_corners {database sdc} {
  global platform_dir
  read_db $database
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners slow fast
  foreach file [kit_liberty SS] {
    read_liberty -corner slow $file
  }
  foreach file [kit_liberty FF] {
    read_liberty -corner fast $file
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
}

# Cells that placement and repair added get their supply pins here, once the
# power stage has set the rules
proc save_stage {database} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  file mkdir [file dirname $database]
  write_db $database
  puts "saved $database"
}
