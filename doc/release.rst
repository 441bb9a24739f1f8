==========================================
Acanthus-CE Release 1.0
==========================================

.. sectnum::

Release
=======

Release 1.0 of ``srs_chest`` is the hard macro at commit 40c4509: the
tile of run ``tile route 3`` (commit f640b9a, rebuilt unchanged since) and
the top of run 10 (run 7's route of commit 9527022 through the ECO stage
of commit 2523844, the second ECO round of commit 3fe4e4d and the third
ECO round of commit 05f2aa9). **The design is not signed off.** Neither
level gives SIGNOFF PASS, and the release bars of the sign-off command,
under which nothing may stay open, fail on both levels.

The release run was ``make release`` (``make signoff`` with ``signoff run
--release`` on both levels, and every own check beside it) on a fresh
clone of commit 40c4509 whose build folder was the machine's build
cache. Every stage of both levels was up to date by its inputs' content,
so no stage ran, and the runs judged the same layouts as sign-off 7 (the
record runs of commit 79d6410, whose figures ``runs/signoff.csv``
holds). The run took 54 minutes, from 22:33 to 23:27 UTC on 26 December
2026, with eight jobs for each sign-off run.

The verdict lines of the two sign-off runs are given below, copied from
``build/release_run/srs_tile.log`` and ``build/release_run/srs_chest.log``::

    SIGNOFF FAIL srs_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The tables of this section were written by ``scripts/release_figures.py``
from the two runs' ``report.json`` and the own checks' summary
(``build/release_run/summary.txt``). The first gives each level's verdict
and the checks that did not pass (``n/a`` has nothing to judge, with its
reason in the log).

=========  =======  ============  =============  =========================================================================================================
Level      Verdict  Release bars  Checks passed  Open or failed
=========  =======  ============  =============  =========================================================================================================
srs_tile   FAIL     yes           27             rtl (fail), frozen (n/a), macros (n/a), antenna (n/a), rebuilt (n/a), levels (n/a), faults (n/a)
srs_chest  FAIL     yes           27             frozen (n/a), antenna (n/a), clocks (fail), electrical (fail), rebuilt (n/a), levels (fail), faults (n/a)
=========  =======  ============  =============  =========================================================================================================

``srs_tile``:

=======================  ===========
Figure                   Value
=======================  ===========
Setup slack at SS, func  +27.9 ps
Hold slack at FF, func   +7.8 ps
Hold slack at SS, shift  +21.2 ps
Placed cells             31,149
Die area                 6,995.6 um2
Router violations        0
Clock insertion at SS    226.8 ps
Clock insertion at FF    139.3 ps
Clock pin slew           25.2 ps
Power on the workload    12.2 mW
IR drop                  0.34%
=======================  ===========

``srs_chest``:

=====================================  =============
Figure                                 Value
=====================================  =============
Setup slack at SS, func                +9.7 ps
Hold slack at SS, func                 +13.7 ps
Hold slack at FF, func                 +2.4 ps
Hold slack at SS, shift                +9.2 ps
Hold slack at FF, shift                +3.9 ps
Port time, six taps                    25,515 cycles
Placed cells (top's own)               67,717
Cells, all levels (synthesized logic)  255,362
Die area                               91,486.6 um2
Router violations                      0
Clock insertion at SS                  596.9 ps
Clock insertion at FF                  366.0 ps
Clock pin slew                         67.5 ps
Power on the workload                  221.9 mW
IR drop                                1.52%
=====================================  =============

==================  ======  ========================================================================================================================================
Own check           Result  Detail
==================  ======  ========================================================================================================================================
signoff-tile        FAIL    SIGNOFF FAIL srs_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff-top         FAIL    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
check-slvt-tile     PASS    PASS SLVT share 22.9% (limit 32%)
tile-check          PASS    CHECK_FLOORPLAN PASS
top-check           PASS    CHECK_FLOORPLAN PASS
fanout-tile         PASS    CHECK_FANOUT PASS
fanout-top          FAIL    CHECK_FANOUT FAIL (1 items)
scan-shift          PASS
four-state          PASS
check-clock         FAIL    CHECK_CLOCK_TREE FAIL (3 items)
check-slew          PASS    CHECK_CLOCK_SLEW PASS
check-congestion    PASS    CHECK_CONGESTION PASS
check-flat          PASS    CHECK_FLAT_TIMING PASS
check-clones        PASS    CHECK_CLONES PASS
checks-bad-inputs   PASS    CHECK_FANOUT FAIL (1 items)
check-bad-inputs-2  FAIL    CHECK_CLONES FAIL
==================  ======  ========================================================================================================================================

The own checks' results are the last line of each step's log. A step
with a planted fault (``checks-bad-inputs``, ``check-bad-inputs-2``)
passes when every fault it plants makes its check fail, so its last line
is that check's failure. ``signoff-tile`` and ``signoff-top`` fail here
because the release bars turn every open item into a failure.

Targets
=======

The targets of the specification are compared with the release run's
figures in the following table. Every figure is from the release run at
commit 40c4509 unless the row names another run.

==========================================  ==========================  =================================================  ======
Target                                      Requirement                 Release 1.0                                        Met
==========================================  ==========================  =================================================  ======
Tile setup at SS, routed and extracted      slack >= 0 at 904 ps        +27.9 ps                                           yes
Tile hold at SS / FF                        slack >= 0                  +21.2 / +7.8 ps                                    yes
Tile outline                                at most 7,000 um2           6,995.6 um2                                        yes
Tile, whole sign-off run                    SIGNOFF PASS                FAIL on ``rtl`` (tool row), 27 checks pass         no
Top setup at SS, func                       slack >= 0 at 904 ps        +9.7 ps                                            yes
Top hold, func, SS / FF                     slack >= 0                  +13.7 / +2.4 ps                                    yes
Top hold, shift, SS / FF                    slack >= 0                  +9.2 / +3.9 ps                                     yes
Top outline                                 at most 91,500 um2          91,486.6 um2                                       yes
Top, detailed route, LVS and DRC            no marker, no error         ``routing``, ``lvs`` and ``drc`` pass              yes
Top slew at SS                              at most 320 ps              151 pins over, worst 553.0 ps                      no
Register clock pin slew                     at most 60 ps at TT         67.5 ps on 16 of 9,578 pins                        no
Top, whole sign-off run                     SIGNOFF PASS                FAIL on ``clocks``, ``electrical``, ``levels``     no
Top clock tree, registers (own check)       within 30 ps of the mean    51.4 ps at SS, 40.5 ps at FF                       no
Top clock tree, tile and file leads         within 30 ps                tiles 48.3 ps, files 35.1 ps at SS                 no
Register fanout after route (own check)     at most 16 leaf pins        tile passes, top 17 on ``rec_valid``               no
Port time, six taps                         at most 27,000 cycles       25,515 cycles                                      yes
Static IR drop (tile / top)                 at most 3% per rail         0.34% / 1.52% on VDD                               yes
SLVT share                                  at most 32% of cells        tile 22.9% (synthesized)                           yes
Scan shift, 4 tile and 17 top chains        every chain shifts          passes                                             yes
Flat timing, tile to top hold at SS / FF    slack >= 0                  +16.5 / +13.2 ps                                   yes
Power on the workload at TT                 reported                    221.9 mW (tiles 12.2 mW each)                      --
==========================================  ==========================  =================================================  ======

The figures agree with sign-off 7's within the record's tolerance
(``record`` passes on both levels), since the layouts are the same.

Open items
==========

Each item that the release leaves open stands in ``signoff/pending``
with its figure and cause. The items are listed in the following table
with the attempts made on each.

======================  ==============================  ==============================================  ==============================================
Item                    Figure                          Cause                                           Attempts
======================  ==============================  ==============================================  ==============================================
Tile ``rtl`` (tool)     179 differences in 64 random    The command's random runs appear to start a     Alone at e63f062, ed0b35d and dbbab30, and in
                        runs, all in cycle 0            register clone apart from its original, while   the sign-off runs at 9527022, 79d6410 and
                                                        its proof shows the next state equal; the own   40c4509: the same 179 differences
                                                        clone check stands in and passes
Top slew                151 pins over 320 ps at SS,     Scan enable distribution nets of 41 to 77       ECO rounds 2, 3 and 4 (margins 10%, 10% and
                        worst 553.0 ps                  sinks and long wires between wire buffers,      25%); round 4 (run 11) read 79 pins but left
                                                        whose full new routes run about twice their     16 route markers
                                                        pins' distance
Register clock pin      67.5 ps at TT on 16 pins        Four write mask clones 65 to 72 um from their   Leaf drivers sized in rounds 2, 3 and 4; round
slew                                                    leaf driver: the wire's slew                    4 read 61.7 ps on 4 pins; a leaf buffer beside
                                                                                                        the clones is left
Top ``levels``          follows the tile                The tile's report is not PASS                   None of its own
Own clock tree check    registers 51.4 ps from the      The gated branches arrive early by more at FF   Script-placed trunk (run 7), ECO balance at SS
                        mean at SS, 40.5 ps at FF       than delay buffers can mend, and the routed     and FF (ECO stage), boundary margins (rounds 2
                                                        trunk does not match its estimate               and 3); the trunk itself must change
Own fanout check        ``rec_valid`` 17 leaf pins      The third round's copied next-state logic       Round 4 moved one solver pin onto the clone
                        against 16                      reads the original register                     (16 and 16), not taken with run 11
Cloned-gate fault       cannot be planted               The layout has no cloned clock gate             The check fails on the same layout with the
                                                                                                        clock and cone faults
======================  ==============================  ==============================================  ==============================================

The records are ``runs/top_signoff.rst`` (section "Sign-off 7") and
``runs/top_route.rst`` (sections "Third ECO round" and "Fourth ECO
round"). Figures that rest on the register files' typical-only model
(their power, and their timing at every corner, from the typical view
derated by 10%) are estimates, as the integration datasheet states.

Hand-off files
==============

``make views SIGNOFF_RUNS=build/release_run``, run in the release clone
after the release run, linked 30 files under ``build/views``, 15 for
each level, as the integration datasheet lists them: GDS, abstract LEF,
netlist, Liberty at SS, TT and FF, the release run's parasitics at each
corner, and its constraints of ``func`` and ``shift`` at each corner.
The views are build products and are not committed. The layout pictures
of both levels are ``doc/images/srs_chest.png`` (run 10) and
``doc/images/srs_tile.png`` (tile route 3).

Report excerpts
===============

The lines below are copied from the release run's logs
(``build/release_run/srs_tile.log`` and ``srs_chest.log``).

The tile::

    FAIL  rtl          5 of 6 items passed, 254 s
            fail random: 179 differences from the RTL in 64 random runs of 20000 cycles
    PASS  slack        30 of 30 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 115 s
    PASS  drc          3 of 3 items passed, 391 s
    PASS  record       14 of 14 items passed, 0 s

The top::

    PASS  slack        45 of 45 items passed, 575 s
    FAIL  electrical   7 of 13 items passed, 569 s
            fail slew/func/SS: 151 pins over; worst u_ram_a_7/wire16174/A 0.553 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1003 s
            fail slew/func/TT: 67.456 ps (at most 60), u_wport_7/write_mask_b[48]$_DFF_P__clone_1/CLK; 16 of 9578 pins over
    PASS  routing      6 of 6 items passed, 1553 s
    PASS  lvs          7 of 7 items passed, 791 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_cycles=25515 synth_cells=50886 die_area_um2=91487 core_area_um2=90303
             cell_area_um2=9733.6 wire_length_um=9.1541e+05 power_mw=221.93 period_ns=0.904
             setup_slack_ns=0.009716 hold_slack_ns=0.002372

The top's ``levels`` item reads the tile's report of ``make signoff``'s
folder (``build/signoff_run/srs_tile/report.json``, sign-off 7's), as the
top's configuration names it, and fails because that report is OPEN.
