# =============================================================================
# srs_tile.sdc    Tile constraints, func and shift modes
# =============================================================================

# Times in ps, capacitance in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "srs_tile.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000
} else {
  set period 904
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Shift holds the scan enable high, so every flop takes SI and every
  # clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test_mode high, as the top does for its reset bypass.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional operation holds the scan enable low, so SI and the clock
  # gates' test enable carry no functional path. Shift times them.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation holds test_mode low.
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# West inputs
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# SRAM read data
set_input_delay {*}$outside -max 245 [get_ports {rd_data[*]}]
set_input_delay {*}$outside -min 145 [get_ports {rd_data[*]}]

# Feeder registers at the channel mouth
set feeder_inputs [get_ports {basis_i[*] basis_q[*] sample_valid cand_first cand_last
                              update_mode[*] best_strobe tap_write ring_ptr[*] gain_sel[*]}]
set_input_delay {*}$outside -max 150 $feeder_inputs
set_input_delay {*}$outside -min 25  $feeder_inputs

# Reset and test inputs from across the top
set distant_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $distant_inputs
set_input_delay {*}$outside -min 25  $distant_inputs

# -----------------------------------------------------------------------------
# East outputs
# -----------------------------------------------------------------------------

# Return registers at the SRAM write port
set_output_delay {*}$outside -max 250 [get_ports {wr_data[*] wr_valid}]
set_output_delay {*}$outside -min 0   [get_ports {wr_data[*] wr_valid}]

# Band adder of two tiles, and the solver's tile select
set_output_delay {*}$outside -max 350 [get_ports {tile_sum[*] tile_sum_valid gain_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {tile_sum[*] tile_sum_valid gain_data[*]}]

# Loop monitor and the next scan segment
set_output_delay {*}$outside -max 250 [get_ports {best_ack scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {best_ack scan_out[*]}]
