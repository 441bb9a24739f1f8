=============================================
Run record: wire estimates against extraction
=============================================

1. Run
======

The repair before detailed routing works on estimated parasitics, and on
the top those estimates read over 100 ps better than extraction on the
same paths (the run record of the top clock tree and route, section
"Run 5", -14.7 ps estimated against -139.6 ps extracted). ``scripts/rc_calibration.tcl`` (commit 53188d0, with
``scripts/rc_fit.py``) measures the estimates net by net against
extraction on a routed database and fits new wire values by layer. It was
run on the routed tile of the rebuild in the main worktree
(``build/srs_tile/10_drt.odb``, flow scripts of 097256c) on two threads
in 1 minute 15 seconds::

    RC_LEVEL=srs_tile RC_INPUT=build/srs_tile/10_drt.odb \
    RC_OUT=build/rc_calibration/srs_tile \
      openroad -no_init -no_splash -threads 2 -exit scripts/rc_calibration.tcl

The session is opened as the stages open it at the slow corner: the
stage's SDC, the platform's ``setRC.tcl``, clock wires estimated from M5
and propagated clocks (``RC_LEVEL=srs_chest`` opens the top with
``open_top_corners`` and escapes the cloned gate names, as the ECO stage
does). The routed length of each of the 30,988 signal nets is read by
layer from a DEF written in the session. The parasitics are then
extracted with the ECO stage's rules and corner (``rcx_patterns.rules``,
model index 0), which sign-off also uses on this kit, and the 1,000 worst
setup endpoints are taken from that timing. Both estimates of the flow
follow, each with its SPEF: ``-placement`` and ``-global_routing`` from
the guides that the database holds. The fit is sourced, and both
estimates are made again.

The extracted worst setup slack is +27.9 ps, the figure of the tile's
sign-off.

2. Parasitics by net
====================

Sums and per-net ratios of estimated over extracted parasitics are given
in the following table, for the 4,802 signal nets of 5 um or more
(clock nets left out).

======================  ==========  ==========  =========  =========  =====  =====
Estimate                C est/ext   R est/ext   C median   R median   C p90  R p90
======================  ==========  ==========  =========  =========  =====  =====
placement, flow         1.039       0.671       1.013      0.634      1.226  0.951
global route, flow      1.185       1.143       1.154      1.114      1.473  1.305
placement, fitted       1.000       1.000       0.975      0.933      1.180  1.469
global route, fitted    1.140       0.969       1.122      0.953      1.400  1.131
======================  ==========  ==========  =========  =========  =====  =====

On the tile the global route estimate is high: 18.5% more capacitance
and 14.3% more resistance than extraction. The placement estimate's
capacitance is close, but its resistance is a third low, since the
extracted resistance holds the vias (127,009 of them), which the Steiner
estimate does not see.

3. Fit by layer
===============

The fitted values are given in the following table against the flow's,
R in kohm/um and C in fF/um. They come from least squares over every net
of 5 um or more (C against the routed length by layer, R against the
length by layer and the via count). The last columns check them on the
nets that lie to 90% or more on one layer.

=====  =========  =====  =======  =======  =====  ======  ======  =====  =====  =======  ======
Layer  Wire (um)  Share  R fit    R flow   Ratio  C fit   C flow  Ratio  Nets   R        C
=====  =========  =====  =======  =======  =====  ======  ======  =====  =====  =======  ======
M2     16,197     20.5%  0.03008  0.04623  0.65   0.1743  0.1845  0.94   19     0.02986  0.1737
M3     42,282     53.6%  0.03127  0.03633  0.86   0.1595  0.1540  1.04   536    0.03113  0.1586
M4     14,371     18.2%  0.01784  0.02031  0.88   0.1551  0.1894  0.82   160    0.01855  0.1523
M5     5,921      7.5%   0.01844  0.01930  0.96   0.1436  0.1716  0.84   97     0.01873  0.1452
=====  =========  =====  =======  =======  =====  ======  ======  =====  =====  =======  ======

The via resistance fits at 17.6 ohm a via, against the platform's 17.2
ohm for V1 to V3 and 11.8 ohm for V4. The fitted resistances lie within
3% of the extraction rules' own values at minimum width (M2
0.02971, M3 0.03129, M4 0.01804, M5 0.01899 kohm/um), which checks the
fit. M6 holds 65 um of the tile's 121,062 um and M7 none, so neither is
fitted here.

For the placement estimate, the Steiner length of the same nets is
75,813 um against 78,833 um routed (1.040). With that, the fitted
``set_wire_rc -signal`` values are R 0.05146 kohm/um (flow 0.03232) and
C 0.1669 fF/um (flow 0.1733). The estimate's resistance also holds
512 kohm that does not scale with the length, which the fit keeps.

After the fit, the global route estimate still carries 14% more
capacitance than extraction. Since the layer values now match the routed
wires, the excess lies in the global route's own wires, which are longer
or sit on other layers than the detailed route's. The global route's
length by layer was not read (``report_wire_length -net`` finds only
3,585 of the tile's nets, those without hierarchy in their names).

4. Slack
========

Estimated against extracted slack of the 1,000 worst setup endpoints at
the slow corner is given in the following table. The difference is
estimated minus extracted, so a positive value is an optimistic
estimate.

======================  =========  =========  =========  ==========  ========
Estimate                Mean (ps)  Max (ps)   Min (ps)   Over 20 ps  WNS (ps)
======================  =========  =========  =========  ==========  ========
extracted               --         --         --         --          +27.9
global route, flow      -21.9      +0.8       -49.7      0           +10.9
placement, flow         -1.1       +24.6      -36.4      15          +34.7
global route, fitted    -15.1      +21.0      -36.8      1           +15.4
placement, fitted       -0.3       +15.3      -43.6      0           +33.1
======================  =========  =========  =========  ==========  ========

The worst extracted paths read as follows (slack in ps; the report
``build/rc_calibration/srs_tile/slack.txt`` lists them)::

    Extracted global_route  placement  global_route  placement   Start -> end
                                       fitted        fitted
        27.9        12.9       36.2        17.8        36.6  lane[0].u_lane/basis_qq_1[5]$_DFF_P_/QN -> lane[0].u_lane/high_qq_2[15]$_DFF_P_/D
        30.7        11.5       35.0        15.4        36.1  lane[1].u_lane/fold_q_5[4]$_DFF_P__clone_1/QN -> lane[1].u_lane/square_low_q_6[21]$_DFF_P_/D
        31.2        17.7       44.0        23.0        45.2  lane[1].u_lane/slot_gain[3]$_DFF_P_/QN -> lane[1].u_lane/low_iq_2[19]$_DFF_P_/D

On the tile, the global route estimate is pessimistic: no endpoint reads
more than 0.8 ps better than extraction, and the mean is 21.9 ps worse.
The fit takes a third of that away. The top's finding, an estimate
optimistic by over 100 ps, cannot come from these layers' values, which
all err the other way on the tile. The top's long nets run on M5 to M7,
and M6 and M7 are not fitted here.

5. Proposed values
==================

From the tile, the lines for ``flow/common/platform.tcl``, after the
platform's ``setRC.tcl`` in ``open_stage`` and ``open_stage_corners``,
would be::

    set_layer_rc -layer M2 -resistance 3.00751e-02 -capacitance 1.74280e-01
    set_layer_rc -layer M3 -resistance 3.12682e-02 -capacitance 1.59489e-01
    set_layer_rc -layer M4 -resistance 1.78445e-02 -capacitance 1.55064e-01
    set_layer_rc -layer M5 -resistance 1.84440e-02 -capacitance 1.43598e-01
    set_wire_rc -signal -resistance 5.14564e-02 -capacitance 1.66863e-01

They are not applied. M6 and M7 keep the platform's values until the
study has run on the routed top, whose fit decides the top's lines.

6. Failures and what was not run
================================

The study stops on a missing input and on an empty result. Run on a file
that does not exist, and on the tile's ``9_grt.odb``, which has guides but
no routed wire, it ended with exit code 1::

    Error: rc_calibration.tcl, 18 rc_calibration: no /work/main/build/srs_tile/10_drt_missing.odb
    Error: rc_calibration.tcl, 56 rc_calibration: no routed signal net in /work/main/build/srs_tile/9_grt.odb

The helper stops on an input it cannot read (an empty slack file gave
``FAIL  /tmp/rc/empty.txt: no endpoint``, exit code 1).

Not run: hold and the fast corner; the clock nets, which stay out of the fit (their
estimate takes M5's values); a fit of M1, M6 and M7. The global route's
own length by layer was not compared with the detailed route's.

7. The routed top
=================

The study then ran on the top's detailed route stage of commit 9527022
(``build/srs_chest/10_drt.odb``, 69 markers, no ECO stage), on two
threads::

    RC_LEVEL=srs_chest RC_INPUT=build/srs_chest/10_drt.odb RC_OUT=build/rc_calibration/srs_chest \
    BUILD_DIR=build/srs_chest TILE_ROUTED_VIEWS=build/srs_tile/views DONT_USE_CELLS='...' \
      openroad -no_init -no_splash -threads 2 -exit scripts/rc_calibration.tcl

On the top the estimates are optimistic, as the finding said, and the
capacitance is the cause: the global route estimate carries 0.869 of the
extracted capacitance and the placement estimate 0.768, while resistance
is within 8%. The fit by layer is given in the following table (R in
kohm/um, C in fF/um).

=====  =========  =======  =======  ======  ======  ======
Layer  Wire (um)  R fit    R flow   C fit   C flow  C/flow
=====  =========  =======  =======  ======  ======  ======
M2     93,592     0.02987  0.04623  0.1715  0.1845  0.93
M3     180,690    0.03129  0.03633  0.1792  0.1540  1.16
M4     206,178    0.01778  0.02031  0.2144  0.1894  1.13
M5     106,747    0.01841  0.01930  0.1935  0.1716  1.13
M6     131,110    0.01138  0.01186  0.2305  0.1761  1.31
M7     81,528     0.01180  0.01253  0.2111  0.1470  1.44
=====  =========  =======  =======  ======  ======  ======

The top's M6 and M7 carry the long nets between the bands and the
channels, with neighbours on both sides, which the platform's values do
not count. The 1,000 worst setup endpoints at SS compare as follows
(estimated less extracted slack; positive is optimistic).

===================  ==========  =========  ==========  =================
Estimate             Mean (ps)   Max (ps)   Over 20 ps  WNS est / ext
===================  ==========  =========  ==========  =================
Global route         +33.2       +173.3     736         -17.3 / -137.9
Placement            +52.9       +182.5     887         -92.7 / -137.9
Global route, fit    +10.2       +153.8     280         -59.2 / -137.9
Placement, fit       -18.6       +111.3     57          -206.1 / -137.9
===================  ==========  =========  ==========  =================

The endpoints furthest from extraction are tile outputs into top
registers (``u_tile_7/gain_data`` into ``tap_data``, ``u_tile_3/tile_sum``
into ``u_argmax/band_sum``), whose long nets the global route estimates
short. The study's extracted WNS (-137.9 ps) is not the final stage's
(-62.0 ps at SS on the same route, ``runs/top_route.rst``); the two
sessions differ in how they read the tile's views and constraints, and
the cause was not found. The fitted lines for the top
(``build/rc_calibration/srs_chest/fitted_rc.tcl``)::

    set_layer_rc -layer M2 -resistance 2.98739e-02 -capacitance 1.71470e-01
    set_layer_rc -layer M3 -resistance 3.12867e-02 -capacitance 1.79245e-01
    set_layer_rc -layer M4 -resistance 1.77752e-02 -capacitance 2.14387e-01
    set_layer_rc -layer M5 -resistance 1.84102e-02 -capacitance 1.93509e-01
    set_layer_rc -layer M6 -resistance 1.13834e-02 -capacitance 2.30533e-01
    set_layer_rc -layer M7 -resistance 1.17969e-02 -capacitance 2.11052e-01
    set_wire_rc -signal -resistance 3.24918e-02 -capacitance 2.25657e-01

Run 8 put them in every top stage session (commits 7d9d660 to 4ca9318),
first all of them and then the placement line alone. Both attempts were
stopped at the global route stage, whose estimate read the clock tree far
slower than run 7's (``runs/top_route.rst``, section "Run 8"), for a cause
that was not found, so the fit is not in the flow and the finding stays
open.

The study's extraction read the clock tree without the wires of the
trunk, tap, lead and balance nets, whose names equal their buffers' names
(STA-1652, ``runs/top_clock.rst``, section "Balance on extracted
parasitics"). That changes every endpoint's clock arrival and is the
likely cause of the difference between the study's extracted WNS and the
final stage's. The names are now separated before the study's extraction
too. The study has not been run again since.
