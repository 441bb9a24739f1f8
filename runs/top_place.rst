==========================
Run record: top placement
==========================

Floorplan
=========

The top was synthesized with the tile as a black box and placed with the
tile's abstract and timing views written from the placed tile (before its
clock tree). The die is derived in ``flow/srs_chest/2_floorplan.tcl`` from
the tile abstract and the band contents. The main figures are given in the
following table.

===================================  ===============================================
Item                                 Value
===================================  ===============================================
Tile (abstract)                      65.664 um x 105.840 um
Die                                  320.976 um x 284.310 um
North band                           38.61 um, 6,490 um2 of cells, 52.6% utilized
South band                           19.98 um, 1,037 um2, 16.3% (set by routing)
Row gap (routing channel)            11.880 um
SRAM channels, west band included    11.988 um (222 sites)
Cell strip between SRAMs and tile    3.628 um
SRAM orientation                     MY in the north row, R180 in the south row
Tile orientation                     R0 in the north row, MX in the south row
Scan                                 17 chains; 0 to 15 about 432 top flops and two
                                     tile chains each; 16 holds the 77 clk_cfg flops
SLVT share                           20.4% of placed cells
===================================  ===============================================

The plan's die of about 265 um by 240 um assumed a tile of 52 um by 84 um.
The read-data pins of every SRAM line up with the tile's pins on M4
tracks, and ``check_power_grid`` finds every shape of VDD and VSS
connected.

Timing
======

Three placements decided the RTL changes of this milestone. Each worst path
was read and its cause fixed in the RTL, as listed in the following table.

========  ========  =========  ===============================================  ==========================================
Commit    WNS (ps)  TNS (ps)   Worst paths                                      Fix
========  ========  =========  ===============================================  ==========================================
434972b   -792      -75,192    core reset synchronizer to every control         registered local copies of the reset for
                               register of the top, 20 levels of buffers        sequencer, argmax, solver, register bank
223f067   -225.5    -1,540     reset state to ``s_axis_tready`` (-225) and      a reset synchronizer each for the fill and
                               ``m_axis_tvalid`` (-166); interlock through      the packer; registered interlock mask;
                               the solver's ring_hold (-172); Gram lookup       a solver operand fetch stage
                               into the MAC operands (-91)
d709751   +0.4      0          --                                               --
========  ========  =========  ===============================================  ==========================================

Before ``repair_timing -setup`` the last run's worst paths were 166
endpoints inside the solver, feeding the multiply-accumulate operand
registers (depth 6, -272.8 ps), wire-bound because the solver spreads
along the 319 um band. Repair closed them.

Not run
=======

Clock tree, routing, congestion, IR drop, DRC and hold at the fast corner.
Timing across the tile pins rests on views of the unrouted tile and is an
estimate. The grid's via spacing was set by the sign-off notes but not yet
checked against the DRC deck.
