====
Runs
====

Every run that decided something is listed in the following table, with
its record where it has one. Setup and hold are at the slow corner with
ideal clocks unless a column says otherwise. Areas are cell areas. A run
made before its inputs were committed carries the first commit that
contains them.

================  =======  ===========  ========  =========  ==========  ========  =====  ==========  ====================
Run               Commit   Stage        WNS (ps)  TNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)  Record
================  =======  ===========  ========  =========  ==========  ========  =====  ==========  ====================
tile-synth L4     58a84a8  synthesis    --        --         --          --        --     6,216       sizing.rst
tile-synth L2     58a84a8  synthesis    --        --         --          --        --     3,561       sizing.rst
top-synth         434972b  synthesis    --        --         --          --        --     11,500      sizing.rst
tile-place        434972b  placement    -60.0     -2,513     +32.4       --        --     --          tile_place.rst
tile-place        a77fb4b  placement    -4.5      -44.2      +32.4       --        --     --          tile_place.rst
top-place         434972b  placement    -792      -75,192    +11.6       --        --     --          top_place.rst
top-place         223f067  placement    -225.5    -1,540     +11.5       --        --     --          top_place.rst
top-place         d709751  placement    +0.4      0          +11.8       --        --     --          top_place.rst
clone tile        6972924  placement    -8.0      -104.7     +32.6       --        --     --          cloning.rst
clone top         6972924  placement    +15.9     0          --          --        --     --          cloning.rst
tile route        707516a  route        -5.8      -28.5      +7.2 (FF)   0         0      4,309       tile_route.rst
ci trial          c9fd9b6  ci           --        --         --          --        --     --          ci.rst
ci trial          7de7f0f  ci           --        --         --          --        --     --          ci.rst
tile route 3      f640b9a  route        +27.9     0          +7.8 (FF)   0         0      4,390       tile_route.rst
top-place         8df1768  placement    +6.6      0          +12.4       --        --     --          outline.rst
top 8_cts         8df1768  clock tree   +3.8      0          -95.6       --        --     --          top_route.rst
top 9_grt         8df1768  global rt    -103.8    -2,189     -116.7      0         --     --          top_route.rst
ci trial          8df1768  ci           --        --         --          --        --     --          ci.rst
cts trials        8df1768  clock tree   --        --         --          --        --     --          top_clock.rst
top route 4       af64334  route        -213.4    -46,608    -83.3 (FF)  0         2,046  --          top_route.rst
top sign-off      676bdf5  sign-off     -213.4    -43,390    -83.3 (FF)  --        --     --          top_signoff.rst
ci trial          676bdf5  ci           --        --         --          --        --     --          ci.rst
top 9_grt 5       27871ef  global rt    -87.1     -125       +2.5        0         --     --          top_route.rst
top route 5       27871ef  route        -139.6    -8,749     -18.3 (FF)  0         138    --          top_route.rst
top sign-off 2    27871ef  sign-off     -143.6    -8,900     -110.1 (1)  --        --     9,072       top_signoff.rst
eco trial         27871ef  eco          --        --         --          --        --     --          top_route.rst
ci trial          e634021  ci           --        --         --          --        --     --          ci.rst
top run 6 (2)     27871ef  global rt    -147.2    -1,910     -78.9 (FF)  0         --     --          top_route.rst
top ECO (3)       530d3ef  eco, route   -20.0     --         met         0         45     --          top_route.rst
ci trial          bb582e6  ci           --        --         --          --        --     --          ci.rst
top sign-off 3    530d3ef  sign-off     -189.3    -1,290     -10.2 (FF)  --        --     9,169       top_signoff.rst
tile rebuild      0bc67cf  sign-off     +27.9     0          +7.8 (FF)   0         0      4,390       top_route.rst
top 9_grt rebuild 0bc67cf  global rt    -21.6     -100       +9.3 (4)    0         --     --          top_route.rst
top route rebuild 0bc67cf  route        --        --         --          0         177    --          top_route.rst
eco 2 trial       6883bfd  eco          -79.4     --         met         --        --     --          top_route.rst
ci trial          aa11424  ci           --        --         --          --        --     --          ci.rst
ci trial          6883bfd  ci           --        --         --          --        --     --          ci.rst
ci trial          6765661  ci           --        --         --          --        --     --          ci.rst
tile rebuild 2    886c608  sign-off     +27.9     0          +7.8 (FF)   0         0      4,390       top_signoff.rst
trunk trials      16601be  clock tree   --        --         --          --        --     --          top_clock.rst
top 8_cts 7       9527022  clock tree   +2.0      0          -84.1       --        --     --          top_clock.rst
top 9_grt 7       9527022  global rt    -8.1      -8.1       +9.7 (FF)   0         --     --          top_route.rst
repeats           9527022  several      --        --         --          --        --     --          reproducibility.rst
top route 7 (5)   9527022  route        -62.0     -1,809     -36.7 (FF)  0         69     9,196       top_route.rst
rc study top      9527022  route        --        --         --          --        --     --          rc_calibration.rst
ci trial          07ab003  ci           --        --         --          --        --     --          ci.rst
top sign-off 4    07ab003  sign-off     -62.0     -1,809     -36.7 (FF)  --        --     9,196       top_signoff.rst
ci trial          6292138  ci           --        --         --          --        --     --          ci.rst
top run 8 (6)     7d9d660  global rt    -363.2    -45,823    -237.6 (FF)  0         --     --          top_route.rst
ci trial          e273681  ci           --        --         --          --        --     --          ci.rst
eco route trial   c1f0c38  eco          --        --         --          --        --     --          top_route.rst
eco clock trial   17fb3c7  eco          --        --         --          --        --     --          top_clock.rst
ci trial          05e9f65  ci           --        --         --          --        --     --          ci.rst
top ECO 7 (7)     2523844  eco, route   -107.9    -3,864     -10.8 (FF)  --        57     --          top_route.rst
top sign-off 5    becf843  sign-off     -107.9    -3,864     -12.2 (FF)  --        --     9,415       top_signoff.rst
ci trial          dece413  ci           --        --         --          --        --     --          ci.rst
eco 2 trials (8)  3bf0166  eco          +20.2     0          --          --        --     --          top_route.rst
top run 9 (9)     3fe4e4d  eco, route   -216.2    -768       +0.4 (FF)   --        77     --          top_route.rst
top sign-off 6    23f2699  sign-off     -216.2    -768       -5.4 (FF)   --        --     9,696       top_signoff.rst
ci trial          e76349a  ci           --        --         --          --        --     --          ci.rst
top sign-off 6    e76349a  sign-off     -216.2    -768       -5.4 (FF)   --        --     9,696       top_signoff.rst
top run 10 (10)   05f2aa9  eco, route   +9.7      0          +3.9 (FF)   0         0      --          top_route.rst
ci trial          7dedf0f  ci           --        --         --          --        --     --          ci.rst
top sign-off 7    79d6410  sign-off     +9.7      0          +2.4 (FF)   --        0      9,734       top_signoff.rst
ci trial          2bdb84b  ci           --        --         --          --        --     --          ci.rst
top run 11 (11)   808fe50  eco, route   +3.6      0          +4.8 (FF)   0         16     --          top_route.rst
route cleanup     754dcf4  route        --        --         --          --        --     --          top_route.rst
release 1.0       40c4509  release      +9.7      0          +2.4 (FF)   --        0      9,734       top_signoff.rst
ci trial          5c9359b  ci           --        --         --          --        --     --          ci.rst
top run 12 (12)   1ebb0bb  eco, route   -1.0      -1.0       +0.9 (FF)   0         0      --          top_route.rst
top vt swaps (13) 0da42f3  eco          +11.9     0          +5.1 (FF)   --        0      --          top_route.rst
ci trial          71fc975  ci           --        --         --          --        --     --          ci.rst
top sign-off 8    0da42f3  sign-off     +11.9     0          +5.1 (FF)   --        0      9,953       top_signoff.rst
top run 13 (14)   583b118  eco, route   +11.5     0          +5.5 (FF)   --        1      --          top_route.rst
eco 9 incr. (15)  12c311d  eco, route   --        --         --          --        1,339  --          top_route.rst
release 1.1 (16)  12c311d  release      --        --         --          --        --     --          top_signoff.rst
ci trial          d676c30  ci           --        --         --          --        --     --          ci.rst
eco 9 full (17)   542db14  eco, route   --        --         --          --        48     --          top_route.rst
top run 14 (18)   350d344  eco, route   +7.2      0          +5.6 (FF)   --        1      --          top_route.rst
eco 10 starts     7ad9b80  eco          --        --         --          --        --     --          top_route.rst
ci trial          7086f8b  ci           --        --         --          --        --     --          ci.rst
top run 15 (19)   01dc69a  eco, route   +22.0     0          +5.9 (SS)   0         0      --          top_route.rst
top run 15 part.  82ac377  sign-off     +22.0     0          +5.9        --        0      9,992       top_signoff.rst
ci trial          4c02ab8  ci           --        --         --          --        --     --          ci.rst
tile rebuild 3    a123df4  sign-off     +27.9     0          +7.8 (FF)   0         0      4,390       liberty_ports.rst
liberty tile      feff11e  views        --        --         --          --        --     --          liberty_ports.rst
top early sdc     4f5592f  sign-off     --        --         --          --        --     --          ci.rst
ci trial          feff11e  ci           --        --         --          --        --     --          ci.rst
top run 16 (20)   ebfb206  route        -88.8     -5,581     -29.4 (FF)  0         9      --          top_route.rst
top 10_repair     ebfb206  eco          +40.8     0          met         --        --     --          top_route.rst
liberty top (21)  c9425c1  views        --        --         --          --        --     --          liberty_ports.rst
ci trial          c9425c1  ci           --        --         --          --        --     --          ci.rst
top 10_reroute    0bb73b6  route        -95.2     --         -23.6       0         0      --          top_route.rst
top 10_vt         0bb73b6  eco          +10.0     0          -10.9 (FF)  --        0      --          top_route.rst
top sign-off (22) 0bb73b6  sign-off     +10.0     0          -10.9 (FF)  --        0      9,909       top_signoff.rst
top 10_hold       7536285  eco          +10.0     0          +2.2 (FF)   --        0      --          top_route.rst
top sign-off 9    7536285  sign-off     +10.0     0          +2.2 (FF)   --        0      9,909       top_signoff.rst
liberty top 2     65bfbfa  views        --        --         --          --        --     --          liberty_ports.rst
ci trial          0bb73b6  ci           --        --         --          --        --     --          ci.rst
ci trial          a135b02  ci           --        --         --          --        --     --          ci.rst
ci trial          df0746c  ci           --        --         --          --        --     --          ci.rst
================  =======  ===========  ========  =========  ==========  ========  =====  ==========  ====================

(1) Shift mode at SS, a scan input port to its first flop; functional
mode reads -17.1 ps at SS and -18.3 ps at FF.

(2) A trial on changes not on the main line, stopped in its global route
stage; routed estimates before repair.

(3) The ECO stage on run 5's routed top: its repair's figures on run 5's
extracted wires, then the new route of the repaired placement (overflow
and markers). Sign-off 3 reads the same layout after that route.

(4) The rebuild on a replaced machine; hold -23.6 ps at FF. The ECO
stage on it was killed for memory in its route. The ECO 2 trial's
figures are its repair's, on the rebuilt route; its route did not run.

(5) Run 7's route figures are the final stage's, extracted, on the
detailed route stage's database with the ECO stage left out; sign-off 4
read the same layout.

(6) The second of two attempts with the fitted placement estimate and the
west edge keep-outs, stopped in its global route stage; routed estimates
before repair. The stages up to the detailed route went back to run 7's.

(7) The ECO stage of commit 2523844 on run 7's detailed route database;
figures from the final stage's extraction on its new route.

(8) Repair sessions on the ECO stage's database and its extraction, slow
corner alone, outside the flow: the WNS is the repair's own, with the
changed nets on placement estimates. The second round's incremental
route then stopped on DRT-1231 twice.

(9) The second ECO round (``10_eco_2``) on the ECO stage's route, routed
anew; figures of the final stage on its route.

(10) The third ECO round (``10_eco_3``) on run 9's route, routed anew;
figures of the final stage on its route, two corners loaded.

(11) The fourth ECO round (``10_eco_4``) on run 10's route, routed
anew, 16 markers left after twelve iterations; figures of the final
stage on its route, two corners loaded. The route cleanup of its markers
(``10_eco_5``) stopped twice on DRT-1231 and was stopped in its third
attempt's first iteration; release 1.0 is made on run 10.

(12) The fifth ECO round (``10_eco_5_repair`` and ``10_eco_5``) on run
11's route: clock leaf repeaters and repair on the extraction, then a new
route with slew repaired on its global route at a 40% margin; no marker
after twelve iterations. Figures of the final stage on its route, two
corners loaded.

(13) Threshold voltage swaps on run 12's route (``10_eco_6``, no wire
changed): eleven cells in its fifth attempt; figures of its final stage.

(14) The sixth ECO round (``10_eco_7``) on run 12's swapped route: the
north row's test_mode chain as band repeaters, a new route on the kept
guides with 1 marker left after twenty iterations; figures of the
stage's own report on its extraction, two corners loaded. ``10_eco_8``
swapped no cell. Not taken (the marker, and ``wire15971/A`` at 323.6
ps).

(15) ``10_eco_9``'s incremental route on run 13: 1,584 markers after the
first iteration, 1,339 at 60% of the second when it was stopped.

(16) ``make release`` on run 12 from a fresh clone, stopped in the top's
run for memory beside ``10_eco_9``'s route; the tile's run had ended
FAIL on ``rtl`` (the tool row), ``lock`` not applicable in that clone.

(17) ``10_eco_9``'s full route on the kept guides, stopped by the
session's end after nine of its twenty iterations; no database.

(18) ``10_eco_9``'s full route again, to its end: 1 marker (M4 spacing
to a VDD via stack in the north band) and 14 scan enable pins of
``net32617`` over 320 ps (worst 336.2 ps); figures of the stage's own
report on its extraction, two corners loaded. Not taken.

(19) The seventh ECO round (``10_eco_10``): 43 nets split on run 14's
extraction, repair on a new global route, new detailed route, 0 markers after ten iterations; then ``10_eco_11``
(two threshold voltage swaps). Figures of ``10_eco_11``'s report on the
extraction, two corners loaded. The default chain's final stage takes
it.

(20) Run 16: the top laid out anew with the tile's derated views and
the new back end (``runs/top_route.rst``, section "Run 16"); figures of
the final stage on ``10_drt`` (``TOP_ROUTED=10_drt``), extracted, two
corners loaded, and the 9 markers of its route. ``10_repair``'s figures
are its repair's own, with the changed nets on placement estimates.

(21) The top's views, before and after the change, on an interim
layout of run 16 (the final stage on ``10_drt``) against ``signoff run
--only timing`` on it; the comparison as of the next commits.

(22) The first whole sign-off run on run 16 (the final stage on
``10_vt``), whose netlist left four input ports unconnected
(``runs/top_signoff.rst``, section "Run 16: the first final netlist").
