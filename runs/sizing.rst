==========================================
Run record: first synthesis and lane count
==========================================

Purpose
=======

The lane count ``srs_pkg::LANES`` (2 or 4) is the parameter that moves the
size of the design most. It is set to the value whose total cell count
comes nearest the requirement of about 226,000 cells, from the counts of
the first synthesis of each level.

Runs
====

Both levels were synthesized with the project's ORFS configuration
(``flow/common/asap7.mk``: slow corner, hierarchical, no stock adder map,
``-noabc``, LVT, RVT and SLVT). The LANES = 2 tile was synthesized from a
copy of the RTL with only the package constant changed. The top was
synthesized with the tile as a black box, so its count is the top's own.

The counts are given in the following table.

================  ===========  ===========  ==============================
Level             LANES = 4    LANES = 2    Note
================  ===========  ===========  ==============================
srs_tile          49,373       26,719       per tile
srs_chest (own)   57,302       57,302       solver 43,419 of it
total (8 tiles)   452,286      271,054      requirement about 226,000
================  ===========  ===========  ==============================

The lane is the largest unit: 10,195 cells with four lanes and 9,178 with
two, where the two-lane lane also selects between its two antennas. The
antenna registers take about 1,900 cells per antenna at either lane count.

Decision
========

LANES = 2 gives 271,054 cells, 45,000 over the target, against 226,000
over it with LANES = 4, so LANES is set to 2. A six-tap port then takes
about 25,700 cycles, which the requirements allow for two lanes
(27,000), and the locked throughput goal of 14,000 cycles, which is the
four-lane figure, is listed as pending.

The choice depends on the synthesis recipe. A flat synthesis with ABC's
area mapping, run on the tile alone during its bring-up, gave 31,490
cells with four lanes and 18,770 with two, which would have pointed to
four lanes. That recipe missed 904 ps by about 390 ps at the slow corner,
so the flow's recipe stands and its counts decide.

The top's own count (57,302) is over the 54,000 that the locked size
(36,000 planned cells, 1.5 times) allows. The solver's multiply-accumulate
unit, four 24 x 32 multipliers (24,935 cells), is the cause, and it is
being reduced to two multipliers that form a complex product in two
cycles. With two lanes the solver has about 8,500 cycles before the next
port needs its tap registers, so the slower unit costs no throughput.

Four-lane variant
=================

``scripts/lanes4.sh`` repeats both benches and the tile synthesis on a copy
of the RTL with LANES = 4. At commit 7cf37f9 both benches passed (tile 8 of
8 items, top 14 of 14, estimates bit-exact), the six-tap port took 12,843
cycles, and the tile synthesized to 44,448 cells with the keep step that
the flow adds since then.

Not run
=======

Placement and timing at LANES = 4 were not run.
