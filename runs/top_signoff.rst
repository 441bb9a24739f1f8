==========================
Run record: top sign-off 1
==========================

Run
===

The routed top of commit 676bdf5 (route of af64334: strips blocked,
detailed route stopped after 8 iterations with 2,046 markers; final
stage with the register file clock nets renamed) was signed off as a
whole::

    make signoff-top SIGNOFF_FLAGS=--record

which runs ``signoff run signoff/srs_chest.toml --record -j 8 --out
build/signoff_run/srs_chest``, with the routed tile as a hardened macro
(its views of ``tile route 3`` and its own whole run of f640b9a). The
tile itself was not built or signed off again: its inputs are unchanged
since f640b9a.

Then, after the ``[[inserted]]`` entry held the tiles' scan inputs low
for the functional comparison (see below), ``rtl`` and ``equiv`` were run
again on the same layout::

    signoff run signoff/srs_chest.toml --only rtl,equiv --out build/signoff_rtl_top

Results
=======

The whole run's checks are given in the following table, in the order
they ended. Figures are the command's.

=============  ======  ==============================================================
Check          Result  Figure or first failing item
=============  ======  ==============================================================
lock           pass    2 of 2
size           pass    2 of 2
design         pass    14 of 14
structure      pass    6 of 6
bench          pass    16 of 16
crossings      pass    6 of 6 (entries added at 676bdf5)
coverage       pass    3 of 3
grid           pass
placement      pass
equiv          fail    32 of 3,896 macro inputs differ: the tiles' scan inputs (1)
gatesim        pass
parasitics     pass
electrical     fail    slew: 558 pins over 320 ps at SS, 253 at TT, 405 at FF, in func
                       and shift; worst ``wire18602/A`` at 620 ps
slack          fail    setup -213.4 ps at SS (898 of 20,338 endpoints, -43.4 ns);
                       hold -56.8 ps SS, -66.4 ps TT, -83.3 ps FF (423 endpoints)
corners        pass    11 of 11
macros         pass    11 of 11
power          pass    4 of 4
lvs            fail    125 shorts (metal and vias traced to pins; no device deck)
exceptions     pass    3 of 3
clocks         fail    port register skew 66.6 ps at SS against 45.2 (143 of 230 port
                       registers over), 56.6 TT, 51.4 FF; clock pin slew 87.0 ps at
                       TT on 2 pins against 60
constrained    pass    19 of 19
sdc            pass    21 of 21
ir             pass    2 of 2
rtl            fail    the same tile scan inputs, and 4,552 registers downstream (1)
routing        fail    4 of 38: the router's markers by rule, M2 to M6 and V2 to V6
mutants        pass    2 of 2
drc            fail    16 of 19 rules, in 192 of the die's 957 windows (the deck's
                       sample): 245 markers in 11 spacing, bend and cut rules on M4
                       to M7 and V3 at the channel mouths and in the north band, 4
                       more rules only in report.json; 369 of
                       M6.W.2 (M6 wider than 640 nm) at x = 264 um, y = 253 to 262
                       um, cause not read
levels         open    the tile's own report is OPEN (its pending ``tool:`` row)
goals          open    bench_port_cycles 25,515 against the locked 14,000 (pending)
frozen,        n/a     nothing frozen; no rebuilt view; the kit has no antenna
rebuilt,               rules; no own faults; figures written to runs/signoff.csv
antenna,
faults,
record
=============  ======  ==============================================================

The verdict was ``SIGNOFF FAIL srs_chest (not signed off): 19 passed;
failed: equiv, rtl, routing, drc, lvs, slack, clocks, electrical; open:
levels, goals``. The run took 37.5 minutes on eight jobs.

(1) The RTL ties the tiles' scan inputs low, and the layout drives them
from the chains. Holding them low for the comparison (``hold`` of the
``[[inserted]]`` entry) makes both checks pass on the same layout:
``equiv`` 6 of 6, ``rtl`` 6 of its 6 items, the seventh failing only
because the pending row written for it had nothing left under it (the row
was removed).

Flat timing
===========

``make check-flat`` (``scripts/flat_timing.tcl``, the top's and the
tile's final netlists and parasitics, one corner a session) gave at SS::

    PASS  setup top to tile          163.9 ps
    PASS  setup sram to tile         329.6 ps
    PASS  setup tile to tile         332.9 ps
    FAIL  setup tile to top          -117.5 ps, u_tile_0/tile_sum[0] -> u_argmax/band_sum[21]
    PASS  hold top to tile           6.8 ps
    PASS  hold sram to tile          83.2 ps
    PASS  hold tile to tile          298.0 ps
    PASS  hold tile to top           49.1 ps
    overall worst setup -213.4 ps, hold -56.8 ps

and at FF (``make check-flat CHECK_CORNERS=FF``, run apart because the
SS failure ends the make loop)::

    PASS  setup top to tile          383.3 ps
    PASS  setup sram to tile         429.5 ps
    PASS  setup tile to tile         582.6 ps
    PASS  setup tile to top          288.8 ps
    FAIL  hold top to tile           -35.9 ps, u_feeder_0/tile_basis_i[19] -> u_tile_0/lane[1].u_lane/basis_qi_1[9]
    PASS  hold sram to tile          84.9 ps
    PASS  hold tile to tile          164.0 ps
    PASS  hold tile to top           9.9 ps
    overall worst setup +145.6 ps, hold -83.3 ps

The residual loop (tile to register file through top routing, then
register file to tile) holds: +49.1 ps of hold into the write port at SS,
and its return from the register files keeps +329.6 ps of setup at SS and
+84.9 ps of hold at FF. The worst setup across a tile boundary is the
tile sums into the argmax tree (-117.5 ps at SS), and the worst hold the
feeders' basis into the tiles at FF (-35.9 ps), where the tile's clock
pin arrives early by its insertion delay.

Own checks on the routed top
============================

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
fanout (R7)            pass    0 of 8,267 registers over 16, worst 16; macros and
                               resets 0 over
scan shift (R6)        pass    4 tile chains of 1,047 and 17 top chains, every
                               chain shifted on the routed netlists
clock tree, SS         fail    registers: skew 251.5 ps, furthest 140.6 ps from the
                               mean 553.3 ps; register file pins up to 118.7 ps off
                               (16 of 32 over 30); tile pins pass (worst 23.0 ps)
register clones        fail    7 of 1,211 clones clocked by a cloned clock gate
clock slew             pass    no SDC limit on clock paths, as stated
                               (CLOCK_SLEW_NO_LIMIT); worst clock path slew 398.8
                               ps at SS, reported only; both levels, func and
                               shift, SS, TT and FF
=====================  ======  ==================================================

Congestion map (R8)
===================

``make check-congestion`` (``scripts/check_congestion.tcl`` in an
offscreen GUI session) read the global routes of the ``9_grt`` stage of
both levels: no overflow on any layer (tile 6 layers, top 7). The top's
map, of which the north band and the top of the tile row are shown here
(``build/checks/congestion_top.txt``, worst of 9 x 9 gcells a
character), reads 90% and more almost everywhere in the north band and
in every channel column, which is where the capped detailed route left
its markers::

    Global route usage over capacity, worst of 9 x 9 gcells a character, north up
    ' ' below 10%, '.' from 10%, ':' from 20% and so on, '@' from 90%, 'X' over 100%, 'M' macro
    Gcells 566 x 497
    
    |=-====:=:++**#***%%%%%%#######%#*#**+***#*##*#*****++***++:::-:|
    |+-=:==:=:#+#*%*%#%@@@@%%@%@%@%@@@%@%%%@%%%@%%@#%##*%*%+#+*:=:=:|
    |+==-==-=:#*##%##%%@@@@@%@%@@%%@%@@@%@@@%@@@%%@@@%%#%##*#*#-=-=-|
    |+=+-**=++**%%@#%%@%@@@@%@@@@@%@%@%@@@@@@@@@@@%@@%@%@%%*#+++**+-|
    |*=+++*=+=#*%#%#%%@@@@@@@@@@@@@@%@@@@@@@@%@@@@@@@@@%@@@%##**##*=|
    |+*#*#%#%*@@@@@@@%@@@@@@@@@@@@%@%%%@%@%@%@@@@@@%@%%%@@@##*#*%#%=|
    |*#@@@@%@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@%@@@@@@@%@#%@%=|
    |+%@@@%%%@@%@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@%%%%##%%@*|
    |=%@MMMMMMMMMMMM@@@MMMMMMMMMMMM@@@MMMMMMMMMMMM@@@@MMMMMMMMMMMM%*|
    |=#@MMMMMMMMMMMM%%@MMMMMMMMMMMM@@@MMMMMMMMMMMM@@@@MMMMMMMMMMMM#*|

Not run
=======

The clock tree check at FF (the SS failure ended the loop) and the
bad-input targets were not run on the routed top in this run; nor was ``make signoff`` as one command. The
trial ECO stage ``10_eco`` did not run on the routed top.

Sign-off 2: the routed top of run 5
===================================

The routed top of run 5 (commit 27871ef, ``runs/top_route.rst``) was
signed off as a whole with ``make signoff-top SIGNOFF_FLAGS=--record``
(38 minutes on eight jobs), the tile as before. The verdict was
``SIGNOFF FAIL srs_chest (not signed off): 21 passed; failed: clocks;
open: routing, drc, lvs, slack, electrical, levels, goals``. ``clocks``
failed only because its two pending rows had nothing left under them:
port register skew and clock pin slew now pass, and the rows were
removed. The checks that changed against sign-off 1 are given in the
following table.

===========  ======  =========================================================
Check        Result  Figure or first failing item
===========  ======  =========================================================
equiv, rtl   pass    with the tiles' scan inputs held low
electrical   open    408 pins over 320 ps at SS (70 TT, 152 FF), worst
                     ``u_reset_core_packer/_5_/A2`` at 654 ps (558 and 620 ps)
slack        open    setup -143.6 ps at SS in func (309 of 20,338 endpoints,
                     -8.9 ns), the cloned record clock gate's enable; hold
                     func -17.1 SS, -12.1 TT, -18.3 FF (172 endpoints); shift
                     -110.1 ps at SS, ``scan_in[12]`` to its first flop
                     (-213.4 and -83.3 ps)
lvs          open    20 shorts (125)
clocks       fail    16 of 18: port register skew and clock pin slew pass;
                     the two rows for them were left with nothing to hold
routing      open    20 of 24 items fail, from the route's 138 markers (2,046)
drc          open    3 of 6 items fail, 13 markers of M4.S.1, M4.S.2 and
                     V4.S.1-2-3 at x 146 to 148 um, y 249 to 252 um; the
                     grid's M6.W.2 and V7.M7.EN.1 are gone (16 of 19 rules,
                     614 markers)
===========  ======  =========================================================

Own checks on the routed top of run 5:

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
flat timing, SS        pass    every boundary: setup tile to top +3.0 ps (-117.5
                               in sign-off 1), hold top to tile +46.8 ps
flat timing, FF        fail    hold top to tile -12.3 ps (feeder basis into tile
                               0, -35.9 before), tile to top -8.2 ps (tile 5's
                               sums into the argmax tree)
clock tree, SS         fail    registers: skew 204.8 ps, furthest 147.0 ps from
                               the mean 594.6 ps; register file pins up to 41.1 ps
                               off (10 of 32 over 30); tile pins up to 33.4 ps
                               (1 over)
clock tree, FF         fail    registers: skew 151.1 ps, furthest 104.2 ps; register
                               file pins up to 45.4 ps (4 over); tile pins pass
                               (29.9 ps)
register clones        pass    1,211 top clones and 531 tile clones; the check now
                               pairs a cloned clock gate with its original when
                               the masters and input roots agree
fanout (R7)            pass    0 of 8,267 register outputs over 16, worst 16
scan shift (R6)        pass    4 tile chains and 17 top chains, all 41,757 flops
                               shifted through
clock slew             pass    no SDC limit on clock paths, as stated; worst clock
                               path slew 220.5 ps at SS, 226.8 ps at FF, func and
                               shift, reported only
congestion (R8)        pass    0 overflow at either level (global route stage)
bad inputs             pass    ``make check-bad-inputs-2``, with the new planted
                               fault of the clone check (a cloned clock gate's
                               enable moved: 7 faults found)
=====================  ======  ==================================================

``make signoff`` was not run as one command on run 5; its steps were run
one by one as listed.

Sign-off 3: run 5 after the ECO stage, one ``make signoff``
===========================================================

The top of run 5 (commit 27871ef) went through the ECO stage of commit
530d3ef (``runs/top_route.rst``): repair with extracted parasitics on the
routed database, then a new route of every signal net, which left 45
markers. ``make signoff SIGNOFF_FLAGS=--record`` then ran as one command:
both sign-off runs and every own check, each step logged in
``build/signoff_run``. The tile's inputs are those of f640b9a.

The tile's run was OPEN with 25 checks passed, ``rtl`` open on its
``tool:`` row, as before. The top's verdict was ``SIGNOFF FAIL srs_chest
(not signed off): 21 passed; failed: clocks; open: routing, drc, lvs,
slack, electrical, levels, goals``. The checks that changed against
sign-off 2 are given in the following table; the figures of sign-off 2
stand in brackets.

===========  ======  =========================================================
Check        Result  Figure or first failing item
===========  ======  =========================================================
slack        open    setup func -189.3 ps at SS (44 of 20,338 endpoints,
                     -1.29 ns), the cloned record clock gate's enable again,
                     and -11.9 ps at TT (1 endpoint); hold, func and shift
                     alike, -6.2 ps at SS (9 endpoints), -2.4 ps at TT, -10.2
                     ps at FF (40, ``u_solver/u_cmac/part_sum_q[3]`` to
                     ``product_q[3]``); the scan input ports' shift hold is
                     met (setup -143.6 ps, 309 endpoints; hold -18.3 ps FF,
                     shift -110.1 ps SS)
electrical   open    78 pins over 320 ps at SS, 45 at TT, 94 at FF, worst
                     ``u_ram_a_3/wire17082/A`` at 605 ps (408 at SS, 654 ps)
lvs          open    11 shorts (20)
routing      open    15 of 19 items fail, from the route's 45 markers (20 of
                     24, 138 markers)
drc          open    3 of 6 items fail in the deck's 192 of 957 windows: 8
                     markers, M4.AUX.3 (4), M4.S.1 (2) and M6.S.1 (2) at x
                     147.5 to 147.7 um, y 249 to 251 um (13 markers at the
                     same place)
clocks       fail    clock pin slew at TT 66.9 ps against 60 on 10 of 8,267
                     pins, ``u_wport_2/data_q[69]/CLK`` the worst, in func and
                     shift; SS and FF pass (passed: the ECO stage routed the
                     clock nets anew); new pending row
===========  ======  =========================================================

Cell area 9,168.6 um2 (9,072.2), wire length 892,126 um (888,936), power
226.6 mW; 64,070 cells in the top's final report, 18.1% of them SLVT.

Own checks of that ``make signoff`` on the top after the ECO stage:

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
SLVT share             pass    tile 22.9% of the synthesized netlist's cells
tile and top checks    pass    floorplan and scan, as in CI
fanout (R7)            pass    both levels
scan shift (R6)        pass    4 tile chains and 17 top chains
four-state             pass    no control output unknown after reset
clock tree, SS         fail    registers: skew 212.2 ps, furthest 150.1 ps from
                               the mean; register file pins up to 42.8 ps off
                               (4 of 32 over 30); tile pins pass (27.4 ps)
clock tree, FF         fail    registers: skew 158.1 ps, furthest 107.0 ps;
                               register file pins up to 54.6 ps (4 over); tile
                               pins up to 31.5 ps (1 of 8 over)
clock slew             pass    no SDC limit on clock paths, as stated; worst
                               clock path slew about 237 to 244 ps, reported
                               only
congestion (R8)        pass    0 overflow at either level (global route stage)
=====================  ======  ==================================================

The clock tree check at FF was run apart (``make check-clock-top
CHECK_CORNERS=FF``), because the loop of that commit ended at the first
failing corner; the loops of the clock, slew and flat checks now run
every corner and fail at the end. The machine was replaced while the
flat timing, clone and bad-input steps of that command were still
running, so their results on this layout were lost with the build
folder. The rebuild that followed is in ``runs/top_route.rst``.

Sign-off 4: run 7, the new RTL and the own clock trunk
======================================================

Run 7 (``runs/top_route.rst``) routed the new RTL with the own clock trunk
(commit 9527022). Its ECO stage was left out for time, so the final stage
took the detailed route stage's database (``make signoff-top
TOP_ROUTED=10_drt``), and the own checks ran one by one with the same
databases (``build/signoff_run/checks_summary.txt``), not through ``make
signoff`` as one command.

The tile's run (inputs unchanged since 886c608, run twice) was ``SIGNOFF
OPEN srs_tile (not signed off): 27 passed; open: rtl``, with the new
``die_area_um2`` goal passed at 6,995.6 um2 and the ``tool:`` row's 179
differences again.

The top's first run read ``SIGNOFF FAIL srs_chest (not signed off): 20
passed; failed: power, ir, slack, clocks, levels; open: routing, drc,
lvs, electrical``. Three of those failures belonged to the run, not the
layout: a stopped ``make signoff`` had emptied the tile's report folder,
so ``power``, ``ir`` and ``levels`` could not read the tile's report, and
``clocks`` failed only on its stale pending row (the clock pin slew now
passes at every corner). ``power`` and ``ir`` then passed in a run of
their own once the tile's report was back (``--only power,ir``), and
``levels`` read OPEN. The checks against sign-off 3 are given in the
following table; sign-off 3's figures stand in brackets.

===========  ======  =========================================================
Check        Result  Figure or first failing item
===========  ======  =========================================================
slack        fail    setup func -62.0 ps at SS (102 of 22,967 endpoints,
                     -1.81 ns), the fill broadcast into u_wport_7's stage
                     register (-189.3 ps, 44 endpoints, the cloned record
                     gate's enable); output setup ``s_axis_tready`` -26.8 ps
                     (new: no pending row); hold func -5.8 ps SS, -11.4 ps TT,
                     -36.7 ps FF (281 endpoints), shift -28.8 ps SS (-10.2 ps
                     FF, 40 endpoints)
electrical   open    309 pins over 320 ps at SS, 59 at TT, 105 at FF, worst
                     ``u_ram_a_7/wire16154/A`` at 596 ps (78, 605 ps)
lvs          open    12 shorts (11)
routing      open    20 of 24 items fail on the detailed route's 69 markers,
                     most at the west edge channel's mouths (15 of 19, 45)
drc          open    2 of 5 items fail in 192 of 957 windows: M4.AUX.3 (2 at
                     the mouth between tiles 1 and 2), V4.S.1-2-3 (1 at the
                     west channel's north mouth) (3 of 6, 8 markers)
clocks       fail    only the stale pending row; clock pin slew passes at SS,
                     TT and FF (66.9 ps at TT on 10 pins)
power        pass    220.4 mW on the workload (run of its own), of which
                     195.0 mW in the macros (tiles at 12.19 mW each, register
                     files at their Liberty's power)
ir           pass    1.50% worst (10.5 mV), fed over the 30 M9 pins of each
                     supply (run of its own; passed before)
goals        pass    ``bench_port_cycles`` 25,515 (at most 27,000),
                     ``die_area_um2`` 91,487 (at most 91,500)
equiv, rtl,  pass    on the new RTL: equivalence, the netlist against the
gatesim,             RTL, gate simulation of every bench run from three random
mutants,             starts and all ones, mutants, coverage and the bench
coverage,
bench
===========  ======  =========================================================

The own checks on the same databases:

::

    check-slvt-tile      PASS  PASS SLVT share 22.9% (limit 32%)
    tile-check           PASS  CHECK_FLOORPLAN PASS
    top-check            PASS  CHECK_FLOORPLAN PASS
    fanout-tile          PASS  CHECK_FANOUT PASS
    fanout-top           PASS  CHECK_FANOUT PASS
    scan-shift           PASS
    four-state           PASS
    check-clock          FAIL  CHECK_CLOCK_TREE FAIL (3 items)
    check-slew           PASS  CHECK_CLOCK_SLEW PASS
    check-congestion     PASS  CHECK_CONGESTION PASS
    check-flat           FAIL  CHECK_FLAT_TIMING FAIL (2 items)
    check-clones         PASS  CHECK_CLONES PASS

The own clock tree check on the extracted top read, at SS, registers
furthest 62.7 ps from their mean of 549.7 ps (skew 96.9 ps; 150.1 ps and
212.2 ps in sign-off 3), register file pins up to 52.4 ps off their lead
(18 of 32 over 30 ps) and tile pins up to 65.2 ps off (4 of 8); at FF
74.4 ps (107.1 ps), files 43.8 ps (18 over), tiles 51.3 ps (1 over). On
the clock tree stage's estimates every register was within 27.2 ps and
every lead within 14.1 ps, so the routed wires spread the tree: the
stage balances on placement estimates with M5's resistance, which the
routed trunk does not match. Flat timing failed on boundary hold: tile
to top -1.4 ps at SS, and at FF top to tile -20.9 ps and tile to top
-17.3 ps (-12.3 ps and -8.2 ps on run 5).

The top's run was then made again whole, with the tile's report back and
the pending list of 07ab003 (``make signoff-top TOP_ROUTED=10_drt
SIGNOFF_FLAGS=--record``, 44 minutes on eight jobs beside a CI trial). It
read ``SIGNOFF OPEN srs_chest (not signed off): 23 passed; open: routing,
drc, lvs, slack, electrical, levels``, with the same figures as the first
run: setup -62.0 ps at SS on 102 endpoints, output setup -26.8 ps, hold
-36.7 ps at FF on 281 endpoints, 309 slew pins at SS, 12 shorts, and
power (220.4 mW), ir, clocks and goals passing. Its figures are the
latest in ``runs/signoff.csv``. The own checks were not run again.

Sign-off 5
==========

Sign-off 5 judges run 7's route (commit 9527022) through the ECO stage of
commit 2523844: the clock balanced again on extracted parasitics at SS
and FF, slew, setup and hold repaired on them with 40 ps more hold
uncertainty at the tile clock pins, and the whole top routed again (57
markers, ``runs/top_route.rst``). The stages before the detailed route
were first set back to commit 9527022's content, and placement rebuilt
from them came out at run 7's size. The final stage, GDS and views then
ran (``make top-final top-views``), and the top's whole run
(``make signoff-top``, eight jobs, 40 minutes beside the own checks) read::

    SIGNOFF FAIL srs_chest (not signed off): 22 passed; failed: drc, slack, clocks, record;
    open: routing, lvs, electrical, levels

Three of the four failures were the pending list's, not the layout's: DRC
and the output setup of ``s_axis_tready`` now pass, so their rows had to
go, and the figures differ from the recorded ones (``record``). The
fourth is new: the register clock pin slew reads 68.2 ps at TT against
60 ps on 8 of 9,578 pins (sign-off 4's route passed). The figures
against sign-off 4 are given in the following table.

==================================  ===========================  ===========================
Figure                              Sign-off 4 (run 7, no ECO)   Sign-off 5 (run 7 + ECO)
==================================  ===========================  ===========================
Setup WNS at SS, func               -62.0 ps (102 endpoints)     -107.9 ps (182 endpoints)
Output setup, ``s_axis_tready``     -26.8 ps                     passes
Hold WNS func, SS / TT / FF         -5.8 / -11.4 / -36.7 ps      passes / -6.3 / -12.2 ps
Hold WNS shift, SS                  -28.8 ps                     -19.6 ps
Slew, pins over at SS               309                          155
Register clock pin slew at TT       passes                       68.2 ps (8 pins)
LVS shorts                          12                           9
DRC                                 3 markers                    passes
Route markers                       69                           57
==================================  ===========================  ===========================

The own checks on the new layout (run one by one beside the sign-off,
``make CHECK_TOP_DB=build/srs_chest/final.odb STEP``) read:

::

    top-check            PASS
    fanout-top           PASS
    check-clock          FAIL  registers 50.0 ps from the mean at SS (62.7 before), 40.4 ps at FF
                               (74.4); files 35.6 / 29.6 ps, tiles 33.3 / 29.0 ps off their leads
    check-slew           PASS
    check-clones         PASS
    check-flat           FAIL  hold tile to top -4.1 ps at SS, -2.3 ps at FF; top to tile passes
                               (+35.6 / +3.5 ps, -20.9 ps at FF before)
    check-bad-inputs-2   FAIL  the cloned-gate fault cannot be planted (pending row)
    scan-shift           PASS  every chain of both levels shifts on the routed netlists

The tile's run and the other own checks (four-state, congestion, the
first bad-input step) were not run again on this layout; the tile and
the RTL are unchanged.

The top's run was then made again whole with the new pending list and
``--record`` (``make signoff-top SIGNOFF_FLAGS=--record`` at commit
becf843, 38 minutes on eight jobs beside a CI trial). It read
``SIGNOFF OPEN srs_chest (not signed off): 23 passed; open: routing, lvs,
slack, clocks, electrical, levels``, with the figures of the first run,
power 221.4 mW (195.0 mW in the macros), IR drop 1.50%, clock latency
592.2 ps and cell area 9,414.6 um2. Its figures are the latest in
``runs/signoff.csv``.

Sign-off 6
==========

Sign-off 6 judges run 9: the ECO stage's route of sign-off 5 (commit
2523844) through the second ECO round of commit 3fe4e4d, which repairs
with the extraction on unchanged nets and placement estimates on the nets
it changes, adds hold margins at both sides of the tiles' boundary, and
routes the top anew (``runs/top_route.rst``, section "Second ECO round on
sign-off 5's route"). The final stage now takes that round's database.
The final stage, GDS and views ran (``make top-final top-views``), and
the top's whole run with ``--record`` (``make signoff-top
SIGNOFF_FLAGS=--record`` at commit 23f2699, eight jobs, 49 minutes beside
the own checks and a route trial) read::

    SIGNOFF FAIL srs_chest (not signed off): 22 passed; failed: drc;
    open: routing, lvs, slack, clocks, electrical, levels

The failure is the deck's M4.S.2 at two places, (12.99, 245.68) and
(13.02, 245.68) um, at the west edge channel's north mouth, where the
route left most of its markers; sign-off 5's route had passed the deck.
It now has a pending row. The figures against sign-off 5 are given in
the following table.

==================================  ===========================  ===========================
Figure                              Sign-off 5 (run 7 + ECO)     Sign-off 6 (run 9)
==================================  ===========================  ===========================
Setup WNS at SS, func               -107.9 ps (182 endpoints,    -216.2 ps (71 endpoints,
                                    TNS -3.86 ns)                TNS -0.768 ns); next path
                                                                 -20.1 ps
Hold WNS func, SS / TT / FF         passes / -6.3 / -12.2 ps     passes / passes / -5.4 ps
                                                                 (13 endpoints, one input)
Hold WNS shift, SS                  -19.6 ps                     passes
Slew, pins over at SS / TT / FF     155 / 129 / 169              40 / 24 / 62
Register clock pin slew at TT       68.2 ps (8 pins)             69.1 ps (4 pins)
LVS shorts                          9                            16
DRC                                 passes                       2 markers (M4.S.2)
Route markers                       57                           77
Power on the workload               221.4 mW                     221.8 mW
Cell area                           9,414.6 um2                  9,695.7 um2
==================================  ===========================  ===========================

The worst setup path is the record clock gate's registered enable, whose
D logic lies in the south band between ``u_solver/rec_ready`` in the
north band and the enable register beside the gate in the north: it
crosses the die twice in one cycle, and the repair's placement estimate
of one of its new nets read about 200 ps better than the route. Every
other endpoint is within 20.1 ps.

The own checks on the new layout (run one by one beside the sign-off,
``make CHECK_TILE_DB=build/srs_tile/final.odb
CHECK_TOP_DB=build/srs_chest/final.odb STEP``) read:

::

    top-check            PASS
    fanout-top           PASS
    scan-shift           PASS  every chain of both levels shifts on the routed netlists
    check-clock          FAIL  registers 52.7 ps from the mean at SS (skew 91.8), 42.4 ps at FF
                               (67.4); files 34.0 / 37.2 ps, tiles 37.6 / 33.8 ps off their leads
    check-slew           PASS
    check-flat           PASS  every boundary: tile to top hold +18.9 ps at SS, +18.7 ps at FF;
                               top to tile hold +83.2 / +36.7 ps; setup tile to top +29.1 ps at SS
    check-clones         PASS
    check-bad-inputs-2   FAIL  the cloned-gate fault cannot be planted (pending row); the other planted faults fail as meant

The tile's run and the other own checks (four-state, congestion, the
first bad-input step) were not run again on this layout; the tile and
the RTL are unchanged.

The top's run was then made again whole with the drc row in the pending
list (``make signoff-top`` at commit e76349a, 51 minutes on eight jobs
beside a CI trial). It read ``SIGNOFF OPEN srs_chest (not signed off): 23
passed; open: routing, drc, lvs, slack, clocks, electrical, levels``,
with the same figures; ``record`` passed on them. Power is 221.8 mW on
the workload at TT (194.96 mW in the macros, clock 8.7 mW, leakage
2.2 mW), and the IR drop 1.54% on VDD and 1.12% on VSS, both worst in
the north band's west end (x about 45 um, y about 246.5 um).


Sign-off 7
==========

Sign-off 7 judges run 10: sign-off 6's route through the third ECO round
of commit 05f2aa9 (``runs/top_route.rst``, section "Third ECO round on
sign-off 6's route"), whose full route left no marker.

First, a run of the groups that sign-off 6 had open (``signoff run
signoff/srs_chest.toml --only parasitics,slack,clocks,electrical,routing,lvs,drc``,
its own output folder, commit 05f2aa9) read setup, hold, routing, LVS and
the deck passing, so their pending rows had nothing left under them and
were removed (commit 79d6410).

Then ``make signoff SIGNOFF_FLAGS="--release --record"`` ran on a fresh
clone of commit 79d6410 whose build folder was the machine's build cache:
every stage of both levels was up to date by its inputs' content, so the
make went straight to the checks. Both sign-off runs stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``: the command takes ``--release`` and ``--record``
only in separate runs. The own checks ran on in their lane. The record
runs were then made on the same clone (``make signoff-tile
SIGNOFF_FLAGS=--record``, then ``make signoff-top
SIGNOFF_FLAGS=--record``, eight jobs each, 18:09 to 19:02 UTC) and read::

    SIGNOFF OPEN srs_tile (not signed off): 25 passed; open: rtl
    SIGNOFF OPEN srs_chest (not signed off): 25 passed; open: clocks, electrical, levels

The top's ``levels`` is open only because the tile's run is. The release
run (``--release``) has not been made.

==================================  ===========================  ===========================
Figure                              Sign-off 6 (run 9)           Sign-off 7 (run 10)
==================================  ===========================  ===========================
Setup WNS at SS, func               -216.2 ps (71 endpoints)     +9.7 ps (multiply-accumulate)
Setup at TT / FF                    passes                       +138.2 / +215.0 ps
Hold WNS func, SS / TT / FF         passes / passes / -5.4 ps    +13.7 / +10.9 / +2.4 ps
Hold WNS shift, SS / FF             passes                       +9.2 / +3.9 ps
Output setup / hold at SS           passes                       +88.1 / +96.7 ps
Slew, pins over at SS / TT / FF     40 / 24 / 62                 151 / 147 / 215
Register clock pin slew at TT       69.1 ps (4 pins)             67.5 ps (16 pins)
Route markers                       77                           0
LVS shorts                          16                           0 (no open of 70,478 nets)
DRC                                 2 markers (M4.S.2)           passes (258 rules)
Power on the workload at TT         221.8 mW                     221.9 mW
IR drop VDD / VSS                   1.54% / 1.12%                1.52% / 1.10%
Cell area                           9,695.7 um2                  9,733.6 um2
Wire length                         905,878 um                   915,408 um
==================================  ===========================  ===========================

The worst setup path is now the multiply-accumulate's
(``u_solver/u_cmac/operand_a_i[18]`` to ``pair_sum[0][45]``), and the
worst hold at FF is an input port's (``s_axis_tdata[79]`` into
``u_spectra_fill``). The slew misses grew from 40 to 151 pins at SS, the
worst on the wire buffers inside ``u_ram_a_7`` (553.0 ps against 320 ps);
the round's slew repair worked on the second round's extraction and its
new route left more pins over, for a cause not traced. The register
clock pin slew at TT is 67.5 ps on 16 pins, the widest on a
``u_wport_7/write_mask_b[48]`` clone.

The own checks ran in ``make signoff``'s second lane on the same layouts
(``build/signoff_run/summary.txt``)::

    check-slvt-tile      PASS  SLVT share 22.9% (limit 32%)
    tile-check           PASS
    top-check            PASS
    fanout-tile          PASS
    fanout-top           FAIL  u_sequencer/rec_valid's register drives 17 leaf sinks (16 allowed)
    scan-shift           PASS  every chain of both levels shifts on the routed netlists
    four-state           PASS
    check-clock          FAIL  SS registers 51.4 ps from the mean of 596.9 ps (skew 82.4),
                               files 35.1 ps (2 over), tiles 48.3 ps (1 over); FF 40.5 ps
                               (skew 66.0), files 34.4 ps (4 over), tiles 42.2 ps (2 over)
    check-slew           PASS
    check-congestion     PASS
    check-flat           PASS  hold tile to top +16.5 ps at SS, +13.2 ps at FF; top to
                               tile +95.7 / +43.3 ps; setup tile to top +46.9 ps at SS
    check-clones         FAIL  rec_valid clone 1: D from the copied cone, not from _1428_
                               (passes after the check was taught copied logic, below)
    checks-bad-inputs    PASS  each planted fault fails its check
    check-bad-inputs-2   FAIL  the cloned-gate fault cannot be planted (pending row)

Two own checks failed because of the third ECO round's copy of the
``rec_valid`` clone's next-state logic: the copy reads the original
register, which now drives 17 leaf sinks, and the clone check asked a
clone's D to come from its original's D driver, which the copy replaces.
Sign-off's ``rtl`` check passes on this netlist. The fanout miss is
listed in ``signoff/pending`` with the change that would close it.

The clone check (``scripts/check_clones.tcl``) was then taught copied
logic: a clone whose D comes from cells named ``CLONE_cone_N`` passes if
they match the original's next-state logic cell by cell (the same master
family, and on every input pin the same root through buffers and
inverters, or a copied cell that matches in turn). Run again alone on
the same layouts (``make check-clones``): both levels pass, the top with
1,220 clones, one of them through the copy (3 cells matched, the copied
inverter being transparent as every inverter is). Its new planted fault
(``BROKEN=cone``, an input of a copied cell moved to another net) fails
it, and ``check-bad-inputs-2`` runs that step.

Release 1.0
===========

The release run was ``make release`` (``make signoff`` with ``signoff run
--release`` on both levels, eight jobs each, and every own check in the
second lane) on a fresh clone of commit 40c4509 whose build folder was
the machine's build cache, 22:33 to 23:27 UTC. The top's final stage had
been made again on run 10 first (``runs/top_route.rst``, section "Fourth
ECO round", Decision), and the clone found every stage of both levels up
to date by content. The verdicts::

    SIGNOFF FAIL srs_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the pending items fail rather than stand open, so
the groups that sign-off 7 left open are the failed ones, and ``record``
and ``lock`` now run and pass (14 and 16 items), since the figures equal
sign-off 7's record. The own checks read as in sign-off 7, with the clone
check passing (``build/release_run/summary.txt``)::

    fanout-top           FAIL  CHECK_FANOUT FAIL (1 items)
    check-clock          FAIL  CHECK_CLOCK_TREE FAIL (3 items)
    check-clones         PASS  CHECK_CLONES PASS
    check-bad-inputs-2   FAIL  CHECK_CLONES FAIL

Every other own check passes. ``make views SIGNOFF_RUNS=build/release_run``
then linked the 30 hand-off files of both levels. The release record,
with the figures by target and the open items, is ``doc/release.rst``.

Sign-off 8
==========

Sign-off 8 judges run 12 (``runs/top_route.rst``, section "Fifth ECO
round on run 11's route"): the fifth ECO round's new route, which left
no marker, and the threshold voltage swaps of ``10_eco_6``, which changed
no wire. ``make signoff SIGNOFF_FLAGS=--record TOP_ROUTED=10_eco_6`` ran
in the main checkout at commit 0da42f3's flow (the later commits change
records only), 05:34 to 06:47 UTC on 27 December 2026. The tile's
stages were up to date by content, and its figures came out equal to
the record. Read::

    SIGNOFF OPEN srs_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN srs_chest (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``electrical`` is open on 3 slew pins at every corner and mode
(worst ``wire20409/A`` 498.7 ps at SS, ``u_reset_core_packer/_4_/B``
342.8 ps), and ``levels`` because the tile's run is open. ``slack``,
``clocks`` (no pending row now), ``routing``, ``lvs`` and ``drc`` pass.
The record run wrote the top's new figures to ``runs/signoff.csv``.

A first record run on the fourth attempt of ``10_eco_6`` was stopped once
the top's run had judged timing. It read hold in shift mode at SS -2.6
ps on ``scan_in[15]`` to ``u_basis_gen/phase[3]``, clock pin slew
passing, and the same 3 slew pins. The fifth attempt mended that path,
and the row of the clock pin slew was taken out of ``signoff/pending``,
since sign-off read nothing under it.

==================================  ===========================  ===========================
Figure                              Sign-off 7 (run 10)          Sign-off 8 (run 12)
==================================  ===========================  ===========================
Setup WNS at SS, func               +9.7 ps                      +11.9 ps
Setup at TT / FF                    +138.2 / +215.0 ps           +162.6 / +210.6 ps
Hold WNS func, SS / FF              +13.7 / +2.4 ps              +9.5 / +5.1 ps
Hold WNS shift, SS / FF             +9.2 / +3.9 ps               +7.8 / +5.1 ps
Slew, pins over at SS / TT / FF     151 / 147 / 215              3 / 3 / 3
Register clock pin slew             67.5 ps at TT (16 pins)      passes, 49.0 ps widest
Route markers                       0                            0
LVS, DRC                            pass                         pass
Power on the workload at TT         221.9 mW                     222.1 mW
IR drop                             1.52%                        1.50%
Placed cells                        67,717                       69,139
Cell area                           9,733.6 um2                  9,952.6 um2
Wire length                         915,408 um                   917,232 um
==================================  ===========================  ===========================

The own checks ran in ``make signoff``'s second lane on the same
layouts (``build/signoff_run/summary.txt``)::

    check-slvt-tile      PASS  SLVT share 22.9% (limit 32%)
    tile-check           PASS
    top-check            PASS
    fanout-tile          PASS
    fanout-top           PASS
    scan-shift           PASS
    four-state           PASS
    check-clock          FAIL  CHECK_CLOCK_TREE FAIL (2 items)
    check-slew           PASS
    check-congestion     PASS
    check-flat           PASS
    check-clones         PASS
    checks-bad-inputs    PASS  each planted fault fails its check
    check-bad-inputs-2   PASS  the copied clock gate with another ENA fails the clone
                               check; with the gate's own inputs it passes

``make signoff`` ends with exit 2, since the clock tree check fails. The
cloned-gate fault's row is taken out of ``signoff/pending``: the fault
now makes its own copy of ``u_sequencer/u_record_gate/u_icg`` in front
of ``u_sequencer/rec_taps[0]``'s clone (commit d43d0c1).

The routed clock tree check fails as before. At SS its registers read
57.4 ps from their mean of 591.6 ps (skew 94.9 ps), against 51.4 ps on
run 10. At FF they read 34.4 ps (skew 57.1 ps), against 40.5 ps.
The register files read 38.1 ps off their lead at SS (2 of 32 over 30
ps) and 29.4 ps at FF (none over). One tile pin is over at each corner
(51.0 and 42.8 ps). The top's fanout check passes.


Release 1.1 attempt (stopped)
=============================

``make release`` on run 12 (the layout of sign-off 8) from a fresh clone
of commit 12c311d in ``/var/cache/acanthus/rel11``, whose build folder
was the machine's build cache, started at 10:35 UTC on 27 December 2026.
Every stage was up to date by its inputs' content. The tile's run ended::

    SIGNOFF FAIL srs_tile (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` was not applicable because that clone's parent folder holds no
lock to compare with; release 1.0's clone stood where it could, and a
release clone must again. The own checks had passed the floorplan,
SLVT share and fanout checks when the run was stopped at 10:49 UTC, in
the top's run, so that ``10_eco_9``'s route (about 28 GB at its peak)
would not run out of memory beside it (36 GB were in use, 10 GB
available). No release record was written; ``doc/release.rst`` and
``doc/integration.rst`` stay release 1.0's.

Partial runs on run 15
======================

Run 15 (``runs/top_route.rst``, section "Seventh ECO round") through the
default chain's final stage (``TOP_ROUTED ?= 10_eco_11``, commit
82ac377's flow), then ``signoff run signoff/srs_chest.toml --only
timing,routing,lvs -j 8`` with its own output folder, 17:36 to 17:46 UTC
on 27 December 2026. Its lines, cut to their first items::

    FAIL  electrical   13 of 14 items passed, 284 s
            fail pending/slew/*: nothing fails under the pending row srs_chest:electrical:slew/*: remove the row
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  slack        45 of 45 items passed, 285 s
    PASS  corners      11 of 11 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 341 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  constrained  19 of 19 items passed, 585 s
    PASS  sdc          21 of 21 items passed, 585 s
    PASS  exceptions   3 of 3 items passed, 585 s
    figures: wire_length_um=9.1724e+05 period_ns=0.904 setup_slack_ns=0.022049 hold_slack_ns=0.00588 timed_endpoints=45956 exceptions=12 excepted_endpoints=1008 max_delays_ns=16.104
    SIGNOFF FAIL srs_chest (not signed off): 9 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

``electrical`` failed only because its pending row had nothing left to
cover: no pin of run 15 is over the slew or capacitance limit at any
corner. The row is taken out of ``signoff/pending``. Setup is +22.0 ps
and hold +5.9 ps over every corner and mode, as the final stage's report
reads; routing (no marker), LVS and the clocks check (clock pin slew at
every corner) pass. The other groups were not run in this run; the
layout checks ran next (below). This is no sign-off: only a whole run
can give SIGNOFF PASS, and none has run on run 15.
Then ``signoff run signoff/srs_chest.toml --only
drc,ir,power,placement,grid,macros,antenna -j 8``, its own output
folder, 17:47 to 18:22 UTC::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  macros       11 of 11 items passed, 118 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  ir           2 of 2 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1340 s
            note: the deck ran on 192 of the die's 957 windows; --seed draws others
    figures: die_area_um2=91487 core_area_um2=90303 cell_area_um2=9991.8 power_mw=222.12
    SIGNOFF PARTIAL srs_chest (not signed off): 6 passed; not applicable: antenna; not run: ...

IR drop on VDD reads 1.48% (sign-off 8: 1.50%), power 222.1 mW at TT.
So on run 15 every timing, layout and deck check of the top passes in
these two partial runs. Not run on run 15: the function and logic checks
on its final netlist (``gatesim``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``size``), the project checks (``lock``, ``levels``,
``goals``, ``faults``, ``record``) and the own checks. ``levels`` will
stay open while the tile's ``rtl`` tool row stands.

Run 16: the first final netlist
===============================

``signoff run signoff/srs_chest.toml -j 6`` with its own output folder,
on the final stage of run 16's ``10_vt`` (``runs/top_route.rst``,
section "Run 16"), commit 0bb73b6's flow, from about 10:19 UTC on 28
December 2026 (about 65 minutes). Its verdict::

    SIGNOFF FAIL srs_chest (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, slack, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

``structure`` named the cause: four inputs unread (``rst_core_n``,
``s_axis_tlast``, ``s_axis_tvalid``, ``test_mode``) and their first
buffers' inputs undriven. ``10_repair`` renames each net whose pins it
changes (``_eco`` appended) so that the route's parasitics leave it to the
estimate, and port nets were among them; the netlist writer names a
port's net after the net and writes no assignment to the port. So in the
final netlist those four ports drove nothing: ``rtl`` and ``equiv``
failed on ``cfg_ack``, ``s_axis_tready``, the reset synchronizers and the
tiles' ``test_mode`` pins, every gate simulation stopped at 452 ns with
``m_axis_tvalid`` high in reset, ``power`` and ``ir`` could not run the
workload, and ``crossings`` found no crossing for ``rst_core_n``. The
layout itself was whole: ``lvs``, ``routing``, ``drc``, ``placement`` and
``grid`` passed. The final stage now gives each port's net its port's
name before it writes anything (``flow/srs_chest/11_final.tcl``).

Two findings of this run stand on the layout. ``slack`` failed on hold:
-10.9 ps at FF and -3.9 ps at TT (func and shift) at
``u_wport_7/write_mask_b[16]``'s SI, the figure of ``10_vt``'s own report,
which ``10_hold`` now mends by swaps. ``electrical`` failed on 8 pins over
the slew limit at SS (6 at TT and FF), all on the ``test_mode`` port's
net, the worst 500.2 ps at SS: its cause is in ``runs/top_route.rst``,
section "Run 16", row ``11_final``.
