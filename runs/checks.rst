===============================================================
Run record: clock tree, slew, congestion and flat timing checks
===============================================================

Checks
======

Four own checks cover what the sign-off command leaves to the project. Each
prints PASS and FAIL lines and a last line ``CHECK_<NAME> PASS`` or
``FAIL``, and exits non-zero on a failure. They are run by the targets of
``flow/common/signoff.mk``, which also holds ``make signoff``. The checks
are listed in the following table.

=============================  ================  =======================================================
Script                         Target            Judges
=============================  ================  =======================================================
scripts/check_clock_tree.tcl   check-clock       every register within 30 ps of its clock's mean
                                                 arrival; at the top, SRAM clock pins 50 ps and tile
                                                 clock pins the tile's own insertion delay ahead of
                                                 that mean, each within 30 ps
scripts/check_clock_slew.tcl   check-slew        slew at every clock tree pin against the SDC's
                                                 ``set_max_transition -clock_path``, each corner and
                                                 mode
scripts/check_congestion.tcl   check-congestion  global route overflow by layer, none allowed; map of
                                                 usage over capacity by gcell (text and PNG)
scripts/flat_timing.tcl        check-flat        worst setup and hold slack of paths into, out of and
                                                 between tiles, with each tile's own netlist and SPEF
=============================  ================  =======================================================

The locked limits files set no ``clock_skew_ns`` or ``clock_latency_ns``,
so the clock tree check applies the 30 ps window that sign-off gives port
registers on ASAP7, and says so in its output. Neither SDC sets a clock
path slew limit. The slew check then fails unless ``NO_LIMIT_EXPECTED=1``
is given, which ``signoff.mk`` does through ``CLOCK_SLEW_NO_LIMIT``, so the
measured slews are reported only.

Runs
====

The tile runs used the routed tile of commit 60ca1e6 (``build/srs_tile``,
final stage at 11:20) with the SDC, settings and scripts of that commit,
from an export of it, because the checkout's tile SDC was being edited.
The top's back end was still being built, so its runs below are on its
placed database and its first clock tree. The tile runs are given in the
following table.

=============================  ==============================================  ======  ==========================================
Check                          Input                                           Result  Figures
=============================  ==============================================  ======  ==========================================
clock tree, SS                 tile final.odb, final.spef                      PASS    mean 227.1 ps, 214.4 to 243.8, skew 29.4
clock tree, FF                 same                                            PASS    mean 139.5 ps, skew 22.9
clock tree, bad                8 BUFx2 planted ahead of the latest register    FAIL    latest 423.3 ps, 196.1 ps from the mean
clock slew, 3 corners x 2      tile, ``NO_LIMIT_EXPECTED=1``                   PASS    worst 46.7 (SS), 42.6 (TT), 43.2 ps (FF)
clock slew, bad                tile SDC as it is, no limit allowed             FAIL    ``FAIL  limit clk_core``
clock slew, bad                tile SDC with a 20 ps clock path limit          FAIL    952 of 5,956 pins over
congestion                     tile 9_grt.odb, adjustment 0.25                 PASS    overflow 0, worst gcell 96.4%
congestion, bad                same, adjustment 0.95, 2 iterations             FAIL    overflow 131,405
flat timing, bad               one tile behind registers on the clock root     FAIL    hold top to tile -120.1 ps (FF)
flat timing, bad               top netlist missing                             FAIL    ``TOP_NETLIST ... does not exist``
=============================  ==============================================  ======  ==========================================

Every bad run is in ``check-bad-inputs-2``, which passed as a whole.

On the database of an earlier sign-off run of the tile, the clock tree
check gives a mean of 243.2 ps and a skew of 26.0 ps,
against sign-off's own 248.1 ps (``clock_latency_ns``) and 28.8 ps
(``clock_skew_ns``). The two count the registers in slightly different ways.
The slew check reads every pin of the tree, buffer inputs included, so its
worst is higher than sign-off's register clock pin slew (19.7 ps at TT).

The global route of the tile was repeated in memory, because the database
keeps the guides but not the router's capacities and usage. It reproduces
the flow's own report at ``9_grt``::

    Total           875106        224176           25.62%             0 /  0 /  0

The wrapper of the flat timing check puts a register at every tile pin and
loops ``best_ack`` back into ``best_strobe``. Its registers sit on the clock
port, while the tile's registers are about 146 ps behind it at FF, so every
register-to-tile path fails hold::

    hold   top to tile        -120.1  in_reg_rd_data_1/QN -> u_tile_0/lane[0].u_lane/sample_1[1]$_DFF_P_/D
    hold   tile to top         147.8  u_tile_0/tile_sum[27]$_DFF_P_/QN -> out_reg_tile_sum_27/D
    hold   tile to tile         68.9  u_tile_0/best_ack$_SDFF_PN0_/QN -> u_tile_0/antenna[2].u_regs/best_strobe_1$_DFF_P_/D

This is the case that the early tile clock of the top avoids, so the
wrapper serves as the check's bad input.

The congestion check was also run on the placed top (``7_dpl``, before its
clock tree) with the adjustment of 0.25 that the top's settings now carry.
The router needed 45 minutes and all 50 overflow iterations, and left an
overflow of 110 in 64 gcells, every one within x = 232 to 249 um and
y = 240 to 243 um, at the north end of the channel between the third and
fourth north tiles, where it meets the north band::

    FAIL  overflow           total 110 over 7 layers {M2 12} {M3 65} {M4 5} {M5 14} {M6 2} {M7 12}
      111.1%  (234.80, 242.20)

This is no sign-off figure, since the clock tree and the repairs are still
to come, but it shows where the top's route is tight.

The top's first clock tree (``8_cts``, from the top's stage scripts still
in work, parasitics estimated from placement, SS) was checked against the
tile's insertion delay of 227.1 ps. It fails by small margins, as listed
in the following table.

=====================  ===============================  =========================
Sinks                  Measured                         Intended
=====================  ===============================  =========================
clk_core registers     mean 358.8 ps, skew 50.0 ps,     within 30 ps of the mean
                       furthest 30.2 ps from the mean
tile clock pins        196.8 to 226.0 ps ahead          227.1 ps ahead, +- 30 ps
                       (tiles 6 and 7 over)
SRAM clock pins        32.9 ps ahead to 20.4 ps behind  50 ps ahead, +- 30 ps
                       (12 of 32 pins over)
clk_cfg registers      mean 58.4 ps, skew 0.1 ps        within 30 ps of the mean
=====================  ===============================  =========================

Problems on the way
===================

The congestion map of OpenROAD is filled only in a GUI session, so the
check runs as ``openroad -gui`` on the offscreen display. The GUI's
``exit`` drops the status, so the script ends through ``exit`` in a child
interpreter, which keeps it. A Tcl error in a GUI session waits for input,
so the target has a time-out. With the 0.95 adjustment the router spent
15 minutes in its overflow iterations without finishing, so the bad run
limits them to two.

OpenSTA cannot link a design a second time under another top, so the flat
check reads the tile's ports from its netlist's declarations to write the
wrapper, and links once. Linked the other way, the tile was a black box
and no path was found.

Coverage
========

Coverage of both levels was run with ``--only coverage``. The tile misses
the four saturation arms of the lane's correlation and magnitude, which no
pass of 64 samples reaches. The top misses those, the unused phase arm of
the solver, the sequencer waiting for the solver to take a record, and the
reset synchronizer's test mode bypass. The last two are reachable and got
two new bench runs, and the unreachable ones exclusions with their
reasons. These are proposed edits of the sign-off configurations, the top
bench and one line of the solver, tried on exports of commits 60ca1e6 and
f640b9a with the same results. The saturation arms are unreachable
because a pass adds 64 products of at most 2^25 each, so the accumulator
stays within 2^31 and rounds to at most 2^22 (correlation, 24 bits) and
2^14 (magnitude, 16 bits). The branch coverage before and after is given
in the following table.

=========  ===================================  ====================================================
Level      Before                               With the proposed exclusions and bench runs
=========  ===================================  ====================================================
srs_tile   87.5% (28 of 32), open               pass, 8 points left out in srs_lane
srs_chest  pass, 7 items uncovered              pass, nothing uncovered, with 12 bench runs
=========  ===================================  ====================================================

Not run
=======

No check has judged the routed top, which has no route or final database
yet, and the top's clock tree was judged on estimated parasitics at SS
only. ``make signoff``, the sign-off targets and ``check-flat`` on the top
were not run, and the flat timing check has run only on the wrapper of one
tile. The bench runs proposed for coverage were not run through gatesim or
mutants.
