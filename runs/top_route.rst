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
9_grt, repaired   -4.1 ps    -6.0       in repair   --          --
================  =========  =========  ==========  ==========  =============

(1) The clock tree stage counts no filler or tap cells.

Global routing had no overflow on any layer, with M4 the fullest at 37%::

    M4              934783        347890           37.22%             0 /  0 /  0
    Total          5827302       1536510           26.37%             0 /  0 /  0

Hold repair before routing inserted 3,480 buffers (R12). The routed
estimates then showed long scan and feeder wires across the die, the
worst from the solver's scan output to ``u_tile_6/scan_in[0]`` (-386 ps in
the flow's SDC, where ``scan_en`` is left free). Setup repair brought them
to -4.1 ps with six endpoints left, and the second hold repair, against
-205 ps on scan inputs at FF, was running when this record was written.

The clock tree check (``scripts/check_clock_tree.tcl``) on ``8_cts``, with
placement estimates at SS and the tile's insertion delay of 226.8 ps from
the routed tile, fails on three items::

    FAIL  registers clk_core     furthest 49.0 ps from the mean 346.9 (window 30), skew 93.2
    FAIL  fakeregfile_128x64 pins 32 clock pins, worst 46.3 ps off the intended arrival, 14 over 30
    FAIL  srs_tile pins          8 clock pins, worst 50.2 ps off the intended arrival, 8 over 30

Not run
=======

Detailed routing, the final stage, the GDS and views of the top, the
top's whole sign-off run in both modes at SS and FF, flat timing, and the
fanout, clone, slew and congestion checks on the routed top. The skew of
the register tree and the spread of the macro clock pins above are the
first closure items for the next run.
