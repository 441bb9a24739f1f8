# =============================================================================
# rc_calibration.tcl    Wire estimates against extraction, fit by layer
# =============================================================================

source flow/common/platform.tcl

set level  $::env(RC_LEVEL)
set input  $::env(RC_INPUT)
set output $::env(RC_OUT)
set endpoint_count 1000
if {[info exists ::env(RC_ENDPOINTS)]} {
  set endpoint_count $::env(RC_ENDPOINTS)
}
foreach file [list $input flow/$level/settings.tcl scripts/rc_fit.py] {
  if {![file exists $file]} {
    error "rc_calibration: no $file"
  }
}
file mkdir $output

# -----------------------------------------------------------------------------
# Session as the stages open it, slow corner
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$level eq "srs_chest"} {
  source flow/srs_chest/stage.tcl
  source flow/srs_chest/eco_names.tcl
  open_top_corners $input {slow}
  escape_clone_names
  separate_net_names
} else {
  source flow/$level/settings.tcl
  open_stage $input $sdc_file
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Routed wire by layer
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
set clock_nets [open $output/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets
if {$routed == 0} {
  error "rc_calibration: no routed signal net in $input"
}
puts "rc_calibration: $routed routed nets"
write_def $output/routed.def

# -----------------------------------------------------------------------------
# Extraction, as the ECO stage and sign-off
# -----------------------------------------------------------------------------

# Extraction rewrites the wires of this session's database, which is never
# saved; the estimates below read the guides and the placement only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $output/extracted.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $output/extracted.spef
}

set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                    -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [get_property $path_end endpoint]
}
set endpoints [lrange $endpoints 0 [expr {$endpoint_count - 1}]]
if {![llength $endpoints]} {
  error "rc_calibration: no setup endpoint in $input"
}

# Slack of each endpoint, with its start point, one line each
proc write_slacks {endpoints file} {
  set count 0
  set report [open $file w]
  foreach path_end [find_timing_paths -path_delay max -to $endpoints -endpoint_path_count 1 \
                      -group_path_count [llength $endpoints] -unique_paths_to_endpoint] {
    puts $report [format "%s\t%.2f\t%s" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
    incr count
  }
  close $report
  if {$count == 0} {
    error "rc_calibration: no path to the endpoints in $file"
  }
  puts "rc_calibration: $count endpoints in $file"
}

write_slacks $endpoints $output/slack_extracted.txt

# -----------------------------------------------------------------------------
# Estimates with the flow's values
# -----------------------------------------------------------------------------

estimate_parasitics -placement -spef_file $output/placement.spef
write_slacks $endpoints $output/slack_placement.txt
estimate_parasitics -global_routing -spef_file $output/global_route.spef
write_slacks $endpoints $output/slack_global_route.txt

set fit_script $output/fitted_rc.tcl
exec python3 scripts/rc_fit.py nets --extracted $output/extracted.spef \
  --routed-def $output/routed.def --clock-nets $output/clock_nets.txt \
  --state placement=$output/placement.spef --state global_route=$output/global_route.spef \
  --platform $platform_dir/setRC.tcl --fit $fit_script --report $output/nets.txt >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Estimates with the fitted values
# -----------------------------------------------------------------------------

# The clock estimate follows M5 as in the stages, so it is set again after
# the fitted layers.
source $fit_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing -spef_file $output/global_route_fitted.spef
write_slacks $endpoints $output/slack_global_route_fitted.txt
estimate_parasitics -placement -spef_file $output/placement_fitted.spef
write_slacks $endpoints $output/slack_placement_fitted.txt

exec python3 scripts/rc_fit.py nets --extracted $output/extracted.spef \
  --routed-def $output/routed.def --clock-nets $output/clock_nets.txt \
  --state placement_fitted=$output/placement_fitted.spef \
  --state global_route_fitted=$output/global_route_fitted.spef \
  --report $output/nets_fitted.txt >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Slack table
# -----------------------------------------------------------------------------

exec python3 scripts/rc_fit.py slack --extracted $output/slack_extracted.txt \
  --state global_route=$output/slack_global_route.txt \
  --state placement=$output/slack_placement.txt \
  --state global_route_fitted=$output/slack_global_route_fitted.txt \
  --state placement_fitted=$output/slack_placement_fitted.txt \
  --report $output/slack.txt >@ stdout 2>@ stderr
puts "rc_calibration: reports in $output"
