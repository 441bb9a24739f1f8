===============================
Run record: top die and outline
===============================

Derivation
==========

The top's outline follows from the tile's, which the planned starting
utilization sets. The tile of run ``tile route 3`` (commit f640b9a)
synthesizes to 3,909 um2 of cells with scan, and at the planned 58% and
an aspect of 1.6 its core is 6,673.7 um2, a die of 66.096 um by
105.840 um. The top then adds the 12 um channels, the east strip and the
two bands, as given in the following table. The figures are those of the
top's floorplan check on the placed top of commit 8df1768
(``make top-check``).

=====================================  ==========  =================================================
Item                                   Size (um)   Basis
=====================================  ==========  =================================================
Four tiles                             264.384     4 x 66.096
Four channels, west band included      47.952      4 x 11.988 (222 sites), limit 12 um
East strip                             8.640       160 sites for the east tiles' outputs
Core width                             320.976
Two tile rows                          211.680     2 x 105.840
Row gap                                11.880      44 rows of routing channel
North band                             37.800      140 rows, 46.9% of cells at placement start
South band                             19.980      74 rows, 17.0%, height set by routing
Core height                            281.340
Die                                    322.704 x 283.500, with 0.864 and 1.080 um margins
=====================================  ==========  =================================================

The die area is 91,486 um2 and the core area 90,303 um2. The plan's die
of about 265 um by 240 um assumed a tile of 52 um by 84 um (4,368 um2), while the tile's die is
6,995.6 um2.

The floorplan check passed::

    PASS  channels       channels 11.988 um, row gap 11.880 um (setting 11.880), widest 11.988 um, limit 12.0 um, 0 faults
    PASS  band north     140 rows (37.800 um), starting cells 5695.1 um2 at 46.9%, limit 53%, 140 rows at 53%, minimum 140
    PASS  band south     74 rows (19.980 um), starting cells 1088.2 um2 at 17.0%, limit 53%, 74 rows at 53%, minimum 74
