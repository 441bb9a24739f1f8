# =============================================================================
# fitted_rc.tcl    Wire resistance and capacitance fitted to extraction
# =============================================================================
#
# Generated, do not edit: the last seven lines are the output of
# scripts/rc_fit.py as run by scripts/rc_calibration.tcl on the top's
# detailed route stage database of commit 9527022 (run 7), as
# build/rc_calibration/srs_chest/fitted_rc.tcl (runs/rc_calibration.rst,
# section "The routed top"). The layer lines are fitted against the
# extracted capacitance and resistance of every routed signal net; the
# signal line scales the placement estimate's Steiner length.
#
# Sourced by the top's stage sessions (flow/srs_chest/stage.tcl) after the
# platform's values. On run 7 they take the global route estimate's mean
# error on the 1,000 worst setup endpoints at SS from +33.2 to +10.2 ps
# (optimistic) and the placement estimate's from +52.9 to -18.6 ps.

set_layer_rc -layer M2 -resistance 2.98739e-02 -capacitance 1.71470e-01
set_layer_rc -layer M3 -resistance 3.12867e-02 -capacitance 1.79245e-01
set_layer_rc -layer M4 -resistance 1.77752e-02 -capacitance 2.14387e-01
set_layer_rc -layer M5 -resistance 1.84102e-02 -capacitance 1.93509e-01
set_layer_rc -layer M6 -resistance 1.13834e-02 -capacitance 2.30533e-01
set_layer_rc -layer M7 -resistance 1.17969e-02 -capacitance 2.11052e-01
set_wire_rc -signal -resistance 3.24918e-02 -capacitance 2.25657e-01
