# =============================================================================
# 10_hold.tcl    Hold by threshold voltage swaps on the capture side of the
#                routed top, with no wire changed
# =============================================================================
#
# 10_vt's swaps (10_eco_6.tcl) slow the launching register and the logic of
# a hold path. On the extraction of 10_reroute's route they left three
# endpoints under zero at FF (runs/top_route.rst, section "Run 16"), whose
# cells on the data side are already at the slowest threshold voltage:
#   - u_wport_7/write_mask_b[16] (SI, scan shift), -10.9 ps: the launching
#     register, write_mask_a[48], is on tap_south_3's branch and the
#     capturing register on tap_south_2's, whose leaf comes 66 ps later
#     through three clock delay buffers that 10_repair inserted
#     (eco_clock_balance25507, 25794, 25795);
#   - u_tile_0's gain_sel[1] and basis_i[17], -5.5 and -4.6 ps: the tile's
#     derated hold arcs (127.9 ps) against its clock link, whose first
#     delay buffer (u_tile_0_clock_delay25962) takes a 138 ps ramp from
#     the 46 ps wire behind wire20863.
# The swaps below move those capturing clocks earlier and make the
# capturing register slower, each to a master of the same size and pin
# shapes, so every wire still lands on its pin. A trial on the final
# stage's extraction of 10_vt read hold +2.2 ps at FF and +6.5 ps at SS,
# and setup +10.0 ps at SS, unchanged. The final stage takes this database
# (TOP_ROUTED=10_hold, the default).
#
# A first version of this stage placed 16 hold buffers and routed their
# 32 nets on the kept wires; its detailed route read 1,429 to 2,782
# markers over three attempts and was not used (runs/top_route.rst).

source flow/srs_chest/stage.tcl
source flow/common/reports.tcl
source flow/srs_chest/scan_ports.tcl
source flow/srs_chest/eco_names.tcl
source flow/srs_chest/eco_round.tcl
source flow/srs_chest/eco_vt.tcl

set stage 10_hold
set build $::env(BUILD_DIR)
set input $build/10_vt.odb
set work  $build/hold
file mkdir $work

# Cell, direction and number of threshold voltage steps, with the reason
set hold_swaps {
  {{u_wport_7/write_mask_b\[16\]$_DFF_P_} slower 1}
  {eco_clock_balance25507 faster 2}
  {eco_clock_balance25794 faster 2}
  {eco_clock_balance25795 faster 2}
  {u_tile_0_clock_delay25962 faster 1}
}
# The capturing register of the scan path: its SI hold time is 1.9 ps
# shorter at FF on regular threshold voltage (trial above). The three delay
# buffers: tap_south_2's leaf 13 clock, 30 registers, each buffer 2 to 3 ps
# earlier at FF on super-low threshold voltage. The tile's delay buffer:
# u_tile_0's clock pin 9.5 ps earlier at FF on low threshold voltage.

set ::clock_tree_built 1
open_top_corners $input {slow fast}
scan_port_hold_paths
set_propagated_clock [all_clocks]
set spef [eco_read_route_parasitics $input $work]
report_routed $build/reports/${stage}_before
puts [format "%s: before, hold %.1f ps, setup %.1f ps at SS" $stage [worst_hold] [worst_setup]]

set block [ord::get_db_block]
foreach swap $hold_swaps {
  lassign $swap name step count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$stage: cell $name is not in the database"
  }
  for {set i 0} {$i < $count} {incr i} {
    set old [$inst getMaster]
    set new [vt_faster $old $step]
    if {$new eq "NULL" || ![same_footprint $old $new]} {
      error "$stage: $name has no $step master of the same footprint as [$old getName]"
    }
    $inst swapMaster $new
    puts "$stage: swapped $name [$old getName] [$new getName]"
  }
}
puts [format "%s: after, hold %.1f ps, setup %.1f ps at SS" $stage [worst_hold] [worst_setup]]

report_routed $build/reports/${stage}_swapped
save_stage $build/$stage.odb
