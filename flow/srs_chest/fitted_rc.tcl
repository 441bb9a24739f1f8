# =============================================================================
# fitted_rc.tcl    Placement wire estimate fitted to extraction
# =============================================================================
#
# Generated, do not edit: the line below is the placement line of the output
# of scripts/rc_fit.py as run by scripts/rc_calibration.tcl on the top's
# detailed route stage database of commit 9527022 (run 7), in
# build/rc_calibration/srs_chest/fitted_rc.tcl (runs/rc_calibration.rst,
# section "The routed top"). On run 7 it takes the placement estimate's mean
# error on the 1,000 worst setup endpoints at SS from +52.9 to -18.6 ps.
#
# The fit's layer lines are not applied. With them, run 8's global route
# estimate read the clock tree far slower than extraction (insertion 715 ps
# and clock pin slew 161 ps, where the platform's layer values read 533.7 ps
# and 67.3 ps on run 7 and extraction 549.7 ps and 59.3 ps), since the fit
# comes from signal nets. The global route stage keeps the platform's layer
# values and a setup margin for their error (settings: route_setup_margin).

set_wire_rc -signal -resistance 3.24918e-02 -capacitance 2.25657e-01
