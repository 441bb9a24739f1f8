==========================================
Acanthus-CE Integration Datasheet
==========================================

.. sectnum::

Macro
=====

``srs_chest`` is the SRS channel estimator of the baseband chip, delivered
as one ASAP7 hard macro. It runs on the core clock ``clk_core`` at
1.10592 GHz (904 ps) and the register clock ``clk_cfg`` at 250 MHz
(4.0 ns), which are asynchronous to each other. Inside it, eight hardened
tiles ``srs_tile`` and sixteen ``fakeregfile_128x64`` register files are
placed in two rows, with the top's own logic in a north and a south band.

This datasheet describes release 1.0 of the macro, made on the top's
layout run 10 at commit 40c4509. Run 10 is run 7's route (commit 9527022)
taken through the ECO stage of commit 2523844, the second ECO round of
commit 3fe4e4d and the third ECO round of commit 05f2aa9, whose full
route left no marker. The tiles are the layout of the tile's run ``tile
route 3`` (commit f640b9a), which the release leaves unchanged.

The macro is not signed off. The release run (``make release``, which is
``make signoff`` with ``signoff run --release`` on both levels and the
project's own checks) ran from a fresh clone of commit 40c4509, and the
sign-off runs of the two levels ended with the following verdict lines.

::

    SIGNOFF FAIL srs_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The tile fails only on the random runs of its ``rtl`` check, a tool row of
the pending list. With the release bars, a check whose misses stand in
the pending list fails instead of standing open, so the groups that
sign-off 7 left open fail here: the top's ``clocks`` (register clock pin
slew) and ``electrical`` (slew), and the tile's ``rtl``. The top's
``levels`` fails only because the tile report that it reads, sign-off
7's, stands open on that ``rtl`` row. Every other check of both levels
passes, among them setup (+9.7 ps at SS), hold (+2.4 ps at FF in
``func``, +3.9 ps at FF in ``shift``), routing, LVS and DRC. Apart from
run times, every figure in the two levels' reports equals sign-off 7's on
the same layouts, and the top's ``record`` check passed on them.

The top's figures come from the release run's report of its whole run
and its log, from the own checks of the same release run, and from run
10's final stage report. The tile's figures come from the release run's
report of the tile. The release run gives every sign-off figure that this
datasheet quotes, so none is taken from sign-off 7 (the record runs of
the same run 10 layout at commit 79d6410). The figures that the layout
does not move (pins, layers, port budgets, resets and scan chain lengths)
name the run that read them.

Outline
=======

The outline is given in the following table.

=================================  ==============================================  ==================================
Item                               Value                                           Run, commit
=================================  ==============================================  ==================================
Die                                322.704 um x 283.500 um (91,486.6 um2)          release 1.0, 40c4509 (run 10),
                                                                                   and run 10's abstract
Core                               320.976 um x 281.340 um (90,303.4 um2),         release 1.0, 40c4509 (run 10)
                                   margins 0.864 um (x) and 1.080 um (y)
Tile                               66.096 um x 105.840 um                          release 1.0, 40c4509
                                                                                   (tile route 3, f640b9a)
Cells, top's own                   67,741 in the final stage's report, without     run 10, 05f2aa9 (final stage)
                                   fill and tap cells
Cells, top's own, in sign-off      67,717 (``placed_cells``)                       release 1.0, 40c4509 (run 10)
Cell area, top's own               9,733.6 um2                                     release 1.0, 40c4509 (run 10)
Cells, with eight tiles            8 x 31,149 + 67,741 = 316,933                   tile route 3, f640b9a;
                                                                                   run 10, 05f2aa9 (final stage)
=================================  ==============================================  ==================================

Pins
====

Signal pins sit on the die edge, at least 0.288 um apart (six M4 or M5
tracks). The stream pins lie on the west and east edges within the north
band, which spans from the top of the north tile row (about y = 244.7 um)
to the core's top edge (y = 282.42 um). The south edge pins lie in three
groups, each placed within a share of the die width that the pin settings
give (0.06 to 0.36, 0.42 to 0.56 and 0.62 to 0.94 of the width, from west
to east). The groups are listed in the following table. The spans are
those of the pin shapes in the abstract LEF of run 7 (9527022), and run
10's abstract LEF (``build/srs_chest/views``) gives the same spans. The
abstract also holds the exact positions.

==================  =========================================================  =====  =====  ======  ====================
Group               Ports                                                      Pins   Edge   Layer   Span
==================  =========================================================  =====  =====  ======  ====================
Spectra stream      ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,                131    west   M4      y 244.7 to 282.1 um
                    ``s_axis_tlast``, ``s_axis_tready``
Estimate stream     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,                 67     east   M4      y 247.2 to 272.3 um
                    ``m_axis_tlast``, ``m_axis_tready``
Test                ``scan_en``, ``test_mode``, ``scan_in[16:0]``,             36     south  M5      x 19.4 to 115.9 um
                    ``scan_out[16:0]``
Clocks and resets   ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``   4      south  M5      x 135.8 to 171.0 um
Register port       ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``,                75     south  M5      x 200.3 to 221.6 um
                    ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
Supplies            ``VDD``, ``VSS``                                           30     face   M9      every M9 strap
                                                                               each
==================  =========================================================  =====  =====  ======  ====================

The north edge carries no pin.

Orientation
===========

The views were written, and the macro was timed, routed and checked, in
orientation R0, with its origin at the lower left corner of the die.
Inside the macro the north tile row is R0 and the south row MX, and the
register files are MY in the north row and R180 in the south row. No other
orientation of the macro has been routed or checked.

Keep-outs and routing layers
============================

The abstract LEF obstructs every layer that the macro uses over the span
of its rows, not over the whole die. In the tile's abstract (rebuild of
16601be) the obstructions run from y = 0.043 um to 104.891 um of the
105.840 um die, and the top blocks the strip left at the far edge in its
own detailed route stage (run record "top clock tree and route", section
"Detailed route"). The top's abstract has not been read for such strips,
so the chip should block the whole die of the macro on M1 to M9, place no
cell over it and reach the signal pins from outside its edge. The layers
are used as listed in the following table.

==========  =================================================================
Layer       Use inside the macro
==========  =================================================================
M1          cell pins, supply rails (0.018 um on a 0.54 um pitch)
M2          signals, supply rails
M3          signals
M4          signals and clocks, west and east pins, register file supply pins
M5          signals and clocks, south pins, supply straps (0.12 um pairs, eight
            a tile column, and over each register file on a 2.16 um pitch)
M6          signals and clocks, the tiles' supply pins
M7          signals and clocks, supply straps over the tiles (0.544 um on a
            5.4 um pitch)
M8          supply straps only, horizontal (1.6 um, 0.8 um apart, 10.8 um pitch)
M9          supply straps only, vertical (1.6 um, 0.8 um apart, 10.8 um pitch),
            the macro's supply pins
==========  =================================================================

Signals route on M2 to M7 and clock nets on M4 to M7. Inside the tiles,
routing stops at M6.

Power
=====

The macro has one supply pair, ``VDD`` and ``VSS``, whose pins are the M9
straps. The grid runs from M9 and M8 down to the core rails through the M5
straps, to the tiles' M6 straps through M7, and to the register files' M4
pins through their own M5 straps. The release run's drop analysis fed
each net over its 30 pin shapes on M9, so the chip's grid must connect to
every M9 strap of each net.

The static drop limit is 3% of the supply per rail, from the M9 pins to
the cells. It is shared as given in the following table.

====================  ======  ===============================================  ===================================
Level                 Limit   Result                                           Run, commit
====================  ======  ===============================================  ===================================
``srs_tile``          1%      ``ir`` passed, 0.34% (2.36 mV) on ``VDD`` and    release 1.0, 40c4509
                              0.30% (2.13 mV) on ``VSS``                       (tile route 3, f640b9a)
``srs_chest``         2%      ``ir`` passed, 1.52% (10.6 mV) on ``VDD`` and    release 1.0, 40c4509 (run 10)
                              1.10% (7.7 mV) on ``VSS``
====================  ======  ===============================================  ===================================

On both rails the top's worst node lies at the north band's west end,
at (45.5, 248.1) um on ``VDD`` and (44.6, 246.8) um on ``VSS``.

The plan budgets 1.5 mW for each register file. The top's sign-off
configuration does not set that figure, so sign-off takes each register
file's power from its Liberty view. The release run's ``power`` check
read 221.9 mW on the workload at 904 ps at the typical corner. Of that,
195.0 mW is in the macros, with each tile counted at its own run's
12.19 mW (release 1.0, 40c4509, tile route 3). The 97.4 mW left for the
sixteen register files comes to about 6.1 mW each, about four times the
plan's budget (section 12). The remaining 27.0 mW is the top's own logic,
8.8 mW of it in the clock network.

Clocks
======

Both clocks enter on the south edge and are listed in the following
table.

============  =============  ==================  ===============================================
Clock         func period    shift period        Tree
============  =============  ==================  ===============================================
``clk_core``  904 ps         10 ns               port, then a root buffer and the macro's own
                                                 trunk to taps by region, each tap with its own
                                                 subtree, and the tile and register file clock
                                                 pins hung on the trunk early by their leads
``clk_cfg``   4.0 ns         10 ns               register port and chain 16 only
============  =============  ==================  ===============================================

The ``clk_core`` tree is the one of the architecture plan (Acanthus-CE SRS
Channel Estimator, section "Clock distribution"), and run 7 is its
first routed layout. Run 10 keeps that tree. Its ECO stage balanced the
clock again on extracted parasitics at SS and FF, and the later rounds
sized up the leaf drivers over 55 ps at TT by one size. The port at
x = 135.8 um drives one root buffer. A trunk of BUFx16f buffers, placed
from the floorplan, runs from that buffer to fixed taps in the south
band, in the channels between the tiles and the east strip, and in the
north band. The tree builder grows only each tap's subtree and each
gated net's. Each clock gate sits on the trunk net above its tap, so the
builder never clones a gate. Chains of delay buffers
hold the early branches back to the latest register. Each tile and
register file clock pin hangs on the trunk by one buffer at the trunk and
one beside its pins, ahead of the registers by its lead. The lead is the
tile's own insertion delay for a tile and 50 ps for a register file.

The clock insertion delays are given in the following table, as the mean
clock arrival at the registers. The top's own clock tree check reads the
same means at SS and FF.

============================  =========  =========  =========  ===================================================
Sinks                         SS         TT         FF         Run, commit
============================  =========  =========  =========  ===================================================
``clk_core``, top registers   596.9 ps   450.3 ps   366.0 ps   release 1.0, 40c4509 (run 10)
``clk_core``, tile registers  226.8 ps   170.5 ps   139.3 ps   release 1.0, 40c4509 (tile route 3, f640b9a)
``clk_cfg``, top registers    96.3 ps    69.3 ps    54.9 ps    release 1.0, 40c4509 (run 10)
============================  =========  =========  =========  ===================================================

After routing, the top's ``clk_core`` registers arrive from 566.0 to
648.3 ps at SS (skew 82.4 ps) and from 325.4 to 391.4 ps at FF (skew
66.0 ps), in the release run's own clock tree check on run 10. The check
allows 30 ps about the mean and fails on this spread, whose furthest
register lies 51.4 ps from the mean at SS and 40.5 ps at FF (section
12). The clock pins of the tiles and register files reached the leads
given in the following table, read by the same check.

=========================  ============  ===============================  ===============================
Clock pins                 Intended      Lead at SS                       Lead at FF
=========================  ============  ===============================  ===============================
8 tile pins                226.8 ps SS,  178.5 to 252.4 ps, 1 pin more    97.1 to 169.5 ps, 2 pins more
                           139.3 ps FF   than 30 ps off                   than 30 ps off
32 register file pins      50 ps         41.7 to 85.1 ps, 2 pins more     15.6 to 82.0 ps, 4 pins more
                                         than 30 ps off                   than 30 ps off
=========================  ============  ===============================  ===============================

The port budgets of section 8 count from the mean clock arrival at the
macro's registers. So the chip's registers at the stream ports must be
clocked at that mean, and the chip's tree must reach the ``clk_core`` pin
ahead of them by the macro's insertion delay (596.9 ps at SS, 450.3 ps
at TT and 366.0 ps at FF in release 1.0, 40c4509, on run 10). The macro
treats its tiles in the same way. The Liberty views time every arc from
the ``clk_core`` and ``clk_cfg`` pins, with that insertion delay inside
the arc, so a chip timed with them needs no latency setting for the
macro; the derate that they carry, and what it asks of the chip, are given
in section 13 (Hand-off files).

The release run's ``clocks`` check found every port register within its
window of the mean at every corner, as given in the following table
(release 1.0, 40c4509, run 10). Each corner's figure is the furthest port
register's distance from the mean.

======  ============  ==============  ========  =========  =========  =========
Mode    Clock         Port registers  Window    SS         TT         FF
======  ============  ==============  ========  =========  =========  =========
func    ``clk_core``  231             45.2 ps   30.9 ps    17.8 ps    20.3 ps
func    ``clk_cfg``   84              200 ps    4.3 ps     4.9 ps     5.4 ps
shift   ``clk_core``  16              500 ps    31.9 ps    20.3 ps    37.1 ps
shift   ``clk_cfg``   2               500 ps    4.1 ps     4.7 ps     5.2 ps
======  ============  ==============  ========  =========  =========  =========

The same check judges the register clock pin slew at TT against 60 ps
and fails on it, with 67.5 ps on 16 of 9,578 register clock pins in both
modes, the widest on a ``u_wport_7/write_mask_b[48]`` clone (section
12). Run 10's final stage reads a widest register clock pin slew of
75.0 ps with the slow and fast corners loaded.

Port budgets
============

Each interface is constrained in each mode as given in the following
table. Delays are in ps, outside the macro, from the mean clock arrival at
its registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 5 fF, in both modes, as the SDC and the sign-off
configuration state.

=================  =====  ==================================================  =========  =======  =======
Interface          Mode   Ports                                               Clock      Max      Min
=================  =====  ==================================================  =========  =======  =======
Spectra stream     func   ``s_axis_tdata``, ``s_axis_tvalid``,                clk_core   405      0
                          ``s_axis_tlast`` in; ``s_axis_tready`` out
Estimate stream    func   ``m_axis_tready`` in; ``m_axis_tdata``,             clk_core   360      0
                          ``m_axis_tvalid``, ``m_axis_tlast`` out
Register port      func   ``cfg_req``, ``cfg_we``, ``cfg_addr``,              clk_cfg    2,000    0
                          ``cfg_wdata`` in; ``cfg_ack``, ``cfg_rdata`` out
Scan, chains 0-15  shift  ``scan_in[15:0]`` in, ``scan_out[15:0]`` out        clk_core   2,000    0
Scan, chain 16     shift  ``scan_in[16]`` in, ``scan_out[16]`` out            clk_cfg    2,000    0
=================  =====  ==================================================  =========  =======  =======

The scan ports are false paths in ``func``, and the stream and register
ports in ``shift``. Both reset pins are bounded by one ``clk_core`` period
from the pin (904 ps in ``func``, 10 ns in ``shift``), with no hold check,
because their release is resynchronized. ``scan_en`` and ``test_mode``
are held at 0 in ``func`` and at 1 in ``shift``.

Sign-off used 27 ps of setup and 8 ps of hold uncertainty on both clocks,
5% on-chip variation on cells and nets, and 10% on the register files.

Resets
======

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. Both clocks must run during a reset, and the
specification sets no order between the two resets. Their minimum lengths
and the effect of each alone are specified in the Acanthus-CE Interface
Specification, section 5, and summarized in the following table.

================  ==========================  ==============================================================
Reset             Minimum low time            Effect alone
================  ==========================  ==============================================================
``rst_core_n``    16 ``clk_core`` cycles      every register to its reset value, SRAM contents kept but
                  (14.5 ns)                   unused, ports in work and queued estimates lost;
                                              ``s_axis_tready`` and ``m_axis_tvalid`` low from the
                                              assertion; an unacknowledged register access runs once after
                                              the reset, an acknowledged one is not repeated
``rst_cfg_n``     3 ``clk_cfg`` cycles        core untouched, an access that the core started completes;
                  (12 ns)                     ``cfg_ack`` low from the assertion and the handshake cleared;
                                              a new request is taken once the core's acknowledge has
                                              returned low
================  ==========================  ==============================================================

When each port resumes after a reset is specified in the Acanthus-CE
Interface Specification, section 5. In ``shift``, ``test_mode`` at 1 bypasses every reset
synchronizer, so the reset pins act directly.

Scan
====

Scan is full scan with mux-D flops, stitched after placement. Every flop
is in a chain except the synchronizer flops, and no chain ends on a
synchronizer's first stage. The chains are listed in the following table.

=====================  ======  =============================================  ==============  =============================================
Chains                 Clock   Content                                        Length          Run, commit
=====================  ======  =============================================  ==============  =============================================
top 0 to 15            core    two tile chains each, then 592 of the top's    2,686 flops     release 1.0, 40c4509 (run 10)
(``scan_in[c]`` to             ``clk_core`` scan flops                        each
``scan_out[c]``)
top 16                 cfg     the 92 ``clk_cfg`` scan flops                  92              release 1.0, 40c4509 (run 10)
tile 0 to 3, per tile  core    all tile flops, balanced by placement          1,047 each      release 1.0, 40c4509 (tile route 3, f640b9a)
=====================  ======  =============================================  ==============  =============================================

All 43,068 flops of the top's chains were shifted through on run 10's
routed netlist in the release run (40c4509). Chains 0 to 15 each hold
2,094 tile flops and 592 of the 9,472 top ``clk_core`` scan flops, as the
scan shift check prints them. The 14 synchronizer flops stay outside the
chains.

Shift runs at 100 MHz on both clock ports, with ``scan_en`` and
``test_mode`` at 1. Only shift is specified and timed. No capture mode or
test pattern has been written.

The chains were shifted on the routed netlists of both levels
(``scripts/scan_shift.py``, ``make scan-shift``). Each chain is traced on
the database, and its netlist is simulated in Icarus with cell models from
the kit's Liberty functions, the top with the tile's own stitched netlist
in every tile. Random bits are shifted at 10 ns for the traced length plus
256 cycles, and every output must repeat its input after exactly the
traced length. Every chain of both levels passed in the release run's
scan shift check, on the databases of run 10 and tile route 3.

Register port and streams
=========================

The protocols, bit layouts and conflict outcomes of the three interfaces
are specified in the Acanthus-CE Interface Specification: the spectra
stream in section 2, the estimate stream in section 3, the register port
and its register map in section 4, and the conflict outcomes in section
6. In short, the spectra stream takes 512 beats of 128 bits a port, the
estimate stream gives 97 beats of 64 bits a port, and the register port
is a four-phase level handshake on ``clk_cfg``, whose latency section 4,
subsection Protocol, gives.

Open and estimated figures
==========================

The register files have only a typical timing view, which gives 218 ps of
read delay and 50 ps of setup and hold on every input. Sign-off therefore
derates them by 10% at every corner. The figures that rest on that view
are given in the following table.

===============================================  ==============================================  ===================================
Figure                                           Value                                           Run, commit
===============================================  ==============================================  ===================================
Register file read and write timing, all         typical view with 10% derate                    every run
corners
Register file clock lead on the trunk            50 ps intended, 41.7 to 85.1 ps at SS and       release 1.0, 40c4509 (run 10,
                                                 15.6 to 82.0 ps at FF (2 of 32 pins more than   own clock tree check)
                                                 30 ps off at SS, 4 at FF)
Register file power in the drop analysis         about 6.1 mW each from the Liberty view (plan   release 1.0, 40c4509 (run 10)
                                                 1.5 mW), not set in the configuration
Top power                                        221.9 mW on the workload at TT, of which        release 1.0, 40c4509 (run 10)
                                                 195.0 mW in the macros
===============================================  ==============================================  ===================================

The items that stand open in the pending list are given in the following
table, with the release run's figures. Each of them fails in the release
run.

==============================  ============================================================  ===================================
Item                            Figure                                                        Run, commit
==============================  ============================================================  ===================================
Slew                            151 pins over 320 ps at SS (147 TT, 215 FF), worst 553.0 ps   release 1.0, 40c4509 (run 10)
                                on ``u_ram_a_7``'s wire buffers
Clock pin slew                  67.5 ps at TT on 16 of 9,578 register clock pins (60 ps       release 1.0, 40c4509 (run 10)
                                limit)
Register clock tree (own)       at SS registers up to 51.4 ps from their mean (skew           release 1.0, 40c4509 (run 10,
                                82.4 ps), file pins 35.1 ps and tile pins 48.3 ps off their   own check)
                                leads, at FF 40.5 ps (skew 66.0 ps), 34.4 ps and 42.2 ps
Register fanout (own)           ``u_sequencer/rec_valid`` drives 17 leaf sinks (16 allowed)   release 1.0, 40c4509 (run 10,
                                                                                              own check)
Tile ``rtl`` check              a tool row: random runs differ at a register clone (179       release 1.0, 40c4509 (tile route
                                differences)                                                  3), as in the tile's runs at
                                                                                              9527022, e63f062, ed0b35d and
                                                                                              dbbab30
==============================  ============================================================  ===================================

Of the release run's own checks, the clock tree check and the top's
fanout check fail on the rows above. ``check-bad-inputs-2`` fails as well,
because its planted fault on a cloned clock gate (``BROKEN=gate``) cannot
be planted in a layout with no cloned gate, which is a row of the pending
list. Its other planted faults fail their checks as meant. Every other
own check passes, the clone check among them (1,220 register clones, one
of them through the copy of its original's next-state logic). A fourth
ECO round (run 11) read 79 slew pins at SS and 61.7 ps of clock pin slew
at TT, and moved one of ``rec_valid``'s solver sinks onto its clone, but
its route ended with 16 markers, so release 1.0 does not take it.

Flat timing (own check, both levels' netlists and parasitics) passes at
every boundary in the release run: hold from the tiles into the top
+16.5 ps at SS and +13.2 ps at FF, into the tiles +95.7 and +43.3 ps, and
setup from the tiles into the top +46.9 ps at SS.

The register files have no layout in the kit, so their cells in the top's
GDS are empty, and the chip's layout checks see no shapes there.

Hand-off files
==============

``make views``, run after ``make signoff``, fills one folder per level
under ``build/views`` with links to the files of that ``make signoff``:
the final stage's GDS, the views of the routed level, and the parasitics
and constraints that the level's sign-off run read. The files of the top
are listed in the following table. The tile's folder
(``build/views/srs_tile``) holds the same set under the name
``srs_tile``, for flat timing and simulation of the chip.

================================  =============================================================
File                              Use
================================  =============================================================
``srs_chest.gds``                 layout, with the tile's cells from its own GDS and empty
                                  register file cells
``srs_chest.lef``                 abstract for placement and routing
``srs_chest_slow.lib``            timing model at SS
``srs_chest_typical.lib``         timing model at TT
``srs_chest_fast.lib``            timing model at FF
``srs_chest.v``                   final netlist, with ``srs_tile`` and ``fakeregfile_128x64``
                                  instances
``srs_chest_slow.spef``           parasitics that sign-off extracted for SS
``srs_chest_typical.spef``        parasitics for TT
``srs_chest_fast.spef``           parasitics for FF
``srs_chest_func_slow.sdc``       constraints of ``func`` at SS, as sign-off read them
``srs_chest_func_typical.sdc``    ``func`` at TT
``srs_chest_func_fast.sdc``       ``func`` at FF
``srs_chest_shift_slow.sdc``      constraints of ``shift`` at SS
``srs_chest_shift_typical.sdc``   ``shift`` at TT
``srs_chest_shift_fast.sdc``      ``shift`` at FF
================================  =============================================================

The constraints are written out by sign-off's timer, so they need none of
the project's scripts. Their port delays count from a reference register
clock pin, which sign-off picks at each corner as the one nearest the
mean arrival, so each corner has a file of its own. ASAP7 has one set of
extraction rules, and on the tile's timing run (rebuild of 16601be) the
three parasitics files were identical.

Each Liberty view is written in a session with one corner loaded. The
constraints' driving cells are left out, so that no cell's delay enters an
arc, since the chip times its own drivers up to the macro's pins; the
ports switch with the transitions that those cells give them. The views
stage adds sign-off's derate (5% on cells and nets, 10% on the register
files) to every arc (``scripts/views_derate.tcl``):
each setup and hold arc reads as sign-off's timing of the same layout
implies, and each clock to output arc holds the latest derated delay at
the 5 fF load. A Liberty arc holds one delay for the latest and the
earliest path alike, so a chip timed with these views sets no late derate
on the macro's cell and an early derate of 0.95 / 1.05, which turns the
latest delay into sign-off's earliest, as the macro's own constraints do
for its tiles::

    set_timing_derate -late  1.00                 -cell_delay [get_lib_cells */srs_chest]
    set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay [get_lib_cells */srs_chest]

A clock to output arc holds the output's latest path; hold at the chip's
registers that the outputs reach is met by the minimum budgets of section
8, which sign-off holds.

Each level's views, set against that level's sign-off run of the same
layout by ``scripts/liberty_ports.py``, read no arc short of sign-off by
over the comparison's 0.5 ps tolerance at SS, TT and FF: the tile's
(tile route 3's layout, rebuilt at commit a123df4) within 0.3 ps
(``runs/liberty_ports.rst``, section 4), and the top's (run 16, the
layout of sign-off 9) at most 0.4 ps short, on 65 compared arcs
(section 6). Arcs for which sign-off lists no path of their own are
named there and not compared. A chip timed with these views and the
derate settings above reads each compared arc within 0.5 ps of the
macro's sign-off; a chip that wants no residue adds 0.5 ps to its checks
at the macro's pins.

Release 1.0's views (commit 40c4509), the views of the last release,
carry no derate. Set against the release run's timing by the comparison of that
time, they read short of sign-off by the amounts in the following table,
in ps. A chip timed with release 1.0's views adds these amounts as margin
to the checks and delays of the arcs named (the hold figures to its hold
checks at the macro's inputs, the setup figures to its setup checks there,
the output figures to the macro's clock to output delays). That comparison
counted each arc from the midway of the reference pin's early and late
clock arrivals and took the driving cells' delays into the arc, so these
amounts are high: by 26.7 ps on the tile's SS hold arcs, where the present
comparison reads the same kind of views 17.1 to 18.5 ps short.

=========  ===================  ===============  ===============  ===============
Level      Arcs                 SS               TT               FF
=========  ===================  ===============  ===============  ===============
tile       input setup          25.8 to 27.8     19.2 to 20.9     15.3 to 16.9
tile       input hold           43.6 to 45.1     31.2 to 32.5     24.3 to 25.5
tile       output               15.0 to 18.2     9.7 to 11.9      7.1 to 8.7
top        spectra setup        69.1 to 78.5     25.1 to 62.3     up to 48.7
top        spectra hold         88.0 to 91.4     65.0 to 68.9     51.1 to 53.6
top        estimate hold        92.9             70.2             54.8
top        register port hold   34.0 to 40.9     25.5 to 26.2     17.7 to 18.2
top        outputs              9.3 to 34.6      5.5 to 21.9      4.8 to 15.2
=========  ===================  ===============  ===============  ===============
