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

The macro is not signed off. The figures in this datasheet come from the
top's third whole sign-off run (sign-off 3: run 5's route after the ECO
stage, commit 530d3ef) and the tile's run ``tile route 3`` (commit
f640b9a), unless a row names another run. The top was rebuilt from
commit 0bc67cf on, and that build has no final stage yet, so every
layout figure of the top stands for run 5's layout until the next routed
top replaces it.

Outline
=======

The outline is given in the following table.

=================================  ==============================================  =========================
Item                               Value                                           Run, commit
=================================  ==============================================  =========================
Die                                322.704 um x 283.500 um (91,486.6 um2)          sign-off 3, 530d3ef
Core                               320.976 um x 281.340 um (90,303.4 um2),         sign-off 3, 530d3ef
                                   margins 0.864 um (x) and 1.080 um (y)
Tile                               66.096 um x 105.840 um                          tile route 3, f640b9a
Cells, top's own                   64,070 (9,168.6 um2 of cell area)               sign-off 3, 530d3ef
Cells, with eight tiles            8 x 31,149 + 64,070 = 313,262                   tile route 3, f640b9a;
                                                                                   sign-off 3, 530d3ef
=================================  ==============================================  =========================

Pins
====

Signal pins sit on the die edge, at least 0.288 um apart (six M4 or M5
tracks). The stream pins lie on the west and east edges within the north
band, which spans from the top of the north tile row (about y = 244.6 um)
to the core's top edge (y = 282.42 um). The south edge pins lie in three
groups, given as fractions of the die width. The groups are listed in the
following table, with the spans computed from the pin settings on the die
of sign-off 3 (530d3ef). The exact positions are those of the abstract
LEF.

==================  =========================================================  =====  =====  ======  ====================
Group               Ports                                                      Pins   Edge   Layer   Span
==================  =========================================================  =====  =====  ======  ====================
Spectra stream      ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,                131    west   M4      y 244.6 to 282.4 um
                    ``s_axis_tlast``, ``s_axis_tready``
Estimate stream     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,                 67     east   M4      y 244.6 to 282.4 um
                    ``m_axis_tlast``, ``m_axis_tready``
Test                ``scan_en``, ``test_mode``, ``scan_in[16:0]``,             36     south  M5      x 19.4 to 116.2 um
                    ``scan_out[16:0]``
Clocks and resets   ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``   4      south  M5      x 135.5 to 180.7 um
Register port       ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``,                75     south  M5      x 200.1 to 303.3 um
                    ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
Supplies            ``VDD``, ``VSS``                                           --     face   M9      every M9 strap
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
pins through their own M5 straps. Sign-off's drop analysis fed each net
over its pins on their highest layer, so the chip's grid must connect to
every M9 strap of each net.

The static drop limit is 3% of the supply per rail, from the M9 pins to
the cells. It is shared as given in the following table.

====================  ======  ===================================================  ============================
Level                 Limit   Result                                               Run, commit
====================  ======  ===================================================  ============================
``srs_tile``          1%      ``ir`` passed, drop not recorded in the run records  tile sign-off, f640b9a
``srs_chest``         2%      ``ir`` passed, drop not recorded in the run records  sign-off 3, 530d3ef
====================  ======  ===================================================  ============================

The plan budgets 1.5 mW for each register file. The top's sign-off
configuration does not set that figure, and the register file power that
the drop analysis used is not in the run records (see section 12). The
power check of sign-off 3 (530d3ef) read 226.6 mW on the workload at
904 ps, with each tile counted at its own run's 12.19 mW (tile sign-off,
f640b9a).

Clocks
======

Both clocks enter on the south edge and are listed in the following
table.

============  =============  ==================  ===============================================
Clock         func period    shift period        Tree
============  =============  ==================  ===============================================
``clk_core``  904 ps         10 ns               port, then a macro tree to the eight tile clock
                                                 pins and a register tree; each register file
                                                 clock hangs on the register tree about 50 ps
                                                 early
``clk_cfg``   4.0 ns         10 ns               register port and chain 16 only
============  =============  ==================  ===============================================

The clock insertion delays are given in the following table, as the mean
clock arrival at the registers. The corners that no run has recorded
will come from the next run.

============================  =========  =========  =========  ===========================================
Sinks                         SS         TT         FF         Run, commit
============================  =========  =========  =========  ===========================================
``clk_core``, top registers   594.6 ps   --         --         own clock tree check, run 5 routed, 27871ef
``clk_core``, tile registers  226.8 ps   170.5 ps   139.3 ps   tile timing run, rebuild of 16601be
``clk_cfg``, top registers    --         --         --         not recorded on a routed top
============================  =========  =========  =========  ===========================================

The port budgets of section 8 count from the mean clock arrival at the
macro's registers. So the chip's registers at the stream ports must be
clocked at that mean, and the chip's tree must reach the ``clk_core`` pin
ahead of them by the macro's insertion delay (594.6 ps at SS in run 5,
27871ef). The macro treats its tiles in the same way. The Liberty views
time every arc from the ``clk_core`` and ``clk_cfg`` pins, with that
insertion delay inside the arc, so a chip timed with them needs no
latency setting for the macro.

Sign-off 3 (530d3ef) found the port registers within its window of the
mean at every corner. Its clock pin slew at TT was 66.9 ps against 60 ps
on 10 pins (pending, section 12).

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
top 0 to 15            core    two tile chains each, then part of the top's   about 2,600     run 5, 27871ef
(``scan_in[c]`` to                ``clk_core`` flops                          flops each
``scan_out[c]``)
top 16                 cfg     the 77 ``clk_cfg`` flops                        77              run 5, 27871ef
tile 0 to 3, per tile  core    all tile flops, balanced by placement          1,047 each      tile route 3, f640b9a
=====================  ======  =============================================  ==============  ===================

All 41,757 flops of the top's chains were shifted through in run 5
(27871ef). The length of chains 0 to 15 is derived from that total: each
holds 2,094 tile flops and about 511 of the 8,176 top ``clk_core`` flops.

Shift runs at 100 MHz on both clock ports, with ``scan_en`` and
``test_mode`` at 1. Only shift is specified and timed. No capture mode or
test pattern has been written.

The chains were shifted on the routed netlists of both levels
(``scripts/scan_shift.py``, ``make scan-shift``). Each chain is traced on
the database, and its netlist is simulated in Icarus with cell models from
the kit's Liberty functions, the top with the tile's own stitched netlist
in every tile. Random bits are shifted at 10 ns for the traced length plus
256 cycles, and every output must repeat its input after exactly the
traced length. Every chain of both levels passed in the ``make signoff``
of sign-off 3 (530d3ef).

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

===============================================  ==========================================  ===================
Figure                                           Value                                       Run, commit
===============================================  ==========================================  ===================
Register file read and write timing, all         typical view with 10% derate                every run
corners
Register file clock lead on the register tree    50 ps intended; up to 42.8 ps off at SS     sign-off 3, 530d3ef
                                                 and 54.6 ps at FF (4 of 32 over 30 ps)
Register file power in the drop analysis         not set in the configuration (plan:         sign-off 3, 530d3ef
                                                 1.5 mW each), not recorded
Top power                                        226.6 mW                                    sign-off 3, 530d3ef
===============================================  ==========================================  ===================

The items that stand open in the pending list are given in the following
table.

==============================  ============================================================  ====================
Item                            Figure                                                        Run, commit
==============================  ============================================================  ====================
Setup                           -189.3 ps at SS in ``func`` (44 of 20,338 endpoints, TNS      sign-off 3, 530d3ef
                                -1.29 ns), -11.9 ps at TT (1 endpoint)
Hold                            -6.2 ps at SS, -2.4 ps at TT, -10.2 ps at FF (40 endpoints),  sign-off 3, 530d3ef
                                ``func`` and ``shift`` alike
Slew                            78 pins over 320 ps at SS (45 TT, 94 FF), worst 605 ps        sign-off 3, 530d3ef
Clock pin slew                  66.9 ps at TT against 60 ps, 10 pins                          sign-off 3, 530d3ef
Routing                         45 markers after 13 iterations, 40 of them beside the mouth   top ECO, 530d3ef
                                between tiles 1 and 2
LVS                             11 shorts                                                     sign-off 3, 530d3ef
DRC                             8 markers of M4.AUX.3, M4.S.1 and M6.S.1 at x 147.5 to        sign-off 3, 530d3ef
                                147.7 um, y 249 to 251 um
Register clock tree (own)       skew 212.2 ps at SS, 158.1 ps at FF                           sign-off 3, 530d3ef
Flat timing (own)               hold top to tile -12.3 ps and tile to top -8.2 ps at FF;      run 5, 27871ef
                                not run after the ECO stage
Port time, six taps             25,515 cycles, within the locked goal of 27,000 (16601be);    top bench, 8bf6ed4
                                the pending row still names the former goal of 14,000
Tile ``rtl`` check              a tool row: random runs differ at a register clone            tile rebuild, 0bc67cf
==============================  ============================================================  ====================

The register files have no layout in the kit, so their cells in the top's
GDS are empty, and the chip's layout checks see no shapes there.

The Liberty views keep the SDC's driving cell on the data inputs. On the
tile rebuilt at commit 16601be, views written with and without it differ
as given in the following table, for all 190 tile inputs with arcs. The
top's views were not compared.

======  ================================  ================================  ==================
Corner  Setup arcs with the driving cell  Hold arcs with the driving cell   Clock to output
======  ================================  ================================  ==================
SS      4.9 to 7.8 ps larger              4.2 to 6.2 ps smaller             unchanged
FF      2.2 to 3.3 ps larger              1.9 to 3.1 ps smaller             unchanged
======  ================================  ================================  ==================

The hold arcs are therefore optimistic by up to 6.2 ps, which the top's
sign-off, timing the tiles by these views, does not see.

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
