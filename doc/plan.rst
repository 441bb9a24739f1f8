==========================================
Acanthus-CE SRS Channel Estimator
==========================================

.. sectnum::

Overview
========

Acanthus-CE estimates the uplink channel of every sounding reference signal
(SRS) port of a 32-antenna massive-MIMO receiver. For each port it takes 64
subcarrier-group samples from each of the 32 antennas, finds up to six
dominant delay taps by matching pursuit on the delay profile pooled over all
antennas, and refits the complex gain of every antenna on that shared support
by least squares. It is delivered as one ASAP7 hard macro, ``srs_chest``,
clocked at 1.10592 GHz (904 ps), nine times the 122.88 MHz sample rate.

Eight copies of one hardened tile, ``srs_tile``, hold the per-antenna
datapath. Each tile serves four antennas with ``srs_pkg::LANES`` complex
multiply-accumulate lanes. The top holds sixteen residual SRAMs, the basis
generator and its feeders, the cross-tile adder tree and argmax, the LDL
least-squares solver, the sequencer, both streams and the register port.

The main figures are given in the following table.

================================  ======================  =========================
Item                              Value                   Source
================================  ======================  =========================
Core clock ``clk_core``           1.10592 GHz, 904 ps     requirement
Register clock ``clk_cfg``        250 MHz, 4.0 ns         requirement
Shift clock (``shift`` mode)      100 MHz, 10 ns          requirement
Antennas, subcarrier groups       32, 64                  requirement
Candidate delays                  32 (d = 0 to 31)        plan
Taps per port                     0 to 6                  requirement
Port time, six taps, 4 lanes      13,040 cycles max       section 3
Port time, six taps, 2 lanes      25,712 cycles max       section 3
Tile residual path                7 cycles                requirement, section 4
Decision loop                     17 cycles (limit 20)    requirement, section 4
================================  ======================  =========================

Algorithm and number formats
============================

This section defines every arithmetic step exactly. The Python reference
model implements the same integer operations, and the RTL is bit-exact
against it.

Notation
--------

All values are two's-complement integers. Complex values are pairs (I, Q),
and every narrowing applies to each component separately.

=================  ==============================================================
Symbol             Meaning
=================  ==============================================================
rnd(x, s)          round half up: floor((x + 2^(s-1)) / 2^s), for s >= 1
sat_w(x)           saturate to the signed range [-2^(w-1), 2^(w-1) - 1]
a * b              complex product (aI bI - aQ bQ, aI bQ + aQ bI)
conj(a)            (aI, -aQ)
x << s             x times 2^s
=================  ==============================================================

Sums inside one step are exact. The RTL holds them in accumulators wide
enough that no intermediate sum overflows (section 2.7 gives the bounds).

Samples and basis
-----------------

A port holds r_a(k) for antenna a = 0 to 31 and subcarrier group k = 0 to 63,
16-bit I and Q. The basis of candidate delay d is
b_d(k) = 511 exp(-j 2 pi k d / 128), quantised to 10 bits through a
quarter-wave table of 33 entries:

    QW(i) = floor(511 cos(2 pi i / 128) + 1/2),  i = 0 to 32

With the phase index p = (k d) mod 128, the cosine C(p) is QW(p) for p <= 32,
-QW(64 - p) for 32 < p <= 64, -QW(p - 64) for 64 < p <= 96 and QW(128 - p)
for p > 96. The sine is S(p) = C((p - 32) mod 128). The basis sample is
b_d(k) = (C(p), -S(p)).

Search
------

For every candidate d that is not yet in the support, every antenna forms
the correlation with the conjugate basis and narrows it.

==========================  ==========================================  ========
Quantity                    Definition                                  Width
==========================  ==========================================  ========
accumulator acc_a(d)        sum over k of r_a(k) * conj(b_d(k))         33 bits
correlation c_a(d)          sat_24(rnd(acc_a(d), 9))                    24 bits
magnitude m_a(d)            sat_16(rnd(c_a(d), 8))                      16 bits
antenna power p_a(d)        mI^2 + mQ^2 (unsigned)                      32 bits
tile sum                    sum of p_a(d) over the tile's 4 antennas    34 bits
port power P(d)             sum of p_a(d) over all 32 antennas          37 bits
==========================  ==========================================  ========

The argmax d* is the candidate with the largest P(d) among those not in the
support. Candidates are visited in increasing d. The first candidate not in
the support always loads the running best, and a later one replaces it only
with a strictly larger value, so a tie keeps the smaller delay, and a tap
whose powers are all zero takes the smallest free delay.

Stopping rule and gain
----------------------

The tap count T_cfg = min(TAPS, 6) and the threshold THRESHOLD are sampled
when a port's first search starts and hold for the whole port. Tap i
(i = 0, 1, ...) is searched only while i < T_cfg. After the search, the tap
is taken when floor(P(d*) / 32) >= THRESHOLD. Otherwise the port ends with
T = i taps. Zero taps is a legal outcome, and TAPS = 0 skips the search.

When tap i is taken, d*_i joins the support, each antenna keeps
c_a(i) = c_a(d*_i) in its tap register, and forms its gain

    g_a(i) = sat_16(rnd(c_a(i) x 131586, 24))

131,586 is 2^24 x 2 / 255 = 2^17 + 2^9 + 2^1, the reciprocal of
Gt(0) / 256 = 127.5, so g is the gain with 8 fraction bits (Q8).

Update
------

Every antenna then removes the tap from its residual, for k = 0 to 63:

    r'_a(k) = sat_16(rnd((r_a(k) << 8) - g_a(i) * b_{d*}(k), 8))

The updated residual is written back in place, and the next tap searches it.

Gram table
----------

The Gram matrix of the support is read from a table of 32 complex entries
indexed by the delay difference. The table holds the ideal values at the
basis amplitude, in correlation units (acc / 512), rounded half up:

    F(D) = 511^2 x sum over k = 0..63 of exp(-j 2 pi k D / 128)
    Gt(D) = (floor(Re F(D) / 512 + 1/2), floor(Im F(D) / 512 + 1/2)),  D = 0 to 31

Gt(0) = (32640, 0). For taps i and j, G(i, j) = Gt(d_j - d_i) when
d_j >= d_i, else conj(Gt(d_i - d_j)). The quantised basis has no exact Gram
matrix of this form, so the table is a definition shared by the model and
the RTL, not a measurement.

Least-squares refit
-------------------

The solver works on the record of a finished port: its tap count T, the
support d_0 to d_(T-1) in the order found, and the correlations c_a(i) in the
tap registers. It factorises G = L D L^H once per port and then solves each
antenna by forward substitution, diagonal scaling and back substitution.

The formats are listed in the following table. Q8 and Q16 give the fraction
bits, in correlation units for V, D, z and w, and as a gain for g, w and x.

=========  ==================================  =========  ==========
Quantity   Meaning                             Width      Format
=========  ==================================  =========  ==========
V(i, j)    L(i, j) D(j), i > j                 24 bits    Q8
L(i, j)    unit lower factor, i > j            24 bits    Q16
D(j)       diagonal, positive                  24 bits    Q8
R(j)       reciprocal 2^39 / D(j)              32 bits    unsigned
g(i)       lane gain, recomputed               16 bits    Q8
z(i)       forward result                      32 bits    Q8
w(i)       scaled result                       24 bits    Q8
x(i)       back result                         24 bits    Q8
out(i)     estimate                            16 bits    Q8
=========  ==================================  =========  ==========

Factorisation, for j = 0 to T - 1 in order:

1. For i = j to T - 1: A = (G(i, j) << 24) - sum over k < j of
   V(i, k) * conj(L(j, k)).
2. For i = j: D(j) = rnd(Re A, 16), limited to the range 1 to 2^23 - 1, and
   R(j) = min((floor(2^40 / D(j)) + 1) >> 1, 2^31 - 1), which is
   2^39 / D(j) rounded half up.
3. For i > j: V(i, j) = sat_24(rnd(A, 16)), then
   L(i, j) = sat_24(rnd(V(i, j) x R(j), 23)).

Solve, for each antenna a = 0 to 31 in order, with c(i) = c_a(i):

1. g(i) = sat_16(rnd(c(i) x 131586, 24)), exactly as the lane forms it.
2. Forward, i = 0 to T - 1: A = (c(i) << 24) + sum over j < i of
   G(i, j) * (g(j) << 16) - sum over j < i of L(i, j) * z(j), and
   z(i) = sat_32(rnd(A, 16)).
3. Scale: w(i) = sat_24(rnd(sat_24(rnd(z(i), 8)) x R(i), 23)).
4. Back, i = T - 1 down to 0: A = (w(i) << 16) - sum over j > i of
   conj(L(j, i)) * x(j), and x(i) = sat_24(rnd(A, 16)).
5. out(i) = sat_16(x(i)) for i < T, and 0 for i >= T.

The first sum of step 2 rebuilds the correlation of the original samples,
y(i) = c(i) + sum over j < i of G(i, j) g(j), from the correlations of the
residuals, so the solver needs no sample memory.

Bounds
------

The largest intermediate sum is the forward step's, below 2^58 in magnitude
(magnitude of L below 2^23, of z below 2^31, five terms). A 60-bit signed accumulator therefore
holds every step exactly. The multiply-accumulate unit takes a 24-bit and a
32-bit signed complex operand, one operation per cycle. It forms the
complex product from three real products, aI bI, aQ bQ and
(aI + aQ)(bI + bQ), with aQ negated for a conjugate operand, so the third
product is 25 x 33 bits. Both parts of the product and the accumulate are
resolved in two halves split at bit 29, the high half one edge after the
low half. An operation presented to the unit in cycle t is in the
accumulator from edge t + 6, with the stages listed in the following table.

======  ===============================================================
Edge    Stage
======  ===============================================================
t + 1   operand register
t + 2   first and second products in carry-save, cross operand sums
t + 3   real part and cross product in carry-save
t + 4   low halves of both parts resolved
t + 5   high halves of both parts resolved, low half of the accumulate
t + 6   high half of the accumulate
======  ===============================================================

The solver registers each operation one cycle before its operands are read
and narrows the accumulator in the cycle after edge t + 6. The result of a
row is therefore stored eight cycles after its last term issues, and a term
that reads it issues seven cycles after that last term at the earliest.

G is badly conditioned for closely spaced delays (condition number near
2,200 for six adjacent delays). How small D(j) becomes depends on the order
in which the taps are found. In the ill-conditioned test case (delays 10 to
15) the smallest D(j) is 87 correlation units, so R(j) is about 2^25 and L
stays far inside its Q16 range of 128. R(j) saturates only for D(j) at or
below 1 correlation unit (256 in Q8).

Schedule
========

Port flow
---------

A port passes through three stages, each on its own resources.

1. Fill. The spectra stream writes the port into the idle half of every
   residual SRAM.
2. Search and update. When the work half is free and the fill half holds a
   complete port, the halves swap. The sequencer then runs up to six taps,
   each a search over the 32 candidates, a decision and an update pass.
3. Solve. The finished port's record passes to the solver, which factorises,
   solves every antenna and writes 97 estimate beats into the output FIFO.

The solve of port n overlaps the search of port n + 1, and the fill of port
n + 2 overlaps both.

Cycle budget
------------

With four lanes a candidate reads the 64 words of the work half in 64
cycles. The budget of one six-tap port is given in the following table.

=============================================  ==============  ==============
Item                                           4 lanes         2 lanes
=============================================  ==============  ==============
search, 32 candidates                          2,048 per tap   4,096 per tap
decision tail, R + 1 to U - 1                  19 per tap      19 per tap
update pass and write-back drain               73 per tap      137 per tap
six taps                                       12,840          25,512
half swap and sequencer overhead               200 at most     200 at most
total (requirement 14,000 and 27,000)          13,040          25,712
=============================================  ==============  ==============

The workload run of the top testbench measures 12,843 cycles with four
lanes and 25,515 with two, so the swap and sequencer overhead is 3 cycles.
The two-lane figure is the same at commit e73e6e2, after the sixth stage of
the solver's multiply-accumulate unit. The four-lane figure was not
measured again.

With two lanes each lane serves two antennas in turn. Every candidate and
every update pass is then read twice, once for each antenna slot, and the
update writes half words through the SRAM's write mask.

Tap timing
----------

Cycle R is the cycle in which the SRAM read of the last sample of a
candidate is issued (the read address is registered at the edge that ends
cycle R - 1 and data leaves the SRAM in cycle R). The decision and the
update of a tap follow on fixed cycles, listed in the following table.

============  =================================================================
Cycle         Event
============  =================================================================
R             last search read of the tap
R + 8         tile sums of the last candidate at the tile east pins
R + 14        best strobe register, argmax final
R + 17        best-value registers load, ``best_ack`` at the tile east pins
R + 18        ``tap_write`` at the tile west pins
R + 20        first update read (U = R + 20)
U + 63        last update read (U + 127 with two lanes)
U + 9         first write-back write
U + 72        last write-back write (U + 136 with two lanes)
U + 73        first read of the next tap's search (U + 137 with two lanes)
============  =================================================================

The threshold test uses P(d*) as final at R + 14. When the tap is not
taken the port ends there, without ``tap_write`` or update.

Fixed latencies
===============

Tile residual path
------------------

Data presented on ``rd_data`` in cycle c leaves on ``wr_data`` in cycle
c + 7 in every lane. The stages are allocated as follows.

=====  ======================================================
Edge   Stage
=====  ======================================================
1      input register (read data, basis, controls), per-lane clones
2, 3   complex multiply, the same multiplier as the search
4      subtract from the residual, delayed to match
5      round half up and saturate to 16 bits
6      pad stage
7      output register at the east edge
=====  ======================================================

At the top one return register at the SRAM follows, so a write lands nine
cycles after its read.

Decision loop
-------------

The loop from the last search read of a candidate to the best-value
register in every tile is 17 cycles, against the limit of 20.

=====  ======================================================
Edge   Stage
=====  ======================================================
0      SRAM read of the last sample
1      tile input register
2, 3   complex multiply
4      accumulate
5      round and saturate the correlation into the hold register
6, 7   magnitude squared
8      sum of the lanes, tile output register
9      band register, sum of two tiles
10     row sum of four tiles
11     crossing register between the bands
12     sum of eight tiles
13     compare and mask
14     best strobe register
15     feeder clone at each channel mouth
16     tile input register
17     best-value register written, ``best_ack`` returned
=====  ======================================================

The sequencer counts the cycles from the last read of each candidate to the
eight ``best_ack`` returns. It keeps the last count in STATUS.LOOP_COUNT
and sets STATUS.LOOP_ERROR when an acknowledge arrives at any other count
than 17, or when the eight tiles disagree.

Fill path
---------

A spectra beat accepted in cycle c is written into its SRAM pair at edge
c + 4. The stages are allocated as follows.

=====  ======================================================
Edge   Stage
=====  ======================================================
1      fill register at the spectra pins, drives the fill bus
2      fill stage at each of the eight write ports
3      return register at the SRAM, after the hit decode
4      SRAM write
=====  ======================================================

The fill bus runs from the west end of the north band to all eight write
ports and has the whole cycle to edge 2. The stage's data flops are gated
by a copy of the fill's ready registered at each write port, because a
beat can arrive only in the cycle after ready was high.

An update pass writes back from U + 9 to U + 72 (U + 136 with two lanes).
``s_axis_tready`` is therefore low for exactly the 64 cycles U + 5 to
U + 68 (128 cycles, U + 5 to U + 132, with two lanes), and no fill beat
reaches a write port in the write-back window. The sequencer takes both
the write-back window and the fill block from one delay line of the
update flag, the fill block one cycle earlier.

Memories
========

Each tile owns two ``fakeregfile_128x64`` register files, each behind the
wrapper ``srs_resid_ram``. SRAM A holds antennas 0 and 1 of the tile and
SRAM B antennas 2 and 3, one 64-bit word per subcarrier group with antenna
2 n + 0 in bits [31:0] and 2 n + 1 in bits [63:32]. The macro's sizes and
ports are listed in the following table.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Size                       8.36 um x 33.6 um, pins on the west edge on M4
Read port                  ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``
Write port                 ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``
Read data                  218 ps after ``rclk`` (typical view only)
Setup and hold             50 ps on every input
Timing views               typical only, so 10% derate at every corner
=========================  ==============================================

The address is {half, k}. One half holds the port in work and the other is
filled with the next port, and the halves swap at the port boundary. Both
SRAM clocks are ``clk_core``. The write port has two writers, the fill and
the write-back of an update pass. The write-back has priority in the mux,
and the schedule guarantees that the two never meet (interface
specification, section 6). With two lanes each update pass writes half
words through ``wmask_in``.

The testbench uses the project's own model of the macro, which follows the
Liberty view, because the model in the kit has other port names.

Clocks, resets and modes
========================

Clocks
------

The clocks are listed in the following table.

==========  =========  ======================================================
Clock       Period     Domain
==========  =========  ======================================================
clk_core    904 ps     tiles, SRAMs, sequencer, solver, streams, register bank
clk_cfg     4.0 ns     register port requester side, asynchronous to clk_core
==========  =========  ======================================================

Setup closes at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, 27 ps setup uncertainty and 8 ps hold uncertainty. Hold closes at
the slow and the fast corner. The SRAMs take a 10% derate because they have
a typical view only.

Clock distribution
------------------

``clk_core`` enters on the south edge at 0.42 of the die's width (x = 135.8 um) and
drives one root buffer beside the port, so that every branch shares a pin.
A trunk of BUFx16f buffers, placed by the clock tree stage from the
floorplan, runs from the root to fixed taps by region, and the tree
builder grows only each tap's subtree and each gated net's. The taps are
listed in the following table.

==============  =====  ==================================================================
Region          Taps   Place
==============  =====  ==================================================================
South band      4      band centre, at 1/8, 3/8, 5/8 and 7/8 of the width, fed by
                       a two-level spine from the root
Channels        15     three in each of the four channels and in the east strip: in the row
                       gap and 0.45 of a tile height above and below it, each
                       column fed in the row gap from the riser
North band      8      band centre, at every 1/16 odd fraction of the width, fed
                       by a three-level spine at the riser's top
==============  =====  ==================================================================

The riser climbs the channel nearest the entry (between tiles 1 and 2) in
three buffers, in the channel's free part below the south register files,
in the row gap and in the free part above the north ones. Every register
sink goes to the nearest tap of its region. A clock gate goes to the trunk
net that feeds its tap, one buffer earlier for the gate's own delay, and
drives its gated net through a root buffer of its own, so the builder
never sees or clones a gate. The register clones of the scan stitch are
sinks like any register.

The paths differ in length, so the early branches are delayed: after the
builder, each buffer or gate whose branch comes earlier than the latest
register gets a chain of BUFx2 delay buffers ahead of its input. The south
spine, whose taps come about 180 ps before the north ones, takes most of
them. The tiles and the register files are then hung on the trunk, each by
one buffer at the trunk net that reaches it in time (so that the trunk net
gains only a short stub) and one beside its pins, with delay buffers to
its lead. Taps that are left without a sink are removed. The leads are
derived in the following table, at SS on the clock tree stage's placement
estimates of run ``top 8_cts`` at commit 9527022. An arrival is the
midpoint of the early and late arrival with the 5% derate, as the port
budgets take it, at the end of the stage.

==================  ==============================  ===========  ============
Sink                Intended arrival                Lead (ps)    Arrival (ps)
==================  ==============================  ===========  ============
Registers           the mean                        0            490 to 532,
                                                                 mean 517
Tile clock pins     the mean less the tile's own    226.8        265 to 287
                    insertion delay (its clock
                    tree check at SS)
Register files      the mean less the file's 50 ps  50           444 to 466
                    of hold
==================  ==============================  ===========  ============

The trunk delivers the north taps' inputs at about 390 to 420 ps (late
arrival at SS), and their subtrees of 420 to 1,140 registers add about
95 ps.

Routed and extracted, the tree spreads wider than on the clock tree
stage's estimates, and the gated branches come early by more at FF than
at SS. The ECO stage therefore balances the tree again on the extracted
parasitics at SS and FF together, with the same delay buffer, and then
sets each tile and register file lead again at SS
(``flow/srs_chest/eco_clock.tcl``). Its trials are recorded in the run
record "top clock tree trials", section "Balance on extracted parasitics".

The register port crosses between the clocks by a four-phase level
handshake. Each level passes through a two-stage synchronizer, and the
address, write enable and data cross as held buses that are stable while the
levels are high. The crossings are bounded in the constraints by
``set_max_delay`` without clock latency: 1,200 ps from ``clk_cfg`` to
``clk_core`` and 4,000 ps from ``clk_core`` to ``clk_cfg``. The core
samples the held bus two ``clk_core`` periods after its request reaches
the first synchronizer stage, and the port takes the read data three
``clk_cfg`` periods after the acknowledge reaches its first stage.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-stage synchronizers. A third synchronizer brings ``rst_core_n``
into the ``clk_cfg`` domain for the register port. Every other register has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset.

The synchronized core reset drives the fill's own synchronizer and three
registers, one for the sequencer, argmax and register bank in the south
band and one for the feeders of each band, the north one also serving the
solver. Every unit, feeder and tile then takes a second register of its
own, the tile on ``rst_n`` from its feeder, so all of them leave reset two
cycles after the synchronizer, together with the fill. The tree is
laid out for about 14 leaf pins on each reset register and on the
synchronizer's bypass gate. Placement clones a heavier unit register onto
the register before it, never onto the gate. The reset registers are scan
flops, which is harmless in shift because every reset is synchronous.

The effect of each reset alone, the minimum lengths and the gating of the
handshake outputs are specified in the interface specification, section 5.
The minimum lengths are derived in the following table.

==============  =============================================================  ==========
Reset           What it must clear                                             Minimum
==============  =============================================================  ==========
rst_core_n      2 synchronizer stages, the two reset registers before the      16 cycles
                units and the tile, the deepest control pipeline (the          of clk_core
                feeders) and 3 ``clk_cfg`` cycles for the register port's
                synchronizer (12 ns)
rst_cfg_n       2 synchronizer stages and the handshake registers              3 cycles
                                                                               of clk_cfg
==============  =============================================================  ==========

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry
the 100 MHz scan clock, ``scan_en`` is 1 and ``test_mode`` is 1, which
bypasses every reset synchronizer from its pin.

Scan
----

Scan is full scan with mux-D flops (SDFH), swapped in and stitched after
placement by the project's own database scripts. Only the synchronizer
flops stay out of the chains, and no chain ends on a synchronizer's first
stage. The chains are listed in the following table.

=========  ======  =======================================================
Level      Chains  Content
=========  ======  =======================================================
srs_tile   4       all tile flops, balanced by placement
srs_chest  17      chains 0 to 15 each pass two tile chains and part of the
                   top's ``clk_core`` flops; chain 16 holds the ``clk_cfg``
                   flops
=========  ======  =======================================================

Clock gates are ICG cells behind the wrapper ``srs_clock_gate``, with
``scan_en`` on their test enable. They gate the hold, best-value, tap and
gain registers of every antenna, and at the top the argmax's best value,
the write ports' data registers and fill stages, the port configuration
and the pending record. The pending record's gate takes its enable from a
register that is loaded one cycle ahead of the record load, so that the
register can stand beside the gate wherever the clock tree places it.

Floorplan and power
===================

Tile
----

The tile is a rectangle 1.6 times taller than wide at 58% starting
utilization, routed on M1 to M6. Its west edge faces the channel that holds
its two SRAMs, stacked so that their pin columns face the tile. The lower
part of the west edge, as tall as the two SRAMs (67.2 um), carries
``rd_data`` pin for pin opposite the SRAM read pins, so read data crosses
the 3.6 um of the channel's cell rows without a turn. The upper part of the
west edge carries basis, controls, clock, reset and scan inputs, and the
upper part of the east edge carries every output. The rest of the east edge
has no pins. The tile's grid ends in M6 straps, which are its supply pins.

The tile of run ``tile route 3`` (runs table) is 66.096 um by
105.840 um (aspect 1.60) at 58.6% starting utilization, larger than the
plan's 52 um by 84 um because the synthesized tile has 27,745 cells and
3,909 um2 of cell area with scan. The die height is a multiple of 2.16 um, so that
the M4 pins stay on track when the tile is mirrored. ``rd_data[i]`` is on
M4 at y = 0.06 + 0.144 (i mod 64) + 33.6 floor(i / 64) um, opposite the
SRAM read pins, and every other pin lies above 68.2 um.

Tile port budgets
-----------------

The tile's port budgets are its own, derived from the top's floorplan, and
count from the mean clock arrival. The derivation uses the slow-corner
clock-to-output of an LVT scan flop (about 74 ps with derate), a setup
time of about 25 ps and 30 ps for skew between port registers, as listed
in the following table.

==================================  ===========================  ========  ========  ===================================================
Ports                               Outside end                  Max (ps)  Min (ps)  Basis
==================================  ===========================  ========  ========  ===================================================
rd_data                             SRAM rdata_out, 3.6 um       245       145       218 x 1.10 + wire; min 218 x 0.90 - 50 (early SRAM clock)
basis, controls, ring_ptr,          feeder register at the       150       25        74 + 25 (10 um and a buffer) + 30
gain_sel                            channel mouth
rst_n, scan_en, test_mode, scan_in  reset register, test ports   300       25        74 + 150 (250 um buffered) + 30
wr_data, wr_valid                   return register at the SRAM  250       0         100 (up to 170 um) + 25 + 30
tile_sum, tile_sum_valid            band adder, band register    350       0         170 (34-bit add) + 40 + 25 + 30
gain_data                           tile select, top register    350       0         180 (wire) + 50 (mux) + 25 + 30
best_ack, scan_out                  loop monitor, next chain     250       0         150 + 25 + 30
==================================  ===========================  ========  ========  ===================================================

Top
---

The top places the eight tiles in two rows of four. Every channel between
tiles is at most 12 um wide. Each tile's SRAM pair stands in the 12 um
channel on its west side (8.36 um of macro and 3.6 um of cells on its pin
side), and the pair of the westmost tiles stands in a band of the same width
at the west edge. The north row is unmirrored and the south row is mirrored
about the horizontal axis, so that each tile's outputs face its own outer
band. The channel between the rows is a routing channel.

The north band holds the spectra input registers (west end), the fill bus,
the north row's return registers and feeders, the solver and the estimate
packer (east end). The south band holds the south row's return registers
and feeders, the basis generator, the sequencer, the adder tree root and
argmax, the register port (south edge), the reset synchronizers and the
clock entry. Each tile's residual leaves its east edge into its band, runs
west over the tile's width and drops into the channel to the SRAM write
pins, which closes each tile's loop through top-level routing in two
cycles.

The die is derived from the tile abstract and the band contents, as
given in the following table for the top placed at commit 8df1768
(``runs/outline.rst``).

===================================  ===========================================
Item                                 Value
===================================  ===========================================
Die                                  322.704 um x 283.500 um
Tile rows                            2 x 105.840 um, row gap 11.880 um
Channels, west band included         11.988 um (3.628 um of cells beside the SRAMs)
North band                           37.80 um, cells at 46.9% of its area
South band                           19.98 um, height set by routing
===================================  ===========================================

Each band holds its cells, counted as scan flops, at 53% utilization. The
north band is never lower than its 131 spectra pins need, and the south
band never lower than 74 rows. The plan's die of about 265 um by 240 um
assumed a tile of 52 um by 84 um.

Power
-----

The top routes signals on M1 to M7 and keeps M8 and M9 for power. Its grid
is M8 and M9 straps, M7 straps over the tiles to their M6 pins, and M5
straps over each SRAM to its M4 pins. The static IR-drop limit of 3% per
rail is shared as 1% for the tile and 2% for the top, with 1.5 mW for each
SRAM.

Units and sizes
===============

The units, their level and their size in standard cells are given in the
following table. ``scripts/unit_cells.py`` made the counts from the gate
netlists of the tile's build from the sources of commit 7d9d660, whose
routed count of 31,149 cells is that of run tile route 3, of the top's
synthesis of the same RTL, and of the top's routed run 7 at commit 9527022,
whose RTL is the same. Each cell belongs to the unit that its instance path
names at the top of its level, and the lanes and antenna registers are
given per instance. Buffers that the flow adds have rows of their own
wherever they sit in the hierarchy, and register clones and their inverters
count with the unit of the register they copy. The eight tiles in the top
and the 16 register files are macros and are not counted. The last column
gives the synthesized counts of the first plan, from the first synthesis
(Run record: first synthesis and lane count) and the top's synthesis at
commit 434972b.

.. Counts made by the following command from the project's root
   python3 scripts/unit_cells.py --netlist tile_synth=build/srs_tile/synth.v --netlist tile_routed=build/srs_tile/final.v --netlist top_synth=build/srs_chest/synth.v --netlist top_routed=build/srs_chest/final.v

======================================================  =====  ==================================================  ===========  ===================  ============
Unit                                                    Level  Content                                             Synthesized  Routed               First plan
======================================================  =====  ==================================================  ===========  ===================  ============
``srs_lane`` (x2)                                       tile   complex multiplier 16 x 10 for search and update,   8,996 each   8,774 to 8,780 each  9,178 each
                                                               accumulator, narrowing, magnitude squared
``srs_antenna_regs`` (x4)                               tile   hold, best-value, seven tap and gain registers      2,214 each   2,180 to 2,187 each  1,900 each
                                                               behind clock gates
tile control                                            tile   input registers and clones, lane sum, read-out      897          877                  about 800
buffers added by the flow                               tile   hold, clock tree, port and repair buffers           0            3,986
all of ``srs_tile``                                     tile                                                       27,745       31,149               about 26,800
``srs_basis_gen``, ``srs_feeder`` (x8)                  top    phase accumulator, quarter-wave table, feeders      1,898        1,961                1,532
``srs_argmax``, ``srs_loop_monitor``                    top    band and row sums, crossing register, argmax,       2,444        2,442                2,301
                                                               support mask, best strobe, loop count
``srs_ldl_solver``                                      top    Gram table, multiply-accumulate, reciprocal, L, D,  35,445       35,388               35,514
                                                               R and per-antenna storage, micro-sequence
``srs_sequencer``                                       top    schedule, addresses, half swap, ring pointers,      921          933                  844
                                                               interlocks
``srs_spectra_fill``, ``srs_wport_mux`` (x8)            top    unpack, framing, write-port mux, return registers   7,548        6,782                6,248
``srs_est_packer``                                      top    estimate packer and FIFO                            1,375        1,352                1,683
``srs_cfg_port``, ``srs_reg_bank``, ``srs_reset_sync``  top    register port, crossings, register bank, five       793          786                  782
                                                               reset synchronizers
top control                                             top    core reset tree registers, tile select and OR of    462          490
                                                               the gain read-out
buffers added by the flow                               top    hold, clock tree, port and repair buffers           0            10,519
all of ``srs_chest``                                    top                                                        50,886       60,653               48,904
======================================================  =====  ==================================================  ===========  ===================  ============

Apart from one tie cell at each level, every unit has the same logic gates
and registers in its synthesized and routed netlists, so the two counts
differ only by buffers, inverters and register clones. These are given in
the following table by the instance names that synthesis and the flow give
them and by master, from the same runs and generator.

===================  ============  ================  ===========  ===============  ==========
Cells                Master        Tile synthesized  Tile routed  Top synthesized  Top routed
===================  ============  ================  ===========  ===============  ==========
synthesis buffers    BUF           1,578             64           4,825            1,939
synthesis inverters  INV           3,525             3,186        5,802            5,449
register clones      SDFH          0                 531          0                1,220
clone inverters      INV, CKINVDC  0                 741          0                1,268
hold buffers         BUF           0                 2,179        0                3,689
clock tree cells     BUF           0                 671          0                1,333
clock tree cells     INV           0                 178          0                99
clock tree cells     CKINVDC       0                 13           0                12
port buffers         BUF           0                 408          0                311
repair buffers       BUF           0                 537          0                5,075
===================  ============  ================  ===========  ===============  ==========

Routing adds 3,404 cells to the tile (12%) and 9,767 to the top (19%). The
flow adds 3,986 buffers to the tile and 10,519 to the top, and the clone
step adds 1,272 clones and inverters to the tile and 2,488 to the top (Run
record: register cloning by place). Against them, most synthesis buffers
are gone from the routed netlists, where the tile keeps 64 of its 1,578 and
the top 1,939 of its 4,825. The clone step takes out the buffer tree of
each register it clones, and the tile's global placement log counts 1,510
buffers removed by its timing-driven repair.

Hold buffers are the largest group in the tile, 2,179 cells, and every hold
buffer of both levels is a BUFx2_ASAP7_75t_R. Both levels repair hold at
both corners with a margin of 10 ps, which keeps room for the step from
estimated to extracted parasitics and, in the tile, for flat timing at the
top. Repair buffers are the largest group in the top, 5,075 cells, of which
the resizer named 4,156 for wire repair and 844 for slew repair. Of these,
2,051 sit on nets inside the register file wrappers, which hold nothing but
the register file. The top's clock tree cells are 773 buffers and 197 dummy
loads of the tree builder, 278 balance buffers, 39 trunk and tap buffers,
136 buffers that set the early arrival at the clock pins of the tiles and
register files, 20 buffers at clock gate outputs and the root buffer. The
tile's are 512 tree buffers, 341 dummy loads, 8 delay buffers and the root
buffer.

The basis generator and its feeders are 24% over the first plan after
synthesis and 28% after routing. Since commit 8bf6ed4 each feeder registers
a copy of the basis for each lane, four copies of ``update_mode`` and a
reset of its own for its controls, which makes 24 more registers per
feeder. Each feeder now has 69 registers and as many inverters, so the
copies account for about 380 cells, against a growth of 366. Routing adds
50 clones and 83 inverters to the group and takes out 70 of its synthesis
buffers and inverters.

The solver is five times the plan's 7,000 cells, because its
multiply-accumulate unit takes a 24-bit and a 32-bit complex operand at one
operation per cycle. The unit forms each complex product from three real
products with radix-4 Booth partial products, in 14,773 cells in the
synthesis above and 14,841 with five stages at commit 8bf6ed4. It was
22,321 cells with four multipliers and AND-gate partial products. Two
multipliers over two cycles were not chosen, because a six-tap antenna
takes 63 operations and would then need at least 126 cycles. The solver
takes 3,410 cycles for a six-tap port from the take of its record to its
last estimate beat, at commit e73e6e2, and took 3,080 cycles with the
five-stage unit at 16601be. Both figures come from the workload run of the
top testbench, with a probe on the solver added outside the bench. The
extra cycles are waits on results in flight. The port time stays at 25,515
cycles, since the solve overlaps the search of the next port.

With eight tiles the design has 272,846 standard cells after synthesis and
309,845 after routing, against the requirement of about 226,000 cells (Run
record: first synthesis and lane count, Purpose). The first synthesis with
two lanes already gave 271,054 cells, and that record chose two lanes as
the count nearest the requirement. Routing adds 36,999 cells, which are
42,407 buffers of the flow and 12,664 register clones and inverters, less
18,072 synthesis buffers, inverters and tie cells. The routed netlists hold
no tap or fill cells, because the final stage writes them without the
well-tap and spacer masters. The layouts of the same runs hold 1,154 tap
and end cells and 81,794 fill cells in the tile, and 10,108 tap and end
cells and 647,949 fill cells in the top.

Verification
============

The reference model (``model/srs_model.py``) implements section 2 in plain
integers and writes the quarter-wave and Gram tables and the test vectors
in ``tests/cases``. Its self-test checks the tables, recovery of single
taps, the solver against floating-point least squares and the vectors.

The tile testbench computes its expected values from section 2 and
measures both fixed latencies at the tile's ports. The top testbench
compares every estimate beat with the vectors or with its own model of
section 2, reads the loop count through the register port, prints the
port time as ``FIGURE port_cycles``, and covers the review findings as
``doc/design_review.rst`` lists. Both run under Verilator through the
sign-off command, which also draws the mutants.

The project's own checks cover what the sign-off command does not: the
floorplan and scan check of both levels, the fanout of every register
after placement and route, a scan shift simulation through every chain
of both levels, a four-state simulation in Icarus in which no control
output is unknown after reset, the clock trees' insertion delay and skew,
the clock tree slew, the global-route congestion map, flat timing of the
top with the tile's netlist in every tile, the register clones against
their originals, and a unit bench of the multiply-accumulate unit against
exact complex arithmetic. ``make signoff`` runs them with both sign-off
runs.

RTL freeze
==========

The RTL is frozen at commit 8bf6ed4, after the last changes that the
first full pass called for: the tile's port copies and slot select, the
registered core reset tree and the register after the acknowledge
synchronizer (fanout), and the three-product multiply-accumulate unit
(size). Every later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit. Benches, checks,
constraints and flow scripts are not frozen.

The solver's multiply-accumulate unit took its sixth stage after the freeze
(commit e73e6e2), for the routed top's timing report, in which the 58-bit
add that resolves the cross product read -139.6 ps at SS with extracted
parasitics.
