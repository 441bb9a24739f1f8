=====================================
Run record: stages repeat exactly
=====================================

Question
========

On the replaced machine the top's global route stage did not repeat run
5's: its first hold repair inserted 4,449 buffers against 4,450, from the
same committed inputs (``runs/top_route.rst``, "Rebuild on a replaced
machine"). Does a stage give the same database when it is run twice from
the same input at its pinned thread count, and were the tile's views,
which the top reads, written again differently?

Method
======

``scripts/db_digest.tcl`` prints, for a database, the count and SHA-256 of
its sorted cells (name, master, location, orientation, status), nets (name
and pins) and wires (name and length). Database bytes are compared with
``cmp`` where both files exist. Each repeat ran at the stage's own thread
count, beside other jobs, so that load on the machine is not a cause
either. Nothing was changed between the two runs of a pair.

Results
=======

Every pair came out the same, as given in the following table.

===============================  =======  ========================================  ==========================================
Pair                             Threads  Inputs                                    Result
===============================  =======  ========================================  ==========================================
Tile views, SS, TT and FF, LEF,  8        one ``build/srs_tile/final.odb``          all seven files byte-equal (``cmp``)
netlist, SPEF and SDC                     (16601be scripts, views of 886c608)
Tile global route stage          8        one ``build/srs_tile/8_cts.odb``          digests equal: 32,303 cells, 31,003 nets;
                                                                                    logs equal but for the output path
Top global placement stage       4        placement inputs of 097256c, run twice    ``5_gpl.odb`` byte-equal: 61,018 cells
                                          from synthesis through ``4_scan_swap``
Top global route stage           8        one ``build/srs_chest/8_cts.odb``         digests equal: 70,785 cells, 63,414 nets;
                                          (commit 9527022)                          setup -8.1 ps at SS, hold +10.1 ps at SS
                                                                                    and +9.7 ps at FF in both; 3,431 and 258
                                                                                    hold buffers in both
===============================  =======  ========================================  ==========================================

The top's two placement runs differed only in one line of the settings
file, the clock gate root buffer, which no stage before the clock tree
reads; that change made the stages from the floorplan on run again. The
top's two global route runs ran at the same time, one in the flow's
chain and one in ``build/repeat_grt`` from a copy of the clock tree
database. The tile's second views went to ``build/srs_tile/views_repeat``
through ``VIEWS_DIR``.

Conclusion
==========

At a pinned thread count the stages repeat exactly, under load too, and
the tile's views are written the same from the same database. The
difference on the replaced machine therefore came from an input that
differed, not from the tools. The tile's final database of that rebuild
matched its sign-off figures, but it was not compared byte for byte with
the one run 5 used, which was lost with the old machine; nor was the
placed top's database, whose figures alone were compared. So the cause of
that one buffer is not known, and this record shows only that the flow
repeats now. A release run from a clean checkout is expected to repeat
the figures of the stages it rebuilds; where it does not, the digests of
the two databases at each stage find the first one that differs.

Not run: a repeat of the detailed route and ECO stages (about an hour
each), and a repeat on another machine.

The wires digest (27 December 2026)
===================================

The wires line of ``scripts/db_digest.tcl`` read each wire's
``getLength``, which the Tcl binding returns as the text of a pointer to
a 64-bit integer (``_608a91e9..._p_uint64_t``), different on every read.
So until commit 1d4d09a two databases with wires never gave the same
wires digest. The pairs in the table above are not touched: their stages
(global route, placement) write no wires, so their wires lines were
empty on both sides. The line now gives each wire's shape count, the
length of its segments and a weighted sum of its shapes' corners, read
through ``odb::dbWirePathItr``.

Read with the new line (about 1.5 minutes a database on one thread):

=================================================  =====================================================
Databases                                          Result
=================================================  =====================================================
``10_eco_6.odb`` of run 12 (copy) and the same      cells, nets and wires equal (79,271 cells, 71,900 nets,
stage run again by ``make`` at eight threads after  71,860 wires); the stage made the same eleven swaps
its steps moved into ``eco_vt.tcl``
``10_eco_5.odb`` and ``10_eco_6.odb``               nets and wires equal, cells differ: the swaps change
                                                    masters and no wire
``10_eco_4.odb`` and ``10_eco_5.odb``               all three differ (the fifth round's new route)
=================================================  =====================================================

The last row is the digest seen to tell two different routes apart.
