=========================================================
Run record: Liberty views against sign-off's port timing
=========================================================

``scripts/liberty_ports.py`` reads a few port arcs of each interface from a
level's Liberty views and sets them against the arcs that the level's own
sign-off run implies at the same ports (the period, uncertainty and port
delay less the slack, from the reference pin's clock arrival). It fails
on a missing file and on an arc or figure that it cannot read; with a
views folder that does not exist it reads ``LIBERTY_PORTS FAIL (3
problems, 0 arcs compared)`` and exits 1.

1. The tile
-----------

Run on the routed tile's views (``build/srs_tile/views``) and the tile's
sign-off run of sign-off 4 (commit 6292138), from the project's root::

    python3 scripts/liberty_ports.py --level srs_tile --views build/srs_tile/views

The table compares 44 arcs and reads ``LIBERTY_PORTS FAIL (7 problems, 44
arcs compared)``. The seven are arcs from ``rd_data`` bits for which
sign-off lists no setup or hold path at that corner, so there is nothing
to compare them with. A few lines (ps):

::

    Corner Interface  Port                Arc        Liberty   Implied     Diff     Slack
    SS     controls   cand_last           hold         178.6     222.2     43.6      21.6
    SS     controls   cand_last           setup       -123.4     -97.6     25.8     597.8
    SS     returns    tile_sum[0]         output       400.9     419.1     18.2     334.6
    FF     read data  rd_data[0]          hold         120.0     143.9     23.8     132.4
    FF     controls   cand_last           hold         116.7     141.0     24.3      15.3
    FF     returns    wr_data[0]          output       219.6     228.0      8.4     538.2

The views are written without the OCV derate that sign-off applies (5%
on cells and nets), so every arc reads short of sign-off's. The input hold
arcs are short by 42.9 to 45.1 ps at SS, 30.7 to 32.5 ps at TT and 23.8
to 25.5 ps at FF, setup arcs by 15 to 28 ps, and output arcs by 7 to 18 ps.
The top times its paths into the tiles with these views, so hold into a
tile is optimistic by that much, which matches flat timing's -20.9 ps at
FF from top to tile on sign-off 4 (``runs/top_signoff.rst``). The top's
ECO stage now repairs hold into the tiles with 40 ps more uncertainty at
their clock pins; derated views would be the fix at the source, and are
not made yet, since they rebuild the top from its clock tree stage.
