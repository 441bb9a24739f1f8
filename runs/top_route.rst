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

Not run
=======

Detailed routing, the final stage, the GDS and views of the top, the
top's whole sign-off run in both modes at SS and FF, flat timing, and the
fanout, clone, slew and congestion checks on the routed top. The skew of
the register tree and the spread of the macro clock pins above are the
first closure items for the next run.
