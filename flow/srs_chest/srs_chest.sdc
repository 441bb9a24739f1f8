# =============================================================================
# srs_chest.sdc    Top constraints, func and shift modes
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
  error "srs_chest.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives the 100 MHz shift clock on both clock ports
if {$mode eq "func"} {
  set core_period 904
  set cfg_period  4000
} else {
  set core_period 10000
  set cfg_period  10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files come with a typical view only, so they take twice the
# margin at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The tile's Liberty views carry the tile's own derate: each arc reads as
# the tile's sign-off times it at the late side (scripts/views_derate.tcl).
# Its delay arcs therefore take no late derate here, and an early derate of
# 0.95 / 1.05, which turns the tile's late delay into its early one, since
# the tile's sign-off derates every cell and net inside it alike. Its check
# arcs take none here, as no -cell_check derate is set.
set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay [get_lib_cells */srs_tile]
set_timing_derate -late  1.00                 -cell_delay [get_lib_cells */srs_tile]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

set test_ports [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
  # Functional mode ties both test pins low, so the flops take D and the
  # reset synchronizers drive the resets.
  set_case_analysis 0 $test_ports
} else {
  # Shift holds both test pins high, so every flop takes SI, every clock
  # gate passes the clock and the resets bypass their synchronizers.
  set_case_analysis 1 $test_ports
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# Spectra stream, west
set spectra_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set spectra_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -max 405 $spectra_inputs
set_input_delay  {*}$core_outside -min 0   $spectra_inputs
set_output_delay {*}$core_outside -max 405 $spectra_outputs
set_output_delay {*}$core_outside -min 0   $spectra_outputs

# Estimate stream, east
set estimate_inputs  [get_ports m_axis_tready]
set estimate_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_outside -max 360 $estimate_inputs
set_input_delay  {*}$core_outside -min 0   $estimate_inputs
set_output_delay {*}$core_outside -max 360 $estimate_outputs
set_output_delay {*}$core_outside -min 0   $estimate_outputs

# Register port, south
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2000 $register_inputs
set_input_delay  {*}$cfg_outside -min 0    $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0    $register_outputs

# Scan chains, south: 0 to 15 on clk_core, 16 on clk_cfg
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_outside  -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[16]}]

# -----------------------------------------------------------------------------
# Mode exceptions
# -----------------------------------------------------------------------------

set functional_inputs  [concat $spectra_inputs $estimate_inputs $register_inputs]
set functional_outputs [concat $spectra_outputs $estimate_outputs $register_outputs]
if {$mode eq "func"} {
  # With scan_en low the scan pins reach only the flops' SI inputs, which
  # functional mode never selects.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
} else {
  # With scan_en high no flop takes D, so the stream and register ports carry
  # nothing that the tester captures or compares while shifting.
  set_false_path -from $functional_inputs
  set_false_path -to   $functional_outputs
}

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# -----------------------------------------------------------------------------

# Request and acknowledge cross as levels into two-stage synchronizers, and
# the held bus and read data change with them. The core samples the held
# bus two core periods (1,808 ps in func) after its request reaches the
# first stage. The port takes the read data three clk_cfg periods (12,000
# ps in func) after the acknowledge reaches its first stage: two
# synchronizer stages and the core_ack register (rtl/srs_cfg_port.sv). The
# bounds use two thirds and one third of those margins, and leave the rest
# for the skew between the clock trees, which -ignore_clock_latency drops.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both reset pins are asynchronous. They clear the synchronizers at once and
# gate the stream and register handshakes, and a bound of one core period
# keeps their release inside the cycle that the synchronizers resolve.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay $core_period -from $reset_ports
# The release is resynchronized, so no hold relation exists at the pins
set_false_path -hold -from $reset_ports
