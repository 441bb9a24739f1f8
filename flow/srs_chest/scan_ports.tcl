# =============================================================================
# scan_ports.tcl    Hold paths of the scan ports for the back end's repair
# =============================================================================
#
# Functional mode false-paths the scan ports, so the flow's repair never
# saw their hold paths, which shift mode times: run 5 missed hold by
# 110.1 ps at SS at sign-off, scan_in[12] to its first flop. After the
# constraints are read, the false paths are taken off and set again for
# setup alone, which belongs to the 10 ns shift clock and the tester's
# 2 ns budgets.
proc scan_port_hold_paths {} {
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
