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

The macro is not signed off. The open items are those of the top's
seventh sign-off run (sign-off 7, record runs at commit 79d6410 on run
10, section "Open and estimated figures" below). The other figures in this
datasheet come from the top's fourth sign-off run (sign-off 4, run at
commit 07ab003) and the
tile's run ``tile route 3`` (commit f640b9a), unless a row names another
run. Sign-off 4 judged the routed top of run 7 (commit 9527022), which
has the RTL with its three changes after the freeze and the top's own
clock trunk. Run 7's final stage took the detailed route stage's database
and left the ECO stage out, so no figure of the top carries a repair on
extracted parasitics.

The top's figures were read from run 7's final stage reports, its
abstract and layout, sign-off 4's own checks and the separate sign-off
run of its ``power`` and ``ir`` checks. Sign-off 4's report of its whole
run was not read, since it was no longer in its output folder. The
figures of the open items come from the pending list. A figure that none
of these sources gives is kept from sign-off 3 (run 5's route after the
ECO stage, commit 530d3ef) and marked as such.

Outline
=======

The outline is given in the following table.

=================================  ==============================================  ==================================
Item                               Value                                           Run, commit
=================================  ==============================================  ==================================
Die                                322.704 um x 283.500 um (91,486.6 um2)          run 7, 9527022 (abstract, layout)
Core                               320.976 um x 281.340 um (90,303.4 um2),         run 7, 9527022 (layout)
                                   margins 0.864 um (x) and 1.080 um (y)
Tile                               66.096 um x 105.840 um                          tile route 3, f640b9a
Cells, top's own                   60,677 in the final stage's report, without     run 7, 9527022
                                   fill and tap cells
Cell area, top's own               9,168.6 um2, not read for sign-off 4            sign-off 3, 530d3ef
Cells, with eight tiles            8 x 31,149 + 60,677 = 309,869                   tile route 3, f640b9a;
                                                                                   run 7, 9527022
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
those of the pin shapes in the abstract LEF of run 7 (9527022), which
also holds the exact positions.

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
pins through their own M5 straps. Sign-off 4's drop analysis fed each net
over its 30 pin shapes on M9, so the chip's grid must connect to every M9
strap of each net.

The static drop limit is 3% of the supply per rail, from the M9 pins to
the cells. It is shared as given in the following table.

====================  ======  ===================================================  ========================================
Level                 Limit   Result                                               Run, commit
====================  ======  ===================================================  ========================================
``srs_tile``          1%      ``ir`` passed, drop not recorded in the run records  tile sign-off, f640b9a
``srs_chest``         2%      ``ir`` passed, 1.50% (10.5 mV) on ``VDD`` and        sign-off 4, power and drop run, 9527022
                              1.09% (7.6 mV) on ``VSS``
====================  ======  ===================================================  ========================================

The plan budgets 1.5 mW for each register file. The top's sign-off
configuration does not set that figure, so sign-off takes each register
file's power from its Liberty view. The ``power`` check of sign-off 4,
run together with ``ir`` in a sign-off run of their own on run 7's
routed top (9527022), read 220.4 mW on the workload at 904 ps at the
typical corner. Of that, 195.0 mW is in the macros, with each tile
counted at its own run's 12.19 mW (tile sign-off, f640b9a). The 97.4 mW
left for the sixteen register files comes to about 6.1 mW each, about
four times the plan's budget (section 12).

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
first routed layout. The port at x = 135.8 um drives one root buffer. A
trunk of BUFx16f buffers, placed from the floorplan, runs from that buffer
to fixed taps in the south band, in the channels between the tiles and
the east strip, and in the north band. The tree builder grows only each
tap's subtree and each gated net's. Each clock gate sits on the trunk net
above its tap, so the builder never clones a gate. Chains of delay buffers
hold the early branches back to the latest register. Each tile and
register file clock pin hangs on the trunk by one buffer at the trunk and
one beside its pins, ahead of the registers by its lead. The lead is the
tile's own insertion delay for a tile and 50 ps for a register file.

The clock insertion delays are given in the following table, as the mean
clock arrival at the registers. The top's figures at TT were not read,
since run 7's final stage reports and the own clock tree check cover only
SS and FF. The tile's own clock tree check in sign-off 4 read the tile's
SS and FF figures again.

============================  =========  =========  =========  ===================================================
Sinks                         SS         TT         FF         Run, commit
============================  =========  =========  =========  ===================================================
``clk_core``, top registers   549.7 ps   not read   340.1 ps   run 7, 9527022 (final stage, own clock tree check)
``clk_core``, tile registers  226.8 ps   170.5 ps   139.3 ps   tile timing run, rebuild of 16601be
``clk_cfg``, top registers    97.1 ps    not read   55.2 ps    run 7, 9527022 (own clock tree check)
============================  =========  =========  =========  ===================================================

After routing, the top's ``clk_core`` registers arrive from 487.0 to
583.9 ps at SS (skew 96.9 ps) and from 265.7 to 372.8 ps at FF (skew
107.1 ps). The own check allows 30 ps about the mean and fails on this
spread (section 12). The clock pins of the tiles and register files reached
the leads given in the following table, read by the own clock tree check
on run 7 (9527022).

=========================  ============  ===============================  ===============================
Clock pins                 Intended      Lead at SS                       Lead at FF
=========================  ============  ===============================  ===============================
8 tile pins                226.8 ps SS,  245.1 to 292.0 ps, 4 pins more   146.5 to 190.6 ps, 1 pin more
                           139.3 ps FF   than 30 ps off                   than 30 ps off
32 register file pins      50 ps         42.1 to 102.4 ps, 18 pins more   6.4 to 93.8 ps, 18 pins more
                                         than 30 ps off                   than 30 ps off
=========================  ============  ===============================  ===============================

The port budgets of section 8 count from the mean clock arrival at the
macro's registers. So the chip's registers at the stream ports must be
clocked at that mean, and the chip's tree must reach the ``clk_core`` pin
ahead of them by the macro's insertion delay (549.7 ps at SS and 340.1 ps
at FF in run 7, 9527022). The macro treats its tiles in the same way. The
Liberty views time every arc from the ``clk_core`` and ``clk_cfg`` pins,
with that insertion delay inside the arc, so a chip timed with them needs
no latency setting for the macro.

Sign-off 3 (530d3ef) found the port registers within its window of the
mean at every corner. That check of sign-off 4 was not read. Run 7's final
stage read a worst register clock pin slew of 59.3 ps over SS and FF,
within the 60 ps limit, and the pending list has held no clock pin slew
item since sign-off 4. The clock pin slew at TT was not read for this
datasheet.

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

The first access in the first cycle after a reset ends is served
normally. In ``shift``, ``test_mode`` at 1 bypasses every reset
synchronizer, so the reset pins act directly.

Scan
====

Scan is full scan with mux-D flops, stitched after placement. Every flop
is in a chain except the synchronizer flops, and no chain ends on a
synchronizer's first stage. The chains are listed in the following table.

=====================  ======  =============================================  ==============  ===================
Chains                 Clock   Content                                        Length          Run, commit
=====================  ======  =============================================  ==============  ===================
top 0 to 15            core    two tile chains each, then 592 of the top's    2,686 flops     run 7, 9527022
(``scan_in[c]`` to             ``clk_core`` scan flops                        each
``scan_out[c]``)
top 16                 cfg     the 92 ``clk_cfg`` scan flops                  92              run 7, 9527022
tile 0 to 3, per tile  core    all tile flops, balanced by placement          1,047 each      tile route 3, f640b9a
=====================  ======  =============================================  ==============  ===================

All 43,068 flops of the top's chains were shifted through on run 7's
routed netlist (9527022). Chains 0 to 15 each hold 2,094 tile flops and
592 of the 9,472 top ``clk_core`` scan flops, as the scan shift check
prints them. The 14 synchronizer flops stay outside the chains.

Shift runs at 100 MHz on both clock ports, with ``scan_en`` and
``test_mode`` at 1. Only shift is specified and timed. No capture mode or
test pattern has been written.

The chains were shifted on the routed netlists of both levels
(``scripts/scan_shift.py``, ``make scan-shift``). Each chain is traced on
the database, and its netlist is simulated in Icarus with cell models from
the kit's Liberty functions, the top with the tile's own stitched netlist
in every tile. Random bits are shifted at 10 ns for the traced length plus
256 cycles, and every output must repeat its input after exactly the
traced length. Every chain of both levels passed in sign-off 4's scan
shift check, which ran on its own on the databases of run 7 (9527022)
and tile route 3.

Register port and streams
=========================

The protocols, bit layouts and conflict outcomes of the three interfaces
are specified in the Acanthus-CE Interface Specification: the spectra
stream in section 2, the estimate stream in section 3, the register port
and its register map in section 4, and the conflict outcomes in section
6. In short, the spectra stream takes 512 beats of 128 bits a port, the
estimate stream gives 97 beats of 64 bits a port, and the register port
is a four-phase level handshake on ``clk_cfg`` of about 6 cycles an
access.

Open and estimated figures
==========================

The register files have only a typical timing view, which gives 218 ps of
read delay and 50 ps of setup and hold on every input. Sign-off therefore
derates them by 10% at every corner. The figures that rest on that view
are given in the following table.

===============================================  ==============================================  ========================================
Figure                                           Value                                           Run, commit
===============================================  ==============================================  ========================================
Register file read and write timing, all         typical view with 10% derate                    every run
corners
Register file clock lead on the trunk            50 ps intended, 42.1 to 102.4 ps at SS and      run 7, 9527022 (own clock tree check)
                                                 6.4 to 93.8 ps at FF (18 of 32 pins more than
                                                 30 ps off at each corner)
Register file power in the drop analysis         about 6.1 mW each from the Liberty view (plan   sign-off 4, power and drop run, 9527022
                                                 1.5 mW), not set in the configuration
Top power                                        220.4 mW on the workload at TT, of which        sign-off 4, power and drop run, 9527022
                                                 195.0 mW in the macros
===============================================  ==============================================  ========================================

The items that stand open in the pending list are given in the following
table. Every item of the top stands for sign-off 7 (run 10: run 7's route
through the ECO stage of commit 2523844, the second ECO round of commit
3fe4e4d and the third of commit 05f2aa9; record run at commit 79d6410).
Setup (+9.7 ps at SS), hold (+2.4 ps at FF, +3.9 ps in shift), routing,
LVS and DRC pass there.

==============================  ============================================================  ======================================
Item                            Figure                                                        Run, commit
==============================  ============================================================  ======================================
Slew                            151 pins over 320 ps at SS (147 TT, 215 FF), worst 553.0 ps   sign-off 7, 79d6410
                                on ``u_ram_a_7``'s wire buffers
Clock pin slew                  67.5 ps at TT on 16 of 9,578 register clock pins (60 ps       sign-off 7, 79d6410
                                limit)
Register clock tree (own)       at SS registers up to 51.4 ps from their mean (skew           sign-off 7 own check
                                82.4 ps), file pins 35.1 ps and tile pins 48.3 ps off their
                                leads, at FF 40.5 ps (skew 66.0 ps), 34.4 ps and 42.2 ps
Register fanout (own)           ``u_sequencer/rec_valid`` drives 17 leaf sinks (16 allowed)    sign-off 7 own check
Tile ``rtl`` check              a tool row: random runs differ at a register clone (179       tile sign-off runs at 9527022; alone at
                                differences)                                                  e63f062 and ed0b35d
==============================  ============================================================  ======================================

Flat timing (own check, both levels' netlists and parasitics) passes at
every boundary on sign-off 7: hold from the tiles into the top +16.5 ps
at SS and +13.2 ps at FF, into the tiles +95.7 and +43.3 ps. Power on
the workload at TT is 221.9 mW and the static IR drop 1.52% on VDD and
1.10% on VSS (sign-off 7); the power and drop rows above that name
sign-off 4 keep its figures.

The register files have no layout in the kit, so their cells in the top's
GDS are empty, and the chip's layout checks see no shapes there.

The Liberty views are written from the constraints without any driving
cell (commit 886c608). Before that change, the data inputs kept the SDC's
driving cell, and on the tile rebuilt at commit 16601be views written with
and without it differed as given in the following table, for all 190 tile
inputs with arcs.

======  ================================  ================================  ==================
Corner  Setup arcs with the driving cell  Hold arcs with the driving cell   Clock to output
======  ================================  ================================  ==================
SS      4.9 to 7.8 ps larger              4.2 to 6.2 ps smaller             unchanged
FF      2.2 to 3.3 ps larger              1.9 to 3.1 ps smaller             unchanged
======  ================================  ================================  ==================

Sign-off 4 timed the tiles by the views without driving cells.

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

Each Liberty view is written in a session with one corner loaded, with
the SDC's driving cell kept off the clock pins, so that no arc carries a
driver's delay on the clock. The data inputs keep the SDC's
``BUFx2_ASAP7_75t_R``, which enters their setup and hold arcs (section
12).
