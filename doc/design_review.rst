==========================================
Acanthus-CE Design Review Table
==========================================

.. sectnum::

Findings of the plan review
===========================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding is listed below with its
failing case, its severity, the fix taken into the plan and the test or run
that covers it. A run that is not yet possible is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A pass reads at U to U + 63 and writes back at U + 9 to U + 72. With
       ``s_axis_tready`` low only for U to U + 63 and a fill latency of 3,
       beats accepted at U + 64 to U + 69 meet the write-back and are lost,
       six times a port.
     - serious
     - ``s_axis_tready`` is low for exactly the 64 cycles U + 5 to U + 68
       (128 cycles, to U + 132, with two lanes) whose beats would reach the
       write port inside the write-back window. The fill latency is 4 since
       each write port has a fill stage (commit 3d2ed9c).
     - Top bench run ``test=continuous`` (spectra offered every cycle, window
       lengths counted, next port's estimates bit-exact); assertion in
       ``srs_wport_mux`` that no staged fill write is pending during a
       write-back. At commit 04e932f the run counts 12 windows of 128 cycles
       and passes. With the window one cycle later (U + 6) or earlier
       (U + 4) it stops on that assertion.
   * - R2
     - The decision loop could not be checked: a loop of 21 cycles still gave
       bit-exact results.
     - serious
     - Each tile returns ``best_ack``; the loop monitor counts the loop, flags
       a late acknowledge and reports the count in STATUS.
     - Tile bench ``test=datapath`` measures the tile's share at its ports
       (tile sum 8 cycles, ``best_ack`` 2 cycles) and the 7-cycle residual
       path; top bench ``test=workload`` reads LOOP_COUNT = 17 and
       LOOP_ERROR = 0. On netlists: sign-off's ``gatesim`` runs every
       bench run on each level's synthesized and final netlist (tile
       sign-off at 886c608, top sign-off 4 at 07ab003, each with the tile
       as RTL at the top), and ``make netlist-latency-synth`` runs the
       top's workload with the tile's netlist in every tile (LOOP_COUNT
       17 on the synthesized netlists of 16601be; the tile's
       ``best_ack`` one register late reads 18 and fails).
   * - R3
     - ``rst_core_n`` falls 300 ps after edge N, the registered
       ``s_axis_tready`` stays high until N + 1, and the beat accepted at
       N + 1 is lost in the reset. ``m_axis_tvalid`` does the same.
     - serious
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are gated by the
       asynchronously asserted reset state.
     - Top bench runs ``test=reset_core`` and ``test=reset_cfg``: each reset
       alone in mid-traffic at several phases of its clock, no handshake
       while in reset, first access in the first cycle after the reset.
   * - R4
     - A core reset cuts the register acknowledge to a 0.9 ns pulse that the
       ``clk_cfg`` synchronizer catches in about 23% of phases; otherwise the
       access runs twice.
     - serious
     - ``rst_core_n`` is synchronized into ``clk_cfg``; an unacknowledged
       access stays pending and runs once after the reset, an acknowledged
       one completes (see S4).
     - Top bench run ``test=reg_reset``: a core reset at every cycle offset
       of a register read and of a register write, one specified outcome
       each time.
   * - R5
     - With two lanes a lane's single hold register is overwritten by its
       second antenna before the best strobe, and 12 tap registers cannot
       serve 24 antenna-taps.
     - serious
     - Hold, best-value and tap registers are per antenna for any lane count;
       the two-lane budget is 25,718 cycles (25,712 in the specification,
       25,515 measured); the half-word write-back uses the write mask.
     - Both benches and the tile synthesis at LANES = 2 (the chosen value)
       and, by ``scripts/lanes4.sh``, at LANES = 4: estimates bit-exact,
       25,515 and 12,843 port cycles, counts in the sizing run record.
   * - R6
     - The ``clk_cfg`` flops had no legal chain: sixteen top chains hold all
       32 tile chains, and chains may not mix clocks.
     - serious
     - A seventeenth chain (``scan_in[16]``, ``scan_out[16]``) holds the
       ``clk_cfg`` flops.
     - Scan shift simulation through every chain of both levels
       (``scripts/scan_shift.py``, ``make scan-shift``): 4 tile chains and
       17 top chains, chain 16 with the 77 ``clk_cfg`` flops, pass on the
       placed databases; seen to fail on a chain with a swapped SI. On the
       routed netlists of both levels (tile f640b9a, top 676bdf5) every
       chain passes too.
   * - R7
     - A per-lane best strobe selected a 48-bit register (48 mux selects),
       the candidate start cleared 66 accumulator bits, and synthesis merged
       equal clone registers into one flop with 192 sinks.
     - serious
     - Register groups load through clock gates, clones are kept from
       merging, the flow clones remaining heavy registers from placed
       timing.
     - Fanout script (``scripts/check_fanout.tcl``, ``make fanout-tile``,
       ``make fanout-top``), seen to fail on a planted fault. After the
       RTL's port copies and registered reset tree (commit 8bf6ed4) it
       passes on the routed tile (0 of 4,188 registers over 16, every
       input port at 10 or fewer) and on the placed top of a scratch
       build. On the routed top (commit 676bdf5) it passes as well: 0 of
       8,267 registers over 16, worst 16. The register clones are checked
       against their originals by ``scripts/check_clones.tcl``: the tile's
       531 pass, and on the routed top of run 5 (27871ef) all 1,211 pass,
       a cloned clock gate now paired with its original when masters and
       input roots agree (seen to fail with one such gate's enable moved).
       The routed top of run 5 passes the fanout check too (0 of 8,267
       over 16), and so does the top after the ECO stage (530d3ef, in
       ``make signoff``).
   * - R8
     - Four tile rows had three channels, so one channel carried 444 nets
       against 437 tracks.
     - serious
     - Two rows, each row's outputs facing its own outer band.
     - Top global route (``flow/srs_chest/9_grt.tcl``): no overflow on M2
       to M7 after the clock tree, commit 8df1768, and again with the
       tiles' edge strips blocked (af64334). The detailed route left 2,046
       markers,
       93% of them at the six mouths where a tile's channel meets a band
       (``runs/top_route.rst``): open. The congestion map by
       ``scripts/check_congestion.tcl`` (``make check-congestion``, seen to
       fail at an adjustment of 0.95) shows no overflow, but 90% and more
       of the capacity in use in the north band and in every channel
       column (``runs/top_signoff.rst``). Run 5 (27871ef) cuts the rows
       under a 24 by 6 um keep-out over the band at each of the six
       mouths: its detailed route left 138 markers after the same 8
       iterations, beside two of the keep-outs and at the west edge
       channel's mouth. The ECO stage (530d3ef) routed run 5's repaired
       placement anew with no overflow and left 45 markers after 13
       iterations, 40 of them beside the mouth between tiles 1 and 2:
       open.
   * - R9
     - The two tile columns stood about 70 um apart, against channels of at
       most 12 um.
     - serious
     - Two rows of four tiles, every channel at most 12 um, SRAM pairs in
       the channel west of each tile, top logic in two bands.
     - CI's top floorplan check (``scripts/check_floorplan_top.tcl``,
       ``make top-check``) measures every gap between tiles and the row gap
       and fails above 12 um: 11.988 um and 11.880 um on the floorplan;
       seen to fail with one tile moved 1 um east.
   * - R10
     - A Gram table indexed by delay difference cannot be exact for the
       quantized basis: the sum of squares is 16,711,744 at d = 0 but
       16,707,806 at d = 1.
     - minor
     - The table holds ideal values at the basis amplitude, rounded half up,
       defined once in the model and shared with the RTL.
     - Model test (``model/test_model.py``) of the table and the two sums;
       top bench estimates bit-exact against the model.
   * - R11
     - The y rebuild needed gains that the lanes did not keep, and
       recomputing them brought the solver to about 2,060 cycles against
       2,070 before port n + 1 overwrote a tap register.
     - minor
     - The solver recomputes each gain as the lane does; seven tap registers
       per antenna in a ring give it about 4,280 cycles.
     - Top bench run ``test=stall``: back-to-back ports with a stalled
       estimate stream; the interlocks hold and the estimates stay
       bit-exact.
   * - R12
     - SRAM hold cells were not counted: 50 ps of hold on about 80 inputs of
       16 macros could take thousands of delay cells.
     - minor
     - SRAM clock pins hang on the register tree about 50 ps early, and hold
       cells are counted apart.
     - The top's clock tree stage hangs each register file on its own
       buffer from the register tree (``flow/srs_chest/8_cts.tcl``). Hold
       repair at global route inserted 3,480 hold buffers (commit 8df1768,
       both corners, placement estimates). At the top's first sign-off run
       (676bdf5) hold misses reach -83.3 ps at FF (which of them touch a
       register file was not read), and the register file clock pins sit
       up to 118.7 ps off their intended 50 ps lead (16 of 32 over 30 ps).
       In run 5 (27871ef), with the register tree balanced, the global
       route stage inserted 4,450 and then 1,350 hold buffers; on the
       routed top the register file clock pins are up to 41.1 ps off at SS
       (10 of 32 over 30 ps) and 45.4 ps at FF (4 over), and functional
       hold misses reach -18.3 ps at FF. The ECO stage (530d3ef) repaired
       hold with extracted parasitics (897 hold buffers on 729 endpoints);
       after its new route, sign-off 3 reads hold -10.2 ps at FF (40
       endpoints, in the solver), and the register file clock pins are up
       to 42.8 ps off at SS and 54.6 ps at FF (4 of 32 over 30 ps each):
       open.
   * - R13
     - The two-lane cycle figure was low (25,600 against 25,718).
     - minor
     - Corrected.
     - Covered by the run of R5.

Cases of the second review
==========================

A second reading of the plan and the requirements gave the cases below.
Nothing was run for them before the fixes, and each case now has a
directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With the estimate stream stalled, the only interlock held decisions of
       a six-tap port. Ports with zero taps write no tap register and could
       end unheld, so a later port's record replaced a waiting one and its 97
       beats were lost.
     - serious
     - A port may not end while the previous port's record has not been
       taken by the solver. The sequencer keeps a pending record apart from
       the record being solved.
     - Top bench run ``test=stall`` with zero-tap and one-tap ports behind a
       six-tap port and ``m_axis_tready`` low for 10,000 cycles.
   * - S2
     - After a core reset in mid-port the source continues with its next
       beat, and with ``s_axis_tlast`` ignored every later port would be
       assembled from two ports.
     - serious
     - The fill keeps the port boundary from ``s_axis_tlast``: an early
       tlast discards the port, a missing one discards it and drops beats to
       the next tlast.
     - Top bench runs ``test=reset_core`` (source continues in mid-port) and
       ``test=framing`` (early and missing tlast, FRAME_ERROR).
   * - S3
     - A register-port reset alone let the requester change address and data
       while the core still sampled them, so a mixture could be written to
       another register.
     - serious
     - The bus is captured in ``clk_cfg`` registers without reset before the
       core request rises, and does not reload until request and
       acknowledge are both low.
     - Top bench run ``test=reset_cfg`` with the reset asserted while a
       write crosses, followed by a read-back of every register.
   * - S4
     - A core reset after an acknowledged write replayed the write, and
       ``cfg_ack`` rose without a request.
     - serious
     - Only an unacknowledged access stays pending. Once ``cfg_ack`` is
       high it stays high until ``cfg_req`` falls, whatever the core reset
       does.
     - Top bench run ``test=reg_reset``.
   * - S5
     - It was not defined which port a TAPS or THRESHOLD write applies to
       under continuous traffic.
     - moderate
     - Both are sampled together when a port's first search starts and hold
       for the whole port.
     - Top bench run ``test=config``: writes during continuous traffic,
       estimates bit-exact against the model with one configuration per
       port.

Findings on the first full pass
===============================

A reading of the records, scripts and reports of the first full pass
(commit 7eb6166) gave the findings below. Nothing was run for them before
the fixes. Each row names the run that covers it, or says that it is
still open and where it is listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A rebuild from the same committed inputs gave a global route stage
       one hold buffer apart from run 5's (4,449 against 4,450), so a
       release run could not reproduce the README.
     - serious
     - None needed in the flow: every stage tried repeats exactly at its
       pinned thread count. The cause of the old difference is not known,
       since run 5's databases were lost with the old machine.
       ``scripts/db_digest.tcl`` finds the first stage that differs.
     - ``runs/reproducibility.rst``: tile views and the tile's global route
       stage run twice (equal), the top's global placement run twice
       (byte-equal) and its global route stage run twice from one clock
       tree database at commit 9527022 (equal digests, 70,785 cells, setup
       -8.1 ps, hold +10.1 ps at SS and +9.7 ps at FF in both).
   * - F2
     - The stock tree spread the top's leaf nets from 461 to 609 ps, hung
       the clock gates and a clone of the record gate on the macro tree,
       and left the tiles and register files off their leads.
     - serious
     - An own trunk from the clock entry to taps by region (four in the
       south band, eight in the north band, three along every channel and
       the east strip), the builder growing only the taps' and gated nets'
       subtrees,
       gates on the trunk net above their tap behind root buffers of their
       own, early branches delayed, tiles and files hung at their leads
       (plan, section "Clock distribution").
     - Clock tree stage ``top 8_cts`` at 9527022 (``runs/top_clock.rst``):
       registers 490.1 to 531.9 ps at SS, tile and file pins within
       14.1 ps of their leads, clock pin slew 59.0 ps, no cloned gate.
       Routed and extracted (sign-off 4, ``runs/top_signoff.rst``): clock
       pin slew passes at every corner, but registers spread to 62.7 ps
       from the mean at SS and leads to 65.2 ps off. With the ECO stage's
       balance on extracted parasitics at SS and FF (sign-off 5, commit
       2523844) the own check reads registers 50.0 ps from the mean at SS
       and 40.4 ps at FF, file leads 35.6 and 29.6 ps off (2 over at SS),
       tile leads 33.3 and 29.0 ps off (1 over at SS). Sign-off 6 (run
       9, routed anew after the second ECO round): registers 52.7 ps at
       SS and 42.4 ps at FF, file leads 34.0 and 37.2 ps, tile leads
       37.6 and 33.8 ps; still open and listed. Gated branches come early by more at FF than delay buffers
       can mend, so the lasting fix is in the tree (row C1).
   * - F3
     - The record clock gate's enable ran from ``u_sequencer/rec_valid``
       across the die to a cloned gate (654 ps, slack -95.7 ps), which
       sizing could not mend.
     - serious
     - The enable is a register loaded one cycle early with what the old
       enable would be (commit 67528e5), so it can stand beside the gate.
     - An assertion in ``srs_sequencer`` checks the registered enable
       against the old one in every cycle of every top bench run (16 of 16
       at 04e932f, again in sign-off 4). The enable is no longer among the
       worst paths of run 7 (``runs/top_route.rst``). Sign-off 6's worst
       path (-216.2 ps) was read at first as this enable; it is not. It
       ends at a register clone of the handshake's ``rec_valid``, which
       the scan stitch stage's cloning put beside the solver while the
       clone's next-state logic stayed beside the original in the south
       band; that logic reads ``rec_ready`` from the north band, so the
       path crossed the die twice in one cycle. The enable register and
       its gate both stand in the south band. The third ECO round copies
       the next-state logic of such a clone beside it
       (``flow/srs_chest/eco_cones.tcl``, ``runs/top_route.rst``, section
       "Third ECO round"): on run 10 the path is gone from the worst
       paths and sign-off 7's setup passes (+9.7 ps at SS). The copy
       reads the original register, which now drives 17 leaf sinks, so
       the own fanout check fails on it (pending row ``fanout_top``). The
       own clone check judges the copy cell by cell against the
       original's logic and passes; its planted fault in the copy
       (``BROKEN=cone``) fails it.
   * - F4
     - The solver's 58-bit resolving add read -139.6 ps extracted, and the
       fill into the write ports' data registers -109.7 ps.
     - serious
     - Products and accumulate resolved in two halves over one more stage
       (commit e73e6e2), the solver's scoreboard one stage longer; a fill
       stage at each write port with ``s_axis_tready``'s window one cycle
       earlier (commit 3d2ed9c).
     - Unit bench (3 seeds, planted fault caught), top bench 16 of 16,
       mutants as recorded; six-tap solve 3,410 cycles against 3,080,
       port time 25,515 cycles unchanged; R1's run ``test=continuous``
       passes on the new window and fails with it one cycle off.
   * - F5
     - The repair before detailed routing works on estimates that read
       over 100 ps better than extraction on the same paths.
     - serious
     - A study that fits the estimates' resistance and capacitance by
       layer against extraction (``scripts/rc_calibration.tcl``).
     - ``runs/rc_calibration.rst``: on the routed tile the estimates are
       pessimistic and the fit is within 3% of the extraction rules; on
       run 7's routed top the global route estimate carries 0.869 of the
       extracted capacitance, and the fit takes the mean error on the
       1,000 worst endpoints from +33.2 to +10.2 ps. Run 8 put the fit in
       the top's stages and was stopped twice at global route, whose
       estimate then read the clock tree at 682 to 715 ps of insertion and
       162 ps of clock pin slew against run 7's 534 and 67 ps, for a cause
       not found (``runs/top_route.rst``, section "Run 8"). The stages went
       back to run 7's; still open, and the ECO stage repairs on
       extraction instead. The study's extraction had also dropped the
       trunk nets' parasitics (net and buffer named alike), now renamed
       apart before every extraction. For slew, a trial on run 11's
       netlist routed globally anew read its extracted slew pins 14 to
       66% lower on the global route estimate; the fifth ECO round
       therefore repairs slew on that estimate at a 40% margin before its
       detailed route (``runs/top_route.rst``, section "Fifth ECO
       round"). The fit itself is still not in the flow.
   * - F6
     - The ECO stage routes every net anew, which took the repair's
       -20.0 ps back to -189.3 ps.
     - moderate
     - An incremental route (``ECO_ROUTE=incremental``): the repaired nets,
       the nets of every cell within 1 um of a changed cell and the nets of
       each round's markers lose their wires, the rest are kept. The ECO
       stage's repair also had the trunk nets' parasitics dropped, which
       misled it on run 5 (net and buffer named alike, STA-1652); the names
       are now separated before extraction.
     - Tried on run 7's route (``runs/top_route.rst``, section "Run 8"):
       54,554 markers after the first iteration against 29,772 for the full
       route, and no faster, so the full route stays the default. Sign-off
       5 judges the full route after the ECO repair. The cause of the lost
       repair was then found in its log (``runs/top_route.rst``, section
       "Second ECO round on sign-off 5's route"): on a routed database
       ``repair_timing`` times every net it changes without wire
       (EST-0027) and cannot rebuffer (RSZ-0075), so the repair's "setup
       met" was read on wireless nets. The second ECO round removes one
       wire so that the database no longer reads as routed and estimates
       the changed nets from placement (trial: -107.9 to +20.2 ps with 48
       buffers). Its incremental route stopped on DRT-1231 in the third
       iteration of each attempt, so it routes the top anew. The third
       round repairs the same way with a 40 ps setup margin and also
       routes anew: setup +40.0 ps on estimates, +9.7 ps in the final
       stage's extraction, and sign-off's setup passes (sign-off 7). The
       full route stays, with its timing read before it is taken; the
       incremental route is still blocked by DRT-1231: the route cleanup
       of run 11's 16 markers (``10_eco_5``, 12 nets opened) stopped on it
       twice in its first iteration (``runs/top_route.rst``, section
       "Fourth ECO round"). The last setup and hold misses of run 12 (the
       fifth round's route, -1.0 ps setup at SS and +0.9 ps hold at FF on
       its final stage) were mended with no route at all: ``10_eco_6``
       swaps cells to another threshold voltage of the same size and pin
       shapes (3 for setup, 7 scan flops for hold), after which its final
       stage reads +11.9 ps and +5.1 ps (``runs/top_route.rst``, section
       "Threshold voltage swaps"). The sixth round's last step
       (``10_eco_9``, first version, commit 12c311d) kept the global
       route's guides of every untouched net and opened only 19 nets;
       its detailed route still read 1,584 markers after the first
       iteration, about 15 to 18 minutes an iteration, and was stopped in
       the second (``runs/top_route.rst``, section "Sixth ECO round").
       Its full version (run 14) and run 13 each ended their new route
       with one marker and a few slew pins on nets that the previous
       route had left with margin, which is the cost of the full route
       that this finding names. On run 16, ``10_hold``'s first version
       routed 16 hold buffers' 32 nets on the kept wires: 1,429 to 2,782
       markers over three attempts, most of them M1 to M3 spacing at clock
       balance buffers and the rails (``runs/top_route.rst``, section
       "Run 16"); its second version mends the same hold misses by five
       threshold voltage swaps, and sign-off 9's hold passes (+2.2 ps at
       FF). Open for the incremental route of changes that need new wires:
       run 16's slew miss on the ``test_mode`` port's net waits on one.
   * - F7
     - Route markers at the mouth between tiles 1 and 2 (45 after the ECO
       stage, 11 LVS shorts).
     - serious
     - Keep-outs at the west edge channel's two mouths were tried in run 8
       and went out with its other changes. The third ECO round clears
       both mouths of cells on the routed top, as the floorplan does at
       the six mouths between tiles (``flow/srs_chest/eco_mouths.tcl``:
       1,089 cells moved out of 18 by 6 um at each), and routes anew.
     - Run 7's route left 69 markers, most now at the west edge channel's
       mouths and a few at the mouth between tiles 1 and 2. Sign-off 5's
       route left 57 (55 at the south mouth), and sign-off 6's (run 9)
       77, 60 at the north mouth, 12 at the south mouth and 5 at the
       mouth between tiles 1 and 2, with 16 LVS shorts and two M4.S.2
       markers in the deck. Run 10 (the third ECO round, commit 05f2aa9)
       routed with no marker after nine iterations and no global route
       overflow; sign-off's ``routing``, ``lvs`` and ``drc`` pass on it
       (``runs/top_signoff.rst``, section "Sign-off 7"). Fixed on run 10,
       which release 1.0 takes; the keep-outs stand in an ECO step, not
       yet in the floorplan. The fourth round's new route (run 11) left 16
       markers after twelve iterations, 9 of them at the mouth north of
       the channel between the first two tiles, so a full new route of
       this top does not reach zero every time. The fifth round's new
       route (run 12) reached zero after twelve iterations (8 markers
       over three of them in the north band above the tiles' top edge);
       the router's iterations were raised from 12 to 20 for it.
   * - F8
     - The final stage's drop analysis read 46.9% on VDD while sign-off's
       ``ir`` passed.
     - moderate
     - The analysis is fed over the M9 block pins as sign-off is (the
       stage now stops where a supply has none), with the register files
       at the specification's 1.5 mW and the tiles at their own run's
       power (commit 9527022).
     - ``runs/ir_drop.rst``: on the top's grid the fixed analysis reads
       0.33% on VDD; a net without block pins makes the analysis invent one
       bump, 13.84%. The 46.9% itself was not reproduced, since that
       database is lost.
   * - F9
     - Boundary hold in flat timing at FF: top to tile -12.3 ps and tile
       to top -8.2 ps on run 5.
     - serious
     - ``scripts/flat_timing.tcl`` runs in ``make signoff`` on every final
       layout (``check-flat``).
     - Sign-off 4's ``check-flat`` (``runs/top_signoff.rst``): tile to
       top -1.4 ps at SS, top to tile -20.9 ps and tile to top -17.3 ps at
       FF. ``scripts/liberty_ports.py`` then showed the cause of the top to
       tile miss: the tile's Liberty views carry no OCV derate and read
       input hold 24 to 45 ps short of its sign-off
       (``runs/liberty_ports.rst``), so the ECO stage repairs hold into the
       tiles with 40 ps more uncertainty at their clock pins. Sign-off 5:
       top to tile passes (+35.6 ps at SS, +3.5 ps at FF), tile to top
       -4.1 ps at SS and -2.3 ps at FF. The second ECO round then
       repaired hold with 28 ps of uncertainty at the clock pins of the
       1,225 top registers that tile outputs reach
       (``flow/srs_chest/eco_boundary.tcl``). Sign-off 6's
       ``check-flat`` passes at every boundary: tile to top +18.9 ps at
       SS and +18.7 ps at FF, top to tile +83.2 and +36.7 ps. Closed by
       margin then. The views now carry sign-off's derate
       (``scripts/views_derate.tcl``, commits 55ffa6e to feff11e): on the
       tile rebuilt at a123df4, ``scripts/liberty_ports.py`` reads every
       compared arc within 0.3 ps of the tile's sign-off run at SS, TT and
       FF (``runs/liberty_ports.rst``, section 4), and the new back end
       (``10_repair``) repairs hold into the tiles with the constraints'
       8 ps alone. Sign-off 9 (run 16, the first top laid out on those
       views): ``check-flat`` passes, hold top to tile +64.5 ps at SS and
       +8.0 ps at FF, tile to top +20.7 and +9.6 ps.
       Sign-off 7 (run 10): tile to top +16.5 ps at SS and +13.2 ps at
       FF, top to tile +95.7 and +43.3 ps. The input ports' hold, which
       sign-off 6 read at -5.4 ps at FF while the ECO session read
       +8.8 ps, came from the reference register of the port budgets
       reading 14.2 ps late at FF with two corners loaded; the third
       round repairs with the data inputs' minimum delays 20 ps earlier,
       and sign-off 7's worst FF hold is +2.4 ps (``s_axis_tdata[79]``).

Review of the clock distribution
================================

The plan's section "Clock distribution" (commit 46ae243) was given to a
reviewer who had only the requirements and the plan. The findings below
are the reviewer's own arithmetic, not measured results; the last column
names the run that measures each one, and the fix column says what was
done.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - On-chip variation on the uncommon path (about 270 to 300 ps each
       side to the tiles, 500 ps between the bands, which share only the
       root) costs 28 to 50 ps, against the 30 ps of skew in the tile port
       budgets; ``tile_sum`` into the band registers could miss setup by
       about 22 ps, feeder to tile hold about as much.
     - serious
     - Not changed. The split at the die centre with matched stages that
       the reviewer proposes is the next trunk.
     - Sign-off 4's flat timing: the setup boundaries pass (tile to top
       +79.4 ps at SS), and boundary hold fails by up to 20.9 ps at FF, as
       the case foresaw; still open.
   * - C2
     - 517 ps of insertion (57% of the period) leaves the stream ports'
       budgets, which count from the registers' mean, at the tree's mercy,
       and the integrator needs the latency at each corner.
     - serious
     - The port budgets already count from the registers' mean arrival
       (``at_mean_arrival``), so the chip's tree must match it; the
       integration notes give the insertion delay at each corner.
     - Sign-off 4's port checks; ``doc/integration.rst``, section
       "Clocks".
   * - C3
     - The register files' 50 ps lead is derived at SS; at FF it shrinks to
       about 23 ps while the file's hold stays, so 2,304 file input pins
       could miss hold by 30 to 40 ps.
     - serious
     - Not changed; hold repair in the global route and ECO stages covers
       the file inputs at SS and FF.
     - Sign-off 4: hold at FF fails on 281 endpoints, most of them into
       the register files (worst -36.7 ps into ``u_ram_b_0``), with the
       files' leads at 6 to 93 ps at FF. Sign-off 5, after the ECO stage's
       repair on extracted parasitics: hold at FF -12.2 ps on 54
       endpoints, the worst from ``m_axis_tready``, and every file lead
       within 29.6 ps of 50 ps at FF. Sign-off 6, after the second ECO
       round: hold at FF -5.4 ps on 13 endpoints, all from
       ``m_axis_tready``, with file leads up to 37.2 ps off at FF (6 over
       30 ps); still open.
   * - C4
     - The tile lead of 226.8 ps is one corner's; with the trunk's wire
       scaling less than its cells, tile flops at FF run 20 to 40 ps early
       against the band registers.
     - moderate
     - Not changed.
     - Sign-off 4: the tile leads read 146 to 191 ps at FF against the
       tile's own 139.3 ps, and flat timing fails on boundary hold at FF.
       Sign-off 5: every tile lead within 29.0 ps of its target at FF
       (33.3 ps at SS, one over), and flat timing's top to tile hold
       passes; tile to top still misses by 2.3 ps at FF. Sign-off 6: flat
       timing passes at every boundary (tile to top +18.7 ps at FF) with
       the second ECO round's margin, while the own check reads a tile
       lead 33.8 ps off at FF (one over 30 ps); still open on the lead.
   * - C5
     - The hangs load balanced trunk nets after the balance, and a gate
       plus its root buffer is one stage longer than its tap's registers.
     - moderate
     - The hangs take a short stub at the trunk (two buffers); a gate sits
       on the trunk net above its tap. The stage's final report shows the
       result.
     - Clock tree stage ``top 8_cts`` at 9527022: registers 490.1 to
       531.9 ps after the hangs, every one within 27.2 ps of the mean.
   * - C6
     - Scan shift links across branches have no lock-up latch, with about
       52 ps of skew between branches.
     - moderate
     - Not changed; shift hold is repaired in the flow with the scan enable
       left free.
     - Sign-off 4: shift hold fails at SS on one scan input (-28.8 ps) and
       at FF as in func; every chain shifts in the own simulation.
   * - C7
     - No stage length is set for the trunk, the row-gap nets and the hang
       buffers, against 60 ps of clock pin slew at every corner.
     - moderate
     - Leaf clusters of at most 40 um, three taps a channel, a second hang
       buffer beside the pins, wire repair over 100 um.
     - Sign-off 4: clock pin slew passes at SS, TT and FF in sign-off's
       ``clocks`` and in the own clock slew check.
   * - C8
     - The trunk's routing is left to the router, beside the residual
       returns, the fill bus and the register files' straps.
     - moderate
     - Not changed.
     - Still open: no layer or shielding rule is set for the trunk.
   * - C9
     - The plan's tap table said 12 channel taps for five columns.
     - minor
     - The table now gives 15, and says that taps left without a sink are
       removed (six in this run).
     - ``doc/plan.rst``, section "Clock distribution".
   * - C10
     - The delay chains (278 buffers) toggle every cycle; the solver is
       busy only about a quarter of the time but ungated; no ``clk_cfg``
       section.
     - minor
     - Not changed.
     - Still open; sign-off 4 reads 220.4 mW on the workload, 7.9 mW of
       it clock power of the top's own cells.
