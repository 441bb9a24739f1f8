====================================
Run record: top clock tree and route
====================================

Runs
====

The top of commit 8df1768 (RTL of 8bf6ed4, the routed tile of run
``tile route 3`` as its hardened block) was placed and taken into the back
end with ``make top-final`` on eight threads. The clock tree stage splits
``clk_core`` at the port into the tiles' clock pins and the register tree
(``clk_core_regs``, 7,744 sinks), and hangs each register file on its own
buffer, fed from the tap of the register tree that brings it nearest
50 ps ahead of the registers. The global route stage repairs hold at both
corners on placement estimates, routes, then repairs slew, setup and hold
on the routed estimates.

Results
=======

The figures at each stage are given in the following table (SS unless
marked, parasitics estimated).

================  =========  =========  ==========  ==========  =============
Stage             Setup WNS  Setup TNS  Hold WNS    Overflow    Cells
================  =========  =========  ==========  ==========  =============
7_dpl (ideal)     +6.6 ps    0          +12.4 ps    --          62,915
8_cts             +3.8 ps    0          -95.6 ps    --          55,352 (1)
9_grt, routed     -407.6 ps  -174,749   -205.3 ps   0           58,832
9_grt, saved      -103.8 ps  -2,189     -116.7 ps,  0           66,142
                                        FF -158.4
================  =========  =========  ==========  ==========  =============

(1) The clock tree stage counts no filler or tap cells.

Global routing had no overflow on any layer, with M4 the fullest at 37%::

    M4              934783        347890           37.22%             0 /  0 /  0
    Total          5827302       1536510           26.37%             0 /  0 /  0

Hold repair before routing inserted 3,480 buffers (R12). The routed
estimates then showed long scan and feeder wires across the die, the
worst from the solver's scan output to ``u_tile_6/scan_in[0]`` (-386 ps in
the flow's SDC, where ``scan_en`` is left free). Setup repair brought them
to -4.1 ps with six endpoints left. The second hold repair, against -205 ps
on scan inputs at FF, inserted only 25 buffers and stopped
(RSZ-0064): the repair buffers a net at its driver, and the misses are on
scan inputs fed by registers whose functional paths have no setup slack
to give. The slew repair, incremental global route and legalization that
follow left the saved stage at -103.8 ps setup (the solver's
multiply-accumulate into ``lower_q``, nine levels) and -116.7 ps hold at SS,
-158.4 ps at FF, all of the worst on scan inputs in the solver, where the
clock tree's spread between leaf nets reaches 150 ps (``runs/top_clock.rst``).
The stage took about two and a half hours on eight threads, most of it in
the two hold repairs.

The clock tree check (``scripts/check_clock_tree.tcl``) on ``8_cts``, with
placement estimates at SS and the tile's insertion delay of 226.8 ps from
the routed tile, fails on three items::

    FAIL  registers clk_core     furthest 49.0 ps from the mean 346.9 (window 30), skew 93.2
    FAIL  fakeregfile_128x64 pins 32 clock pins, worst 46.3 ps off the intended arrival, 14 over 30
    FAIL  srs_tile pins          8 clock pins, worst 50.2 ps off the intended arrival, 8 over 30

Detailed route
==============

The detailed route of ``9_grt`` was run three times, each on a global
route of its own.

1. **As committed at 8df1768**, from the stage's own guides, on eight
   threads. It was stopped by hand after 15 iterations and 2 hours
   45 minutes with 583 markers, falling by about 10% an iteration. After
   10 iterations, 86% of its 819 markers lay in or beside a strip 0.95 um
   tall along the far edge of each tile, where the routed tile's abstract
   obstructs M1 to M6 only up to its last row (0.043 to 104.891 um of the
   105.84 um tile). Global routing had counted the strip as free, and the
   channel and band nets crowded into it.
2. **With the strips blocked** (``flow/srs_chest/10_drt.tcl``, commit
   13bf1c4): obstructions on M1 to M6 over each tile's strip, and a new
   global route (no overflow) before the detailed route. After five
   iterations it had 2,649 markers, against 1,630 for the first route,
   and 79% of them lay within 12 um of the six channel mouths at the
   tiles' outer edges, on the tiles' write data, sums and gain data
   turning from the channel into a band. It was stopped there.
3. **With the channel mouths relieved** (commit 99cf737): global routing kept 40% of M2 to M6 free in a box 8 um into and
   10 um out of each channel mouth. It had not removed its overflow after
   21 extra iterations and 20 minutes, and was stopped before the
   detailed route. The mouths need room at placement, not at routing.
4. **Strips blocked, route capped** (the commit of this record): the
   second route's global route, and the detailed route stopped after
   8 iterations on 14 threads, so that the top reaches GDS in this run.
   It took 1 hour 18 minutes and left 2,046 markers (729 shorts, 731
   end-of-line keep-outs, 228 spacing, 144 cut spacing; M2 to M4 hold
   71%). 1,897 of them (93%) lie within 12 um of the six channel mouths.
   The antenna check found no violation. What it leaves stands at
   sign-off.

The markers after each iteration of the second and fourth routes (same
global route) were 36,604, 11,126, 10,183, 3,935, 3,005, 2,649, 2,329 and,
at the end of the fourth, 2,046. The first route, without the blocked
strips, had fewer after five iterations (1,630), but most of those lay in
the strips, which a top may not count on.

The channel mouths are the next routing item. Each of them carries one
tile's write data, sums and gain data (over 200 nets, on pins every
0.144 um along the tile's edge) into the band, where the write port that
takes them sits right at the mouth. Room has to be made there at
placement: a keep-out for cells in the band above each mouth, or the
write port's registers pulled back from it, and the tile's pins spread
over more of its edge.

Run 5: mouths kept free, grid stack capped, tree balanced
=========================================================

The top of commit 27871ef was built again from its floorplan with
``make build/srs_chest/10_drt.odb`` (the tile unchanged since f640b9a).
Against run 4 it changes four things:

1. **Channel mouths.** The floorplan cuts the rows under a hard placement
   blockage 24 um wide and 6 um deep over the band at each of the six
   mouths between two tiles of a row (141 rows cut), so that no cell, tap
   or end cap stands where the tiles' write data, sums and gain data turn
   into the band. The placed top has no cell over any of the six
   blockages.
2. **Grid stack.** The M5 to M8 via stacks of the core and register file
   grids take at most six rows of cuts, so that the M6 landing across a
   1.6 um M8 strap is 0.444 um tall, under M6's largest width of 640 nm
   (369 markers at top sign-off 1), and the V7 array stays inside the M7
   landing of the V6 array below it (123 enclosure markers).
3. **Clock tree.** ``flow/srs_chest/clock_balance.tcl`` runs in the clock
   tree stage on the tree under the port buffer, and each tile clock pin
   then gets delay buffers until it keeps its lead on the new register
   mean.
4. **Scan inputs.** After the hold repair at global route, scan inputs
   still under the hold margin, with 100 ps of setup to spare, get delay
   buffers of their own (``flow/srs_chest/scan_hold.tcl``).

The figures at each stage are given in the following table (SS unless
marked, parasitics estimated; run 4 from the table above).

================  =========  =========  ==========  =============  ===========
Stage             Setup WNS  Setup TNS  Hold WNS    Cells          Run 4
================  =========  =========  ==========  =============  ===========
7_dpl (ideal)     +2.0 ps    0          +11.4 ps    64,023         +6.6 / +12.4
8_cts             -4.4 ps    -4.4       -91.3 ps    56,654 (1)     +3.8 / -95.6
9_grt, routed     -200.4 ps  -5,410     -27.5 ps,   61,104         -407.6 / -205.3
                                        FF -47.2
9_grt, saved      -87.1 ps   -125.4     +2.5 ps,    62,818         -103.8 / -116.7,
                                        FF -13.3                   FF -158.4
================  =========  =========  ==========  =============  ===========

(1) The clock tree stage counts no filler or tap cells.

The balance put 301 delay buffers on the register tree and the clock
gates in four rounds (146, 88, 28 and 39), and moved the registers' mean
from 503.9 to 589.8 ps on placement estimates. Each tile clock pin took
one or two delay buffers. At the end of the stage the registers' arrivals
were: mean 588.1 ps, 5% 569.5 ps, 95% 606.6 ps (a window of 37.1 ps
against 88 ps in run 4's trial ``stage``), with a few early outliers down
to 464.5 ps and the latest at 629.1 ps. The register file clock pins were
22.9 ps at worst off their 50 ps lead. The tile pins' leads on the mean
came out at 230.8 to 272.5 ps against the tile's insertion delay of
226.8 ps: the stage keeps each pin's lead from before the balance, and
the builder had given tiles 1 and 2 some 40 ps more than the others.
Setup at the stage's end was -4.4 ps (one clock gate enable), hold
-91.3 ps on the stream input port registers, repaired at global route.

The global route stage's first hold repair inserted 4,450 buffers (2,170
endpoints, worst -97.8 ps on the stream inputs). Global routing had no
overflow and took 2 minutes 22 seconds. On the routed estimates setup
read -200.4 ps, against -407.6 ps in run 4, and hold -27.5 ps at SS and
-47.2 ps at FF, against -205.3 and -195.7 ps. Slew repair then inserted
276 buffers on 157 nets, setup repair reached -74.5 ps with one endpoint
left, and the second hold repair inserted 1,350 buffers and met the
margin at both corners. No scan input was left for the delay buffers.
The saved stage reads -87.1 ps of setup at SS on that one endpoint, the
enable of the cloned clock gate ``clone_1_u_sequencer/u_record_gate``
(the next is -9.8 ps in the solver's multiply-accumulate), and hold
+2.5 ps at SS and -13.3 ps at FF on ten scan inputs of the solver. The
stage took 25 minutes, against about two and a half hours in run 4.

The one enable path runs from ``u_sequencer/rec_valid`` in the south band
through eleven buffers to the cloned gate, which stands by its seven
register clones; its last wire reaches the gate's enable with 341.7 ps of
slew, which costs 102.4 ps of setup time in the gate's Liberty view
(placement estimates, ``report_checks -through`` on the saved stage).

The detailed route stage blocked the tile edge strips as before, routed
globally again with no overflow (M2 to M7 at 26.5%), and ran the detailed
route for its 8 capped iterations on 14 threads in 45 minutes 41 seconds.
The markers after each iteration were 22,509, 5,780, 5,119, 905, 434, 300,
197, 160 and, at the end, 138, against 36,604 after the first iteration
and 2,046 at the end of run 4. Of the 138 (50 end-of-line keep-outs, 46
shorts, 18 spacing, 12 end-of-line spacing, 12 cut; M2 to M4 hold 121),
99 lie at x 140 to 150 um, y 240 to 260 um, just west of the keep-out at
the mouth between tiles 1 and 2; 21 at the west edge channel's mouth
above tile 0 (x 10 to 20 um), which has no keep-out; 13 just west of the
keep-out between tiles 2 and 3; and 5 elsewhere. The antenna check found
no violation.

The final stage, with parasitics extracted from the route, read -139.6 ps
of setup at SS (TNS -8,749 ps) and -17.1 ps of hold at SS, -18.3 ps at FF
(``build/srs_chest/reports/11_final_timing.txt``). The worst setup paths
are now in the solver's multiply-accumulate: on ``part_sum_q[2]`` to
``product_q[10]`` the four carry nets carry 19.7 to 33.6 fF extracted
against 16.0 to 26.4 fF on the global route's estimate of the same stage
database, so the path goes from -14.7 ps estimated to -139.6 ps extracted.
Setup repair at global route, with no margin, cannot see that.

An ECO on the routed database, from extracted parasitics
=========================================================

``make top-eco`` (``flow/srs_chest/10_eco.tcl``) ran on the routed top of
run 5. Its repair with extracted parasitics worked: 344 slew buffers,
setup from -139.0 to -20.0 ps at SS with two endpoints left, hold met at
both corners with 880 buffers, no scan input left for delay buffers;
1,420 cells were new, resized or moved and 2,669 nets lost their wires.
The global route that follows gave new guides for every net, and the
detailed route then began its first iteration with 2,997,665 markers. It
was stopped there.

The cause was found in the next session with the detailed router's own
check (``drt::check_drc``) on one window of 30 by 25 um (x 200 to 230 um,
y 245 to 270 um):

- the routed top of run 5 as saved: 36 markers;
- the same database after ``extract_parasitics`` alone, saved: 59,331
  markers (shorts, spacing, rectangle-only and minimum-area on M2 to M4),
  on nets that nothing had changed, such as the scan enable tree net
  ``net20776``.

The extraction rewrites the wires of the database that it runs on, so a
database that is extracted and then saved or routed further carries
broken wires. The stage now extracts in a session of its own
(``flow/srs_chest/eco_extract.tcl``) and reads the parasitics back. The
final stage already saved its database before extracting.

Two more faults of the first trial were mended:

- The parasitics reader found no instance ``clone_1_u_sequencer`` for the
  cloned record clock gate's names (``clone_1_u_sequencer/u_record_gate/
  u_icg`` and ``clonenet_1_u_sequencer/record_clk``: STA-1648 and
  STA-1650), so that gate's enable wire had no parasitics and the repair
  did not see the worst path of sign-off. Both names now have their
  dividers escaped (``flow/srs_chest/eco_names.tcl``), as the clock tree
  builder's own net names have; the netlist writer gives the same names
  as before, and ``scripts/check_clones.tcl`` reads the escaped form.
  With the names escaped, the stage's first timing read -143.3 ps at SS
  on that enable, as sign-off did (-143.6 ps).
- The scan ports' hold paths are opened to the repair
  (``flow/srs_chest/scan_ports.tcl``): hold then read -125.4 ps at SS
  before the repair, on the scan input ports.

The repair of the stage (commit 530d3ef), on run 5's routed top:

- 345 slew buffers on 329 nets;
- setup from -143.3 ps to -20.0 ps at SS, two endpoints left
  (``u_sequencer/rec_valid`` clones, RSZ-0062);
- 897 hold buffers (729 endpoints), hold met with 10 ps kept at SS and FF;
- no scan input left for delay buffers;
- 1,438 cells new, resized or moved.

Routing only the 2,696 repaired nets around the kept wires was then
tried. The router stopped a minute into its first iteration on a pin of a
cell that the repair had left alone (DRT-1231, ``tap_data[2]``'s SE); with
that cell's five nets opened too, it ran. Its markers after each
iteration were 20,746, 1,744, 1,341, 928, 833, 786, 749, 734, 729, 722,
707, 698 and 695, and it was stopped in its fourteenth. Of the 786 after
the fifth, 325 involve clock nets (M1 spacing beside the clock balance
buffers in the south band, among others) and most lie on kept wires
beside the new cells, in clusters at x 220 to 230 um, y 240 to 250 um,
by the mouth between tiles 1 and 2 and along the south band. Since run
5's own full route left 138, the stage now removes every signal wire
after the repair and routes the repaired placement anew, as the detailed
route stage does, with a cap of twelve iterations.

That route (commit 530d3ef, the repaired database of the same repair,
14 threads) is the one that the final stage takes:

- Global route: no overflow, M2 to M7 at 26.6%, 2 minutes 23 seconds.
- Detailed route: 1 hour 4 minutes for 13 iterations. Markers after each:
  30,274, 7,116, 6,060, 1,101, 682, 494, 342, 311, 295, 258, 141, 69 and
  45 (run 5's stage stopped at 138 after 9). The last four iterations
  took the count from 295 to 45.
- Of the 45 (shorts 14, end-of-line keep-outs 13, spacing 9, cut spacing
  5, end-of-line 4; M2 to M6), 40 lie at x 140 to 150 um, y 240 to 260 um,
  just west of the keep-out at the mouth between tiles 1 and 2, where run
  6 widened the keep-out; 3 at the west edge channel's mouth; 2 elsewhere.
- No antenna violation.

Run 6: a trial of the next changes, stopped
===========================================

A sixth run was started from the floorplan, in a build of its own, with
changes that the reports of run 5 called for. It is not on the main line:
it was stopped in its global route stage, and the changes are listed here
for the next run.

- Keep-outs reaching 12 um west of each channel, and two more at the west
  edge channel's mouths (eight in all, 188 rows cut).
- Tile clock pins brought to the middle of the tile view's clock tree path
  range (216.0 ps) on the balanced register mean, rather than to their lead
  from before the balance.
- The scan ports' hold paths, which the functional constraints
  false-path, opened to the back end's repair (``unset_path_exceptions``,
  then setup false paths alone). ``reset_path`` is not a command of
  OpenROAD's timer, and the first attempt stopped on it.
- Margins: setup 40 ps, hold 20 ps, slew 25% (from 0 ps, 10 ps and 10%).
- No gate cloning in the placed stage's setup repair. The cloned record
  clock gate still appeared. The placed databases of run 5 hold no gate
  clone, while the clock tree stage's log already lists the clone's clock
  net when the tree starts. So the clone is made inside that stage before
  the tree, where the only repair is ``repair_design`` on the test pins'
  fanout trees.
- Detailed placement in the placed stage reaching 250 rows, after one
  repair buffer over a tile could not be legalized (DPL-0036).

Its figures (SS unless marked, estimates):

- Placed stage: +4.3 ps of setup with ideal clocks, 63,687 cells, no cell
  over the eight keep-outs.
- Clock tree stage:

  - 214 balance buffers.
  - Register mean 497.9 ps before the balance and 555.7 ps after.
  - 5% to 95% window 533.8 to 575.0 ps (41.2 ps).
  - Every tile pin within 9 ps of its target.
  - Register file clocks 19.7 ps off at worst.
  - Setup +39.3 ps and hold -80.6 ps at the stage's end.

- Global route stage:

  - The first hold repair inserted 8,923 buffers, against 4,450 in run 5.
    The larger margin and the scan ports' paths account for the
    difference.
  - Routed estimates: setup -147.2 ps, hold -58.6 ps at SS and -78.9 ps
    at FF.
  - Slew repair added 578 buffers on 341 nets.
  - Setup repair reached +40.3 ps with no endpoint left.
  - The second hold repair (1,161 endpoints, -78.9 ps at FF) had not ended
    after 40 minutes, against about five minutes in run 5. The run was
    stopped there.
  - The widest clock pin slew on routed estimates was 376.6 ps (64.2 ps in
    run 5), not yet read.

The global route stage was then run once more on the same clock tree
stage database, with the hold margin set back to 10 ps in a scratch copy
of the stage script (``set hold_margin 10`` after the settings).

- The first hold repair inserted 3,730 buffers, against 8,923 with 20 ps.
- Routed estimates: setup -33.3 ps, hold -62.9 ps at SS and -121.7 ps at
  FF. The scan ports' paths are now among them.
- Slew repair added 621 buffers.
- Setup repair reached +40.4 ps with no endpoint left.
- The second hold repair (1,006 endpoints) had again not ended after
  about 20 minutes, and was stopped.

So the hold margin alone does not make the second repair slow. The setup
margin of 40 ps, which leaves hold repair little room on shared drivers,
and the scan ports' newly opened paths remain to be told apart in the
next run.

Reading the stopped run 6 on its clock tree stage database, with the
global route of that stage run again for the reading alone:

- The worst hold paths on routed estimates at FF were scan hops from a
  write port's gated registers to registers on the free tree, for example
  ``u_wport_6/data_q[72]`` to ``u_wport_6/data_select[4]`` clone 1 at
  -138.7 ps: launch clock 338.3 ps, capture clock 501.7 ps. The gated
  branches behind the write ports' clock gates arrive some 160 ps before
  the free tree on routed estimates, and the second hold repair had to
  fill that on every such hop.
- The 416.3 ps clock-pin slew came from one net: the eight clock pins of
  ``u_wport_7/write_mask_b`` clones behind one wire buffer
  (``wire20355``, 154.9 ps on placement estimates and 363.2 ps on routed
  ones); every other clock pin stayed under 105 ps.
- The cloned record clock gate does not come from the placed stages, nor
  from ``repair_clock_inverters`` or the test pins' ``repair_design`` in
  the clock tree stage (each was run alone on run 6's placed database and
  made no clone): it is made by ``clock_tree_synthesis``.


Rebuild on a replaced machine
=============================

The machine was replaced between two sessions, and the build folder was
lost with it. ``make`` rebuilt both levels from the committed files at
commit 0bc67cf and later (the flow scripts of 530d3ef; the tile's views
now also copy its SDC, and the ECO stage's snapshots moved to a file of
their own, neither of which changes a database). Tile and top synthesis
ran side by side, then the tile's back end beside the top's placement.

- The tile came out as tile route 3: its whole sign-off run read setup
  +27.9 ps and hold +7.8 ps, SIGNOFF OPEN with 26 checks passed and
  ``rtl`` open on its ``tool:`` row (the same random-run differences in
  ``square_high_i_6``). The own clock tree check of the tile passed at SS
  (furthest 16.3 ps from the mean of 226.8 ps, skew 26.3 ps) and at FF.
- The top's placement and clock tree stages came out as run 5's: 7_dpl
  +2.0 ps, +11.4 ps, 64,023 cells; 8_cts -4.4 ps, hold -91.3 ps, 56,654
  cells.
- The global route stage did not: its first hold repair inserted 4,449
  buffers (4,450 in run 5) on the same 2,170 endpoints, its slew repair
  293 buffers on 175 nets (276 on 157), and the saved stage read setup
  -21.6 ps at SS (TNS -100.1 ps), hold +9.3 ps at SS and -23.6 ps at FF,
  with 63,182 cells (-87.1 ps, -125.4 ps, +2.5 ps, -13.3 ps and 62,818
  in run 5). The worst endpoint is still the cloned record clock gate's
  enable. The cause of the difference was not found; the hold repair is
  the first step that reads the fast corner, and so the tile's fast view,
  which was written again.
- The detailed route stage left 177 markers after its capped
  iterations (29,456, 6,830, 5,755, 919, 544, 425, 288, 274, 177), 129 of
  them at x 140 to 150 um, y 240 to 260 um by the mouth between tiles 1
  and 2, 18 at the west edge channel and 30 elsewhere; global routing had
  no overflow (M2 to M7 at 26.65%).
- The ECO stage's repair on that route: 341 slew buffers on 324 nets,
  setup from -99.8 ps to -79.4 ps at SS with one endpoint left (the
  cloned record clock gate's enable, where sizing and buffering found
  nothing more: RSZ-0075 on ``u_sequencer/rec_valid``'s net), 818 hold
  buffers on 687 endpoints; 1,361 cells and 2,529 nets. Its new route was
  killed by the kernel for memory in its third iteration (28 GB, with
  31,423 and 7,564 markers after the first two), because the trial below
  ran beside it. The ECO stage was started again alone.

The second ECO round (``flow/srs_chest/10_eco_2.tcl``, ``make
top-eco-2``) is a trial outside the final chain. Its steps up to the route
ran on the rebuilt ``10_drt.odb``, in place of the ECO stage's database:
the typical-corner listing found one clock net with register clock pins
over 55 ps (``net20865`` at 55.3 ps, its ``BUFx16f`` sized up to
``BUFx24``), and the repair that followed gave the ECO stage's figures
above (812 hold buffers; 1,356 cells and 2,521 nets, with 96 more nets
from the detailed route stage's markers). Its route was stopped in its
first iteration. On this route the clock pin slew at TT is 55.3 ps at
worst in the project's own reading, against 66.9 ps in sign-off 3 after
the ECO stage's route.

The cloned record clock gate's enable path, read with ``report_checks``
on the rebuilt ``10_drt.odb`` with the trial's extracted parasitics at
SS, missed by 95.7 ps:

- the launching register ``u_sequencer/rec_valid`` is clocked at 612.7 ps
  through the register tree, while the cloned gate's clock pin is reached
  at 433.6 ps through the top's macro tree (``clkbuf_0_clk_core`` and the
  delay buffers ``delaybuf_0`` to ``delaybuf_6``): 179 ps early;
- the enable crosses the die from the south band in 654 ps, through
  twelve buffers, an inverter and a NOR gate, and reaches the gate with
  135.2 ps of slew, for which the gate's view asks 83.8 ps of setup time.

The repair's sizing and buffering of the data path stopped at -79.4 ps
(RSZ-0075 on the enable's nets); the 179 ps of early clock stay. Hanging
the cloned gate on the register tree, moving it next to its enable's
source, or holding the tree builder from cloning it is left to the next
run.

Run 7: new RTL and the own clock trunk
======================================

Run 7 is the first layout of the RTL after its three changes (the
multiply-accumulate split over one more stage, e73e6e2; the fill stage at
each write port, 3d2ed9c; the record gate's registered enable, 67528e5),
with the trunk of ``runs/top_clock.rst`` in the clock tree stage (commit
9527022). The tile was rebuilt from its unchanged RTL on this machine and
came out as tile route 3 (sign-off OPEN, 27 checks passed with the new
``die_area_um2`` goal at 6,995.6 um2, setup +27.9 ps, hold +7.8 ps).

The stages gave the following figures, at SS unless stated, on placement
or global route estimates up to the detailed route and on the final
stage's extraction after it.

===============  ==========  ==========  ==========  ==========  ========  =======
Stage            Setup WNS   Setup TNS   Hold SS     Hold FF     Overflow  Markers
===============  ==========  ==========  ==========  ==========  ========  =======
8_cts            +2.0 ps     0           -84.1 ps    --          --        --
9_grt            -8.1 ps     -8.1 ps     +10.1 ps    +9.7 ps     0         --
10_drt           --          --          --          --          0         69
final (from      -62.0 ps    -1,809 ps   -5.8 ps     -36.7 ps    --        --
10_drt)
===============  ==========  ==========  ==========  ==========  ========  =======

The global route stage inserted 3,431 hold buffers on 2,446 endpoints in
its first repair and 258 on 235 in its second, 3,689 in all, against
4,449 and more in the rebuild's stage and about 6,700 across the global
route and ECO stages of the last runs. Its slew repair buffered 127 nets,
and setup repair found 134 endpoints. The detailed route ended its eight
iterations with 69 markers (26 end-of-line keep-out, 21 shorts, 9 metal
spacing, 6 end-of-line spacing, 6 cut spacing, 1 cut) against 177 in the
rebuild and 138 in run 5, with no overflow in global routing (M2 to M7 at
26.43%).

The ECO stage was not run: its repair and full new route take about two
hours on this machine, and the session's sign-off run was made on the
detailed route stage's database instead (``make signoff-top
TOP_ROUTED=10_drt``), so that the new tree is judged routed and
extracted. The final stage's own report on that route::

    slow          -62.0    -1809.3       -5.8      -10.0      549.7
    fast          149.7        0.0      -36.7    -2574.3      340.1
    Clock-pin slew  59.3 ps
    -62.0      1  u_spectra_fill/fill_data[29]$_DFF_P_/QN   u_wport_7/stage_data[29]$_DFF_P_/D
    slow   registers  mean  549.7  min  487.0  5%  499.9  95%  576.6  max  583.9  (9480)

The worst setup path is now the fill broadcast into the new stage
registers at the far write port (one level, the wire alone), which the
global route estimate read as met: the finding on estimates against
extraction (``runs/rc_calibration.rst``) names the same cause. The
solver's multiply-accumulate and the record gate's enable are no longer
among the worst paths. After routing, the registers spread from 487.0 to
583.9 ps (5% to 95%: 499.9 to 576.6 ps), against 490.1 to 531.9 ps on the
clock tree stage's estimates; the register files' leads read 97 to 98 ps
at SS for the 50 ps intended, and at FF from 6 to 93 ps.

The final stage's drop analysis, now fed over the M9 block pins with the
register files at 1.5 mW and the tiles at 12.19 mW, read 277 mW at the
default activity and a worst drop of 39.3% on VDD and 50.9% on VSS, with
an average drop of 15 mV (2.4%) and 17 mV. So the worst drop is local,
not the grid's, and its place was not read in this run.

Run 8: fitted estimates and west edge keep-outs, stopped
=======================================================

Run 8 rebuilt the top from its floorplan with three changes: the fitted
wire resistance and capacitance of ``runs/rc_calibration.rst`` in every
stage session, the mouth keep-outs at the west edge channel's two mouths
(48 of run 7's 69 markers lay within 2 um of them), and a setup margin of
10 ps. Its placement stopped at once on a repair buffer over ``u_tile_4``
(``[ERROR DPL-0036] Detailed placement failed``, ``wire24105`` at 38.4,
60.9 um, 40 um from the nearest row), so the detailed placer's reach was
raised to 60 um and the run was started again. Two attempts reached the
global route stage, and both were stopped there:

=====================================  ==========  ==============  ===============  =================
Global route stage, before its repair  Insertion   Clock pin slew  Setup WNS (SS)   Hold WNS (SS/FF)
=====================================  ==========  ==============  ===============  =================
Run 7 (platform values)                533.6 ps    67.3 ps         -96.7 ps         -10.1 / -15.6 ps
Run 8, fitted layer and placement      715.1 ps    161.4 ps        -332.2 ps        -114.1 / -122.8 ps
Run 8, fitted placement only           681.8 ps    162.1 ps        -363.2 ps        -208.6 / -237.6 ps
=====================================  ==========  ==============  ===============  =================

The first attempt was stopped on the reading that the fitted layer values,
taken from signal nets, slowed the clock tree's estimate. The second,
with the platform's layer values and a 30 ps setup margin in the global
route stage's repair instead, read the clock tree as slowly, so that
reading was wrong. On the clock tree stage's placement estimates the
tree of run 8 already came out slower than run 7's (register mean 597.1
against 517.3 ps, clock pin slew 77.7 against 59.0 ps, on 59,201 cells
against 56,737), but only 34 register clock pins were over 60 ps there.
The cause of the jump at global route was not found in this session.
Both attempts' worst paths start at ``u_spectra_fill/fill_full`` and end
in the sequencer's support registers, which points at clock skew in the
estimate rather than at the logic.

The stages up to the detailed route were therefore set back to run 7's
(commit 2523844 restores commit 9527022's content), and the fitted values
and the west edge keep-outs are not in the flow. The fit stays in
``build/rc_calibration/srs_chest/fitted_rc.tcl`` and in the run record.

Incremental route in the ECO stage
----------------------------------

The ECO stage's incremental route (``ECO_ROUTE=incremental``: the
repaired nets, the signal nets of every cell within 1 um of a new,
resized or moved cell, and the nets of a round's markers) was tried on
run 7's routed top, with the repair of a first ECO attempt (1,409 cells
changed, 2,486 nets without wires, 22,383 more nets opened around them),
on six threads. The router stopped once on a pin without an access point
(``[ERROR DRT-1231] Pin u_solver/u_cmac/acc_low_out_q\[1\]$_DFF_P_/SE does
not have access point``), whose cell's nets the stage then opened, and it
ended its first iteration with 54,554 markers, against 29,772 for run 7's
full route of the whole top. The incremental route is not faster either,
since the first iteration still visits the whole die, so the ECO stage
keeps the full route as its default (``ECO_ROUTE=full``). That attempt's
repair was also made on broken clock parasitics (section "Balance on
extracted parasitics" of ``runs/top_clock.rst``), so its timing was not
read.

Run 7 through the ECO stage (sign-off 5)
=========================================

The ECO stage of commit 2523844 ran on run 7's detailed route database
(``make top-eco`` inputs, fourteen threads, ``ECO_ROUTE=full``). Its
extraction now reads the same clock as the final stage (register mean
549.7 ps, setup -62.0 ps, hold -36.7 ps at FF before the repair). The
stage's steps gave:

=================================  ===================================================
Step                               Result
=================================  ===================================================
Clock balance, SS and FF           968 delay buffers (501 and 402 in two rounds, 65 on
                                   leads); registers 560.9 to 615.3 ps at SS and 314.4
                                   to 380.3 ps at FF, timed without the new wires
Slew repair                        341 buffers on 340 nets, 113 cells resized
Setup repair                       8 buffers, 66 cells resized, WNS 0.0 ps
Hold repair                        1,312 endpoints, 1,621 hold buffers
Route of the whole top             66,350 nets, 31,529 markers after the first
                                   iteration, 57 after the twelfth
=================================  ===================================================

The 57 markers are 21 end-of-line keep-out, 19 shorts, 8 metal spacing,
7 end-of-line spacing and 2 cut spacing markers, and 55 of them lie
within x 10 to 15 um and y 15 to 25 um, at the west edge channel's south
mouth. The final stage's own report on the new route::

    slow         -107.9    -3863.6        2.0        0.0      592.2
    fast          194.7        0.0      -10.8      -96.0      361.7
    Clock-pin slew  73.8 ps
    -107.9      6  u_solver/phase[6]$_DFF_P_/QN     u_solver/_36673__clone_10/D
    -77.7      3  u_sequencer/rec_valid$_SDFFE_PN0P_/QN  u_sequencer/rec_valid$_SDFFE_PN0P__clone_1/D
    slow   registers  mean  592.2  min  558.6  5%  566.6  95%  626.8  max  642.2  (9480)
    fast   registers  mean  361.7  min  321.3  5%  332.7  95%  378.0  max  381.6  (9480)

The repair met setup on the old wires, and the new route of every net
took it to -107.9 ps, on the solver's register clones that feed its
multiply-accumulate operands from ``phase`` (six levels), so finding F6
stands as before: the full route undoes the repair, and the incremental
route leaves more markers. Hold improved to -10.8 ps at FF (-36.7 ps
before) and +2.0 ps at SS. The registers' spread narrowed from 96.9 to
83.6 ps at SS and from 107.1 to 60.3 ps at FF, and the register files'
leads now read 38.4 to 85.6 ps at SS against 50 ps intended (97 to 98 ps
before). The clock pin slew rose to 73.8 ps at SS from 59.3 ps; which
pins carry it was not read in this session.

Second ECO round on sign-off 5's route (run 9)
===============================================

Why the ECO stage's repair did not hold
---------------------------------------

Sign-off 5's worst setup path runs from ``u_solver/phase[6]`` through six
levels into the 82 register clones of ``u_solver/_36673_``, whose D net
``u_solver/address_a[0]`` spreads from its logic at x 294 um to clones
between x 110 and 260 um through a chain of wire buffers, one of which
drives 31 loads and reaches the next at a slew of 275 ps. The ECO stage's
log on that input has three ``EST-0027`` warnings ("no estimated
parasitics. Using wire load models.") and 67 ``RSZ-0075`` warnings
("makeBufferedNet failed"). On a database whose every net is routed,
``repair_timing`` sets the parasitics source to the detailed route; it
re-estimates a changed net only through the incremental global router,
which the stage does not run, so every net that the repair changed was
timed without wire, and no net could be rebuffered. The stage's "setup
met" (WNS 0.0 ps) was read on those nets. That is finding F6's cause, not
the new route alone.

Trials of the repair (sessions of one or two threads on the ECO stage's
database ``10_eco.odb`` and its extraction, slow corner, setup margin
20 ps; scripts outside the flow, not committed):

==============================================================  ===========================================
Repair session                                                  Result
==============================================================  ===========================================
Extraction read, database routed (the ECO stage's way)          rebuffering stops; a session with placement
                                                                estimates read in between crashed in the
                                                                global router's pin grid (signal 11)
Global route run in the session, incremental global route       GRT-0228 (edge usage 65535) in the repair
Global route run in the session, not incremental                RSZ-0074 (route to one pin of two)
Placement estimates for every net                               WNS -99.2 ps, TNS -110.2 ps against -107.9
                                                                and -3,863.6 ps extracted, so most misses
                                                                vanish from view
Every signal wire removed, source set to placement              -107.9 to +20.2 ps: 48 buffers, 98 cells
                                                                resized, 5 buffers removed, 12 pin swaps
One two-pin net's wire removed, source set to placement         the same result, 43 s
==============================================================  ===========================================

In the last two, nets whose pins do not change keep the extracted
parasitics (the session's WNS and TNS read the extraction's exactly
before the repair), and each net that the repair changes is estimated
from its Steiner tree. ``flow/srs_chest/eco_estimates.tcl`` does this
for the second ECO round. The ECO stage itself (``10_eco.tcl``) still
repairs the old way, since changing it would redo the stage; its output
is repaired again by the second round.

The second round's incremental route
------------------------------------

The second round (``flow/srs_chest/10_eco_2.tcl``) on the ECO stage's
database, with the estimates above, a setup margin of 20 ps and the hold
margins at both sides of the tiles' boundary
(``flow/srs_chest/eco_boundary.tcl``: 48 ps at the tiles' clock pins, 28
ps at the clock pins of the 1,225 top registers that tile outputs reach):

- three clock drivers sized up for the register clock pin slew at TT
  (56.3, 63.6 and 68.2 ps on their nets);
- slew repair: 128 nets, 74 buffers, 12 cells resized;
- setup repair with both corners loaded: 46 buffers, 104 cells resized,
  11 pin swaps, one endpoint left at -9.1 ps on estimates (the record
  gate's registered enable, ``u_sequencer/rec_valid`` clone);
- hold repair: 2,449 endpoints under the margins, 3,621 new delay
  buffers (the command reports 499);
- 3,808 cells new, resized or moved, 7,179 nets to route again.

Its incremental route, kept wires around the touched nets, ended the
first iteration with 13,495 markers and the second with 3,598, then
stopped in its third on a kept cell's pin without an access point
(``DRT-1231``, ``u_solver/correlation_q[1][17]`` SI). The stage opened
that cell's nets and routed again from the first iteration (17,161 and
7,316 markers), and stopped in the third iteration once more, on
``u_argmax/row_sum[17]`` SE. Each attempt took about 35 minutes on
fourteen threads. An attempt with the first round's zero-wire repair
(3,767 hold buffers, 7,501 nets) had stopped on the same first pin. The
round's route is now full by default (``ECO_2_ROUTE=full``).

The full route (run 9)
----------------------

The round then ran again with ``ECO_2_ROUTE=full`` (commit 3fe4e4d,
``make top-eco-2``, fourteen threads). Its repair was the same, cell for
cell (3,808 cells, 7,179 nets), as the stage repeats at its thread count.
The new route of all 70,065 nets read 24,953, 6,135, 5,540, 695, 300,
231, 209, 206, 189, 178, 135, 85 and 77 markers after its thirteen
iterations (about 75 minutes). The 77 are 36 shorts, 26 end-of-line
keep-out, 8 metal spacing, 4 end-of-line spacing, 2 cut shorts and 1 cut
spacing; 60 lie within x 10 to 15 um and y 240 to 250 um (the west edge
channel's north mouth), 12 at its south mouth (y 20 to 25 um) and 5 at
x 145 to 150 um, y 245 to 250 um.

The final stage on that route (``TOP_ROUTED=10_eco_2``, now the default)::

    slow         -216.2     -768.0        6.0        0.0      591.7
    fast          137.2        0.0        0.4        0.0      362.4
    Clock-pin slew  74.5 ps
    Cells           67330
    -216.2      4  u_solver/rec_ready$_SDFFE_PN1P__clone_1/QN  u_sequencer/rec_valid$_SDFFE_PN0P__clone_1/D
    -20.1      10  u_solver/_36673__clone_74/QN                 u_solver/u_cmac/operand_a_q[0]$_DFF_P_/D
    -19.8       6  u_solver/column[1]$_SDFFE_PP0P_/QN           u_solver/_36673__clone_6/D
    slow   registers  mean  591.7  min  552.6  5%  561.0  95%  626.0  max  644.4  (9480)
    fast   registers  mean  362.4  min  320.0  5%  334.3  95%  381.7  max  387.3  (9480)

Against sign-off 5 (the ECO stage's route), setup TNS fell from -3,864 to
-768 ps and hold is met at SS (+6.0 ps) and FF (+0.4 ps). The operand
clones' path is at -19.8 ps, against -107.9 ps. One path is far worse:
the record clock gate's registered enable, whose D logic sits in the
south band between ``rec_ready`` in the north band and the enable
register beside the gate in the north. The inverter that the repair put
after ``u_solver/rec_ready`` clone 1 (INVx3) drives 60.2 fF at a slew of
329.7 ps, and the wire from it into the south band takes 285.3 ps; the
way back north takes 84.9 and 126.5 ps on its last two wires. The repair
had read -9.1 ps on this endpoint with placement estimates, so the
estimate of this one net missed by about 200 ps. The path crosses the die
twice in one cycle, which finding 3's change (the enable from a register
beside the gate) did not remove.

A further round on run 9's route was tried outside the flow (a copy of
the round's script with an incremental route of two iterations, eight
threads, beside the sign-off run): one clock leaf driver sized up (69.1 ps
at TT), slew repair on 110 nets (44 buffers), setup repair with 54
buffers and 61 cells resized, which left the record enable at -24.9 ps on
its estimates, and 7 hold buffers; 312 cells and 648 nets changed, plus
the 51 signal nets of the markers. Its route ended the first iteration
with 4,683 markers and was stopped in the second, to leave the machine to
the sign-off run; its timing was not read.

Third ECO round on sign-off 6's route (run 10)
==============================================

The causes sign-off 6 left
--------------------------

Read on the second round's database and its extraction in sessions of
one to four threads (commit ed0b35d's scripts; the probes outside the
flow, not committed). The session's timing equals sign-off's on the worst
path (-216.24 ps at SS on ``u_sequencer/rec_valid`` clone 1).

- **The record enable.** ``u_sequencer/rec_valid`` has a register clone
  made by the scan stitch stage's cloning (``flow/common/clone.tcl``) at
  x 287.3, y 252.2 um, beside the solver that reads it. A clone shares its
  original's D net, so its next-state logic (``_1426_``, ``_1427_``,
  ``_1428_``) stayed beside the original at x 231.6, y 10.8 um in the
  south band. That logic reads ``rec_ready`` (its clone at x 279.0, y
  245.2 um), so the path went south through ``wire19026`` and back north
  through eight wire buffers: twice across the die in one cycle. The
  enable register of finding F3 (``record_enable``) sits beside its gate
  in the south band and is not on this path.
- **Other far clones.** Of the register clones whose D logic lies more
  than 60 um away, only this one misses setup; the others (the basis
  generator's, the solver's operand clones ``_36673_``, the reset and tap
  select clones) meet it, and most have cones over 24 cells.
- **Input hold.** The port budgets' input delays count from a reference
  register's clock pin (``at_mean_arrival``). With the slow and fast
  corners loaded together, as in every ECO session, the reference's
  arrival at FF reads 351.25 ps against 337.0 ps in sign-off, which loads
  one corner: ``m_axis_tready`` into ``u_est_packer`` read +8.8 ps in the
  session and -5.4 ps in sign-off.
- **Markers.** The west edge channel's two mouths (x 0.86 to 12.85 um,
  the channel, meeting the bands at y 244.66 and 21.10 um) have no
  keep-out, while the six mouths between tiles do; 1,089 cells stood in
  18 by 6 um at each.

The round
---------

``flow/srs_chest/10_eco_3.tcl`` on ``10_eco_2.odb`` (commit 711a459,
``make top-eco-3``, fourteen threads):

- ``eco_cones.tcl``: a register clone that misses setup by more than
  50 ps, with D logic over 60 um away in a cone of at most 24 cells, gets
  a copy of that cone beside it; each copy reads the nets that its
  original reads, so the clone's D function is unchanged. The wire
  buffers that fed only the clone's old D pin go. Here: 5 cells copied, 8
  buffers removed.
- The nets that gained or lost a pin are renamed (``_eco``), every net is
  estimated from placement, and the extraction is read again, so that
  only those five nets keep placement estimates. Without this, a first
  attempt's repair read ``rec_valid``'s output net at its extracted 8.5 fF
  (its south band pins only) through the setup repair and at 59.8 fF after
  the hold repair, and left the path at -192.5 ps on estimates; that
  attempt was stopped in its route's second iteration.
- ``eco_mouths.tcl``: a hard placement blockage from the core's west edge
  to 6 um east of the first tile and 6 um into the band at both mouths,
  the 1,089 cells inside legalized out of it with every other cell
  locked, the blockages kept for the legalization of the repair's cells
  and then removed (the end caps of those rows stand in them).
- one clock leaf driver sized up (69.1 ps at TT);
- slew repair, setup repair at a 40 ps margin, the boundary hold margins,
  the data inputs' minimum delays 20 ps earlier, hold repair;
- the top routed anew.

In a trial of these steps to the legalization (one thread), the clone's
path read +310.7 ps on estimates, setup met the 40 ps margin and hold the
10 ps margin.

The run
-------

The first attempt stopped on ``EST-0104`` (inconsistent parasitics state)
in the slew repair, since the mouths' legalization and the clock driver
came after the estimate; they now come before it. The run then repaired:

- slew: 113 nets, 65 buffers, 7 cells resized;
- setup at the 40 ps margin: 648 endpoints, 86 buffers, 136 cells
  resized (68 to a faster threshold voltage), 20 pin swaps, WNS +40.0 ps
  on estimates;
- hold: 330 endpoints under the margins, 8 delay buffers;
- 1,634 cells new, resized or moved (1,089 of them out of the mouths),
  2,556 nets touched.

After the legalization, on estimates: setup +16.3 ps at SS (the
``m_axis_tready`` paths; the clone's path meets it), hold +13.7 ps at SS
and +10.0 ps at FF. The full route of 70,476 nets, with no global route
overflow (27.4% usage, 1,031,466 um), read 35,072, 6,825, 5,564, 393, 75,
31, 23, 23 and 0 markers after its nine iterations (about 85 minutes on
fourteen threads, 27.5 GB). No marker is left at the west edge channel's
mouths or anywhere else.

The final stage on that route (``TOP_ROUTED=10_eco_3``, now the
default; two corners loaded, extracted)::

    Corner    Setup WNS  Setup TNS   Hold WNS   Hold TNS    Latency
    slow            9.7        0.0       13.7        0.0      596.9
    fast          210.9        0.0        3.9        0.0      366.0
    Clock-pin slew  75.0 ps
    Cells           67741
    slow   registers  mean  596.9  min  566.0  5%  571.4  95%  626.6  max  648.3  (9480)

The worst setup paths are the multiply-accumulate's (+9.7 ps into
``pair_sum[0][45]``); the record handshake's clone no longer appears
among the hundred worst. Sign-off's figures on this layout are in
``runs/top_signoff.rst``.

Not run
=======

A top run with the run 6 changes and the gated branches balanced against
the free tree; detailed routing to no markers; a second clock tree pass
for the register outliers (register skew 204.8 ps at SS on the routed
top of run 5, the furthest register 147.0 ps early, while 90% of them lie
within 37 ps on the clock tree stage's estimates).

On the rebuilt route: the ECO stage's new route, the final stage, and
the sign-off and own checks. The ECO stage, started again alone, made the
same repair (818 hold buffers, 1,361 cells, 2,529 nets) and its route
read 31,423, 7,564 and 6,755 markers after its first three iterations,
about ten minutes an iteration, when the session ended it. The second
ECO round's route has not run.
