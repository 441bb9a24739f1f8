=================================
Run record: top clock tree trials
=================================

Question
========

The top's clock tree misses the project's own clock tree check (register
skew 93.2 ps at the clock tree stage, ``runs/top_route.rst``), and the
routed estimates of run ``top 9_grt`` show hold misses of up to -117 ps at
SS on short scan paths between registers of the solver. Is the spread
inside the leaf nets or between them, and do the tree builder's own
options reduce it?

Runs
====

Each trial is ``flow/srs_chest/cts_trial.tcl`` on the placed top of commit
8df1768 (``build/srs_chest/7_dpl.odb``), on two threads. It builds the tree
as the clock tree stage does, up to the tree itself, with the options
under trial. It then writes every register clock pin's arrival at SS on
placement estimates. ``scripts/cts_trial_stats.py`` summarizes the
arrivals of the 8,169 registers on ``clk_core``. The stage's own register
file buffers, repair and second reading of the constraints are not part of
a trial, so the figures are a trial's own and are not those of the
stage's report.

A trial is run so (``stage`` shown)::

    OUT=build/cts_trial/stage POST_REPAIR=1 LEGALIZE=0 CTS_EXTRA=-repair_clock_nets \
    BUILD_DIR=build/srs_chest TILE_ROUTED_VIEWS=build/srs_tile/views DONT_USE_CELLS='...' \
      openroad -no_init -no_splash -threads 2 -exit flow/srs_chest/cts_trial.tcl
    python3 scripts/cts_trial_stats.py build/cts_trial/stage/arrivals.txt

Results
=======

Every trial adds ``-buf_list``, ``-root_buf`` and
``-sink_clustering_enable`` as the stage does. The results are given in
the following table.

==========  ====================================================  =====  ======  =======  ======  ========  =======  ========
Trial       Options                                               Post   Mean    5%       95%     Skew      Over 30  Slew max
                                                                  rep.   (ps)    (ps)     (ps)    (ps)      ps       (ps)
==========  ====================================================  =====  ======  =======  ======  ========  =======  ========
stage       ``-repair_clock_nets``                                yes    548.6   513.0    601.1   147.5     2,180    134.1
norepair    ``-repair_clock_nets``                                no     549.0   512.5    599.4   134.8     2,313    197.8
levels      ``-repair_clock_nets -balance_levels``                yes    545.2   511.2    596.7   158.0     2,976    51.4
            ``-sink_clustering_size 12``
            ``-sink_clustering_max_diameter 20``
twolevel    ``-repair_clock_nets -sink_clustering_levels 2`` (1)  no     554.0   508.5    582.4   189.9     866      136.8
unaware     ``-repair_clock_nets -no_obstruction_aware`` (1)      no     554.6   523.5    619.1   136.4     1,119    143.2
==========  ====================================================  =====  ======  =======  ======  ========  =======  ========

(1) With detailed placement after the tree (``LEGALIZE=1``), since
without obstruction awareness buffers land on the tiles.

In every trial the spread lies between the leaf nets, not inside them.
The median spread inside a leaf net is 0.1 to 0.2 ps and the largest is
2.4 ps, while the means of the 1,013 leaf nets of ``stage`` run from
461.3 to 608.7 ps. In ``stage`` the spread follows the floorplan. The
following table gives the arrivals by region and by 80 um column, west
to east.

=============  ======  =========  =========  ==========  =========
Region         Column  Registers  Min (ps)   Mean (ps)   Max (ps)
=============  ======  =========  =========  ==========  =========
north band     0       1,420      501        524         577
north band     1       2,292      505        572         609
north band     2       1,530      503        557         607
north band     3       1,194      517        532         569
south band     0-3     1,666      518        539-559     572
channels       0-3     67         461        491-533     544
=============  ======  =========  =========  ==========  =========

Delaying the early branches
===========================

``flow/srs_chest/clock_balance.tcl`` then takes the tree as built
(``stage`` options) and delays its early branches. It walks down from
``clk_core`` and gives each buffer or clock gate whose branch comes
earlier than the latest register a chain of ``BUFx2_ASAP7_75t_R`` in
front of its input: as many buffers as the lead holds whole units, less
what its ancestors were given. Branches that hold a tile's clock pin keep
their delay, since the tiles are clocked early on purpose. Each round
times the tree again. The trials set ``BALANCE="BUFx2_ASAP7_75t_R 4
UNIT"`` and ``LEGALIZE=1``, and give the results in the following table.

=========  =====  =======  ======  ======  ======  ======  =======  ========
Trial      Unit   Buffers  Mean    5%      95%     Skew    Over 30  Slew max
           (ps)            (ps)    (ps)    (ps)    (ps)    ps       (ps)
=========  =====  =======  ======  ======  ======  ======  =======  ========
stage      --     --       548.6   513.0   601.1   147.5   2,180    134.1
gate45     45     196      586.7   567.0   612.7   126.0   191      80.3
gate30     30     170      601.7   584.0   620.3   114.2   128      80.3
=========  =====  =======  ======  ======  ======  ======  =======  ========

A first version walked from ``clk_core_regs`` alone and left the write
port's clock gates out, since the builder hangs the clock gates on the
macro tree with the tiles. Their 1,024 gated registers then stayed 40 to
110 ps early.

In ``gate30`` three registers remain early, each a register clone on a
clock net of its own (524.9 to 544.6 ps), and 125 are late, in eight leaf
nets that came out 30 to 40 ps past the target after legalization. The
skew figure is set by these few. The 5% to 95% window shrinks from
88 ps to 36 ps.

Conclusion
==========

None of the builder's options brings the registers within 30 ps of their
mean. Each option moves the spread around: ``twolevel`` has the fewest
registers outside the window but the widest skew, and ``unaware`` has the
tightest early side but a late tail. The tree's upper levels cause the
spread, not its leaves. The builder draws one H-tree over the whole core,
while 79% of the registers lie in the 38 um north band and 20% in the
20 um south band, with the tile rows between them. The branches therefore
end at unequal distances from their leaf clusters, and the middle of the
north band comes latest.

Delaying the early branches after the builder takes the 5% to 95% window
from 88 to 36 ps for 170 buffers, and is the change for the next clock
tree stage. It goes in ahead of the register file taps, whose target then
follows the new mean; the tile clock pins then need the same treatment
against their own target. The trials were not carried into a stage or a
route in this run: the routed top of this record's commit uses the tree
of run ``top 8_cts``.

Own trunk and region taps
=========================

The stock builder was replaced in the clock tree stage by a trunk placed
from the floorplan (``flow/srs_chest/clock_trunk.tcl``, the plan's
section "Clock distribution"). Six trials on the placed top of 16601be
(old RTL, ``build/trial_top``, four threads) shaped it before the stage
was run on the placed top of the new RTL. Each trial found one cause:

==========  ==============================================================  ===========================================
Trial       What it showed                                                  Change
==========  ==============================================================  ===========================================
1           the builder cloned the record clock gate and a tap buffer       gates moved off the taps onto the trunk net
            whose sinks held clock gates (``clone_1_u_sequencer/...``)      above them
2           the builder skips a net driven by one of its own buffers        gate root buffer (BUFx10) outside its list
            (CTS-0105), so gated nets behind a BUFx12f got no tree
3           south taps 200 ps before north ones; 321 delay buffers          tiles and files hung after the balance
            balance them; tile pins at up to 3 ns on the placed tile's
            view (its clock pin carries the whole unbuilt net)
4           with the real views, tap means within 15 ps, but the            hang buffers at the feed, not at the pins
            hangs' long wires slowed their trunk nets by up to 60 ps
5, 6        90 um leaf wires along the channels left register clones       leaf clusters of at most 40 um, three taps
            at up to 96 ps of clock pin slew; files fed from one buffer     in every channel, a second hang buffer
            at the trunk read up to 326 ps of slew and came 33 to 66 ps     beside the pins, 0.6 ps/um in the feed
            late                                                            choice
==========  ==============================================================  ===========================================

The stage on the placed top of the new RTL (``top 8_cts``, commit
9527022, eight threads) then gave, at SS on placement estimates:

::

    cts: 19 gated clock nets
    clock_balance: 278 delay buffers under clock_root20537
    cts: register mean 505.9 ps
    cts: tile insertion 226.8 ps, tile pins at 279.1 ps, register files at 455.9 ps
    cts: tile and register file clock pins, worst 14.1 ps off
    clock_trunk: 6 trunk buffers without a load removed
    slow   registers  mean  517.3  min  490.1  5%  502.4  95%  526.0  max  531.9  (9480)

The stage's figures compare with the stock builder's (the trial
``stage`` above and run ``top 8_cts``, both of 8df1768, old RTL) as
follows.

==========================  ======================  =======================
Figure (SS, placement)      Stock builder           Trunk, 8_cts of 9527022
==========================  ======================  =======================
Registers, 5% to 95%        513.0 to 601.1 ps       502.4 to 526.0 ps
Leaf net means              461.3 to 608.7 ps       --
Registers, min to max       --                      490.1 to 531.9 ps
Skew (max less min)         147.5 ps                41.8 ps
Tile and file pins, worst   --                      14.1 ps off their lead
Clock pin slew, worst       134.1 ps                59.0 ps
Setup WNS after repair      +3.8 ps (top 8_cts)     +2.0 ps
Hold WNS before repair      -95.6 ps (top 8_cts)    -84.1 ps
Cloned clock gates          1, on the macro tree    0
==========================  ======================  =======================

The builder still clones the record gate's root buffer
(``clone_1_..._u_icg_root20557``), since the gate's 52 registers lie in
both bands; the clone shares the gate and its enable. The insertion delay
stays about 517 ps, set by the riser and the north spine (eight buffer
levels to the north taps); a shorter trunk needs fewer, larger stages.
The routed and extracted figures are in ``runs/top_route.rst``.

Balance on extracted parasitics
===============================

The ECO stage's first extraction of run 7's routed top (commit 9527022)
read the clock tree about 145 ps faster than the final stage's own check
on the same route (register mean 403.9 ps against 549.7 ps at SS). Its
session warned on every trunk, tap, lead and balance net::

    [WARNING STA-1652] .../eco/10_drt.spef line 143495, pin trunk_riser_2:28 not found.

The clock tree stage names each of those buffers and its output net alike
(``u_tile_0_clock``), so a parasitic node such as ``u_tile_0_clock:15``
reads as a pin of the instance and the net is timed without its wire. The
final stage already renamed such nets for the netlist; the rename is now
done before every extraction (``separate_net_names`` in
``flow/srs_chest/eco_names.tcl``), in the ECO stages, the clock net
listing and the wire RC study. With it, the same route reads the final
stage's figures exactly (mean 549.7, min 487.0, max 583.9 ps at SS).

The extracted tree was then balanced again in a trial session on run 7's
routed database (``/tmp`` script outside the flow, two threads, no repair
or route after it). The earliest leaf nets are the gated branches, about
40 ps early at SS and 60 ps at FF, because the clock gate and the delay
buffers in front of them shrink more from SS to FF than the trunk's wire.
Three forms were tried, each with the leads of the tiles and register
files set again at SS afterwards.

=============================================  ===============  ===============  =======
Balance (run 7 route, extracted)               SS min to max    FF min to max    Buffers
=============================================  ===============  ===============  =======
None                                           487.0 to 583.9   265.7 to 372.8   0
SS alone, to the latest register               540.2 to 583.7   291.2 to 372.6   313
SS and FF, target raised by every round        552.6 to 626.8   317.5 to 382.9   1,197
SS and FF, target of the first round kept      560.9 to 615.3   314.4 to 380.3   968
=============================================  ===============  ===============  =======

The last form is the ECO stage's (``flow/srs_chest/eco_clock.tcl``): the
furthest register is 32.4 ps from the mean at SS and 40.2 ps at FF,
against 62.7 ps and 74.4 ps before. A leaf that is early at FF by more
than 0.62 of its SS deficit cannot be met at both corners by buffers
alone, so the 30 ps window of the clock tree check is not expected to be
met by this step. The lasting fix is in the tree itself, with gated
branches built of the same stages as the free ones (review row C1).
