=====================================================
Run record: static IR drop, final stage and sign-off
=====================================================

1. Supply of the top
====================

The top's grid has M1 and M2 rails under the cells, M5 straps in every
column, a mesh of 1.6 um M8 and M9 straps at 10.8 um, M7 straps over each
tile down to its M6 supply pins, and M5 straps over each register file
down to its M4 pins. VDD and VSS leave the top as block pins on their 30
M9 straps each. The specification's limit is 3% a rail, shared as 1% for
the tile and 2% for the top, with 1.5 mW for each register file (the
specification, section "Power").

A register file (``fakeregfile_128x64``) takes its supply on M4: 45 VDD
and 45 VSS rails, 0.096 um wide, across the macro from x = 0.048 to
8.312 um, VDD and VSS alternating every 0.384 um. The register file grid
crosses them with M5 straps 0.12 um wide at a pitch of 2.16 um, with a V4
cut at each crossing, and stacks M5 up to the M8 straps through at most
six rows of cuts. The current of a register file enters it at those V4
cuts.

The final stage of the top (``flow/srs_chest/11_final.tcl``) ends with its
own analysis: M8 and M9 get the resistance of the extraction rules, and
``analyze_power_grid -net VDD -corner slow -source_type BUMPS`` is run for
each supply. It printed a worst drop of 46.9% on VDD, while sign-off's
``ir`` check passed. Sign-off feeds each net over its block pins on their
highest layer, at the workload's power (typical corner), with the kit's
resistances and a hardened block's own power ('signoff help layout',
section "ir").

2. Runs
=======

The top's final database does not exist on this machine, so the final
stage's analysis was run where it applies:

- on the tile's ``final.odb`` and ``final.spef`` of the rebuild in the
  main worktree (flow scripts of 097256c), at the slow and typical
  corners, before and after an extraction in the same session;
- on the top's power grid, ``3_pdn.odb`` built in this worktree's build
  from the flow of 16601be (synthesis, the tile's views of its placed
  database, floorplan and grid). Only the macros are placed there, so
  only the register files draw current;
- on both, once more with the supply net's block pins removed in the
  session (the database was not saved), to see the sources that
  ``-source_type`` then generates;
- on one register file alone in OpenSTA at 904 ps, for its power.

The OpenROAD sessions ran on two threads with the stages' settings
(``supply_layer_rc`` on the top).

3. Results
==========

The worst drop on VDD in each case is given in the following table. The
supply is 0.63 V in every case, the typical one too (the analysis takes
the voltage of the first library read, which is the slow one).

================================================  ===============================  =========  =========  =========
Case                                              Sources                          Power      Drop (mV)  Drop (%)
================================================  ===============================  =========  =========  =========
Tile ``final.odb``, as the final stage, SS        block pins, 20 M6 straps         54.4 mW    15.2       2.41
Same, typical                                     block pins                       64.9 mW    18.5       2.93
Same, VSS at SS                                   block pins                       54.4 mW    19.0       3.01
Same, after extraction in the session             block pins                       54.4 mW    15.2       2.41
Tile, block pins removed, ``BUMPS``               one 70 um bump at the centre     54.4 mW    70.3       11.17
Top grid, as the final stage                      block pins, 30 M9 straps         97.3 mW    7.95       1.26
Top grid, block pins removed, ``BUMPS``           one 70 um bump at (70, 70) um    97.3 mW    87.2       13.84
Top grid, block pins removed, FULL or STRAPS      every M9 node                    97.3 mW    7.95       1.26
Top grid, files at 1.5 mW, tiles at 12.19 mW (1)  block pins                       121.5 mW   2.10       0.33
================================================  ===============================  =========  =========  =========

(1) The fix proposed in section 5, on the same grid. The analysis
prints 24.2 mW as its total there, since it counts each file at the
difference that it is given.

The resistances that the analysis used on the top, printed by its own
debug output, were 0.336 ohm a square on M8 and 0.356 on M9, 0.463 on M5
and 0.487 on M4, with 6.3 ohm a cut on V8 and 11.8 ohm on V4.

4. Diagnosis
============

The final stage's analysis is the wrong one. Item by item:

**Feed points.** With the block pins in place, ``-source_type BUMPS`` has
no effect. The analysis takes its sources from a net's block pins
whenever it has them and generates a pattern only for a net without
them: on both levels, ``BUMPS``, ``FULL`` and ``STRAPS`` read the same with
the pins, and no bump pattern was reported (PSM-0073). So the final
stage is fed over the 30 M9 straps, as sign-off is. Without block pins,
``BUMPS`` falls back to the analysis' default pattern (140 um pitch, 70 um
bumps, every third one for the net), which on the 322.7 by 283.5 um die
leaves one bump for VDD, at (70, 70) um. The drop then grows elevenfold
(1.26% to 13.84% with the register files alone). Of the cases run, only
this one reaches the order of 46.9%. The drop then grows with the load's
distance from the one bump, so the register files' 0.90 mV a milliwatt
gives only the order: 46.9% (295 mV) would take about 330 mW at that
ratio, and less where the load lies further away. The top's cells and
files at the slow corner with the default activity come to about 210 mW
by estimate (the tile's 54.4 mW for its 31,149 cells scaled to the top's
64,070, and the files' 97.3 mW); the top's cells were not placed here,
so their power was not read. The rebuilt
top's databases through ``4_scan_swap.odb`` and the tile's through
``final.odb`` keep their block pins. Whether the final database of the
report that read 46.9% had lost them could not be read.

**Currents.** The analysis takes OpenSTA's power at the slow corner with
the default activity (every input toggling at 0.1 a cycle, propagated),
while sign-off takes the workload's. On the tile this gives 54.4 mW at SS
and 64.9 mW at TT against the 12.19 mW of the tile's sign-off, 4.5 times
as much. Scaled to sign-off's power, the tile's 2.41% becomes about 0.54%,
inside the tile's 1%, in line with its ``ir`` pass. The tiles themselves
draw nothing in the top's analysis, since their Liberty views carry no
power, while sign-off charges each its own run's power.

**Layer resistance of M8 and M9.** The stage's 8.4e-3 and 8.9e-3 kohm/um
are the extraction rules' values at minimum width (8.45e-3 and
8.89e-3). The analysis multiplies them by the LEF's minimum width of
40 nm, which gives 0.336 and 0.356 ohm a square, a little below the
0.4 ohm a square that sign-off takes for M9. They are not the cause.

**Register file power.** The analysis takes each file's Liberty power:
6.08 mW at 904 ps, of which 5.95 mW is internal power of the clock pins
(1.345 pJ on every edge of ``rclk`` and of ``wclk``, both clocked every
cycle) and 0.129 mW leakage. That is 4.1 times the specification's
1.5 mW, and 97.3 mW for the 16 files, which alone give 1.26% on the top's
grid. At 1.5 mW each, with the tiles at 12.19 mW, the same grid reads
0.33%.

One trap of the analysis was met: ``set_pdnsim_inst_power`` adds to the
Liberty's power rather than replacing it. With 1.5 mW given for each
file, the drop rose from 7.95 to 9.91 mV, while the printed total fell to
24.0 mW.

5. Fix
======

The proposed fix, applied in commit 9527022, keeps the analysis at the
slow corner with the default activity, which stays above sign-off's
current. It stops the stage when a supply net has no block pins, instead
of letting the analysis generate one bump. It gives each register file
the specification's 1.5 mW, by the difference to its Liberty power, and
each tile its own run's 12.19 mW (the tile's sign-off power). It drops
``-source_type BUMPS``.

The fix's drop section was run on the top's grid of section 3, where it
read 0.33% on VDD and 0.31% on VSS. With VDD's block pins removed in the
session, it stopped with exit code 1::

    Error: drop_test.tcl, 10 11_final: VDD has no block pins to feed the drop analysis

The analysis' printed total power then reads 73.3 mW below the current
that it charges (16 files at 4.58 mW below their Liberty power), so the
total is to be taken from the table above, not from that line.

6. Not run
==========

The top's cells' power at either corner in this study; a check of
current density. The 46.9% report was not reproduced on its own
database, which is lost. Section 7 gives the run on run 7's routed top.

7. On run 7's routed top
========================

With the fix in the final stage, run 7's top (commit 9527022, final stage
from the detailed route stage) read, at SS with the default activity::

    Net              : VDD
    Total power      : 2.77e-01 W
    Worstcase IR drop: 2.48e-01 V
    Percentage drop  : 39.29 %
    Average IR drop  : 1.50e-02 V

and 50.86% on VSS, with an average drop of 17 mV. The same analysis,
written to a voltage file in a session of its own, puts the worst nodes
in the north band's top row at x 54 um, y 281 um, among the solver's
multiply-accumulate cells (``u_solver/u_cmac``); 84,575 of the 718,734
VDD nodes lie more than 3% down, nearly all in the north band's west
half, where the solver sits, and 14,584 of them belong to the solver.

Sign-off's ``ir`` on the same layout, fed the same way over the 30 M9
pins of each supply but at the workload's activity and the typical
corner, read 1.50% on VDD (10.5 mV) and passed, at 220.4 mW in all, of
which 195.0 mW is in the macros and about 25 mW in the top's own cells
(sign-off 4, run of its own). So the two analyses differ in the current
that they charge the top's own cells: OpenSTA's default activity toggles
every net of the solver, which the workload leaves idle most of the time,
at the slow corner. The 46.9% of run 5 fits the same cause. Sign-off's
figure, on the workload, judges the requirement. The final stage's figure
is a worst case of default activity, and its local drop in the solver's
corner says that the grid there has little margin if the solver ran flat
out. Not run: the final stage's analysis with the workload's
activity, and a check of the north band's strap density against the
solver's own current.
