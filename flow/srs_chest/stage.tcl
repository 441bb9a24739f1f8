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
