# =============================================================================
# cell_report.tcl    Synthesized cell counts by type and Vt
# =============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source $::env(SETTINGS)

set build $::env(BUILD_DIR)
read_db $build/1_synth.odb
set block [ord::get_db_block]

# Counts by cell type (name without drive and Vt) and by flavour
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*?)(x[0-9p]+[A-Za-z]*)?_ASAP7_75t_([A-Z]+)$} $name -> type drive flavour]} {
    set type $name
    set flavour other
  }
  dict incr types $type
  dict incr flavours $flavour
  incr total
  set total_area [expr {$total_area + [master_area $master]}]
}
if {$total == 0} {
  error "cell_report: no cells in $build/1_synth.odb"
}

set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-24s %8s %7s" "Cell type" "Cells" "Share"]
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts $report [format "%-24s %8d %6.2f%%" $type $count [expr {100.0 * $count / $total}]]
}
puts $report ""
puts $report [format "%-24s %8s %7s" "Vt flavour" "Cells" "Share"]
foreach {flavour count} [lsort -stride 2 -index 0 $flavours] {
  puts $report [format "%-24s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report ""
puts $report [format "%-24s %8d" "All cells" $total]
puts $report [format "%-24s %8.1f um2" "Cell area" $total_area]
puts $report [format "%-24s %8.1f um2" "Scan swap growth" [scan_growth $scan_exclude]]
close $report
puts [exec cat $build/reports/synth_cells.txt]

# SLVT share against the limit
set slvt 0
if {[dict exists $flavours SL]} {
  set slvt [dict get $flavours SL]
}
set share [expr {double($slvt) / $total}]
if {$share > $max_slvt_share} {
  puts "FAIL SLVT share [format %.1f [expr {100 * $share}]]% is over [format %.0f [expr {100 * $max_slvt_share}]]%"
  exit 1
}
puts "PASS SLVT share [format %.1f [expr {100 * $share}]]% (limit [format %.0f [expr {100 * $max_slvt_share}]]%)"
