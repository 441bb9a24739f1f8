# =============================================================================
# eco_boundary.tcl    Hold margins at the tiles' boundary for the ECO repair
# =============================================================================
#
# The top times its paths into and out of the tiles with the routed tile's
# Liberty views. The repair can see more hold uncertainty at both sides of
# the boundary:
#   - at the tiles' clock pins (paths into the tiles). The ECO rounds one to
#     seven gave them 40 ps more than the constraints' 8 ps, because the
#     views of that time carried no OCV derate and read their input hold
#     arcs 24 ps (FF) to 45 ps (SS) short of the tile's sign-off
#     (runs/liberty_ports.rst, sections 1 to 3). The views now carry the
#     derate (section 4), and 10_repair.tcl gives these pins the
#     constraints' 8 ps alone;
#   - at the clock pins of the top registers that tile outputs reach. A
#     view's clock to output arc holds one delay, its latest path's, which
#     the top also takes as the earliest: flat timing of sign-off 5 read
#     -4.1 ps at SS and -2.3 ps at FF from tile outputs into top registers,
#     where the repair had seen 10 ps of margin or more.
# Setting uncertainty on a clock pin applies to every hold check captured
# there, so the second margin also covers the registers' other inputs.

# Uncertainty in ps, the constraints' own hold uncertainty included
proc eco_boundary_hold {tile_input_hold tile_output_hold} {
  set_clock_uncertainty -hold $tile_input_hold [get_pins u_tile_*/clk_core]
  set outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
  if {![llength $outputs]} {
    error "eco_boundary: no tile output pins found"
  }
  set clock_pins {}
  set other 0
  set seen [dict create]
  # Every hold endpoint that a path from a tile output reaches, one path each
  set ends [find_timing_paths -from $outputs -path_delay min -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set cell [get_cells -of_objects [$end pin]]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend clock_pins $pin
        set found 1
      }
    }
    if {!$found} {
      incr other
    }
  }
  if {![llength $clock_pins]} {
    error "eco_boundary: no register reached from the tile outputs"
  }
  set_clock_uncertainty -hold $tile_output_hold $clock_pins
  puts [format "eco_boundary: hold uncertainty %.0f ps at %d tile clock pins, %.0f ps at %d register clock pins reached from %d tile outputs (%d other endpoint cells left)" \
          $tile_input_hold [llength [get_pins u_tile_*/clk_core]] $tile_output_hold [llength $clock_pins] \
          [llength $outputs] $other]
}

# The port budgets' input delays count from a reference register's clock
# pin (at_mean_arrival in the constraints). With the slow and the fast
# corner loaded together, the fast corner's reference arrival reads late:
# on the second ECO round's route, m_axis_tready's hold paths started at
# 351.3 ps at FF in the ECO session against 337.0 ps in sign-off, which
# loads one corner, so sign-off read -5.4 ps where the session read
# +8.8 ps (runs/top_route.rst, "Third ECO round"). The repair therefore
# takes the data inputs' minimum delays this many ps earlier than the
# constraints. Uses the constraints' own port lists and references.
proc eco_input_hold {input_hold} {
  foreach name {spectra_inputs estimate_inputs register_inputs core_outside cfg_outside} {
    if {![info exists ::$name]} {
      error "eco_boundary: the constraints did not set $name"
    }
  }
  set delay [expr {-double($input_hold)}]
  set_input_delay {*}$::core_outside -min $delay $::spectra_inputs
  set_input_delay {*}$::core_outside -min $delay $::estimate_inputs
  set_input_delay {*}$::cfg_outside  -min $delay $::register_inputs
  puts [format "eco_boundary: minimum input delay %.0f ps on %d data input ports" \
          $delay [expr {[llength $::spectra_inputs] + [llength $::estimate_inputs] + [llength $::register_inputs]}]]
}
