=========================================================
Run record: Liberty views against sign-off's port timing
=========================================================

``scripts/liberty_ports.py`` reads a few port arcs of each interface from a
level's Liberty views and sets them against the arcs that the level's own
sign-off run implies at the same ports. Sections 1 to 3 ran on views
written without the derate, with the comparison of that time, which
counted the arcs from the midway of the reference pin's clock arrivals and
judged nothing; section 4 gives the views that carry the derate and the
comparison as it stands now.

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

2. The top
----------

Run on the top's views of sign-off 5 (``build/srs_chest/views``, from
``make top-views`` on the final database of run 7's route through the
ECO stage of commit 2523844) and the timing of the record run of sign-off
5, from the project's root::

    python3 scripts/liberty_ports.py --level srs_chest --views build/srs_chest/views

It compares 69 arcs and reads ``LIBERTY_PORTS FAIL (9 problems, 69 arcs
compared)``. The nine are setup arcs from ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``, which sign-off times only for hold, since those buses
cross from ``clk_cfg`` as held data under ``set_max_delay``. A few lines
(ps):

::

    Corner Interface  Port                Arc        Liberty   Implied     Diff     Slack
    SS     spectra    s_axis_tdata[0]     setup       -328.6    -251.1     77.5     130.8
    SS     spectra    s_axis_tdata[0]     hold         391.6     482.0     90.4     102.2
    SS     spectra    s_axis_tready       output      1015.9    1041.0     25.2      23.2
    FF     estimate   m_axis_tready       hold         313.6     366.0     52.4     -12.2
    FF     register   cfg_addr[0]         hold           6.1      23.1     17.0      22.9
    FF     estimate   m_axis_tdata[0]     output       439.2     443.8      4.7     434.9

As in the tile, every arc of the views reads short of sign-off's, because
the views carry no OCV derate. At the top the clock insertion is about
590 ps at SS, so the stream input hold arcs are short by 86.8 to 90.4 ps
at SS, 63.6 to 67.3 ps at TT and 50.8 to 52.9 ps at FF, the setup arcs by
up to 80.2 ps, and the output arcs by 4.7 to 33.4 ps. An integrator who
times the macro with these views sees its input hold needs that much
smaller than sign-off does; ``doc/integration.rst`` gives the port budgets
that sign-off holds, which are the ones to meet. Views with the derate
applied are not made yet.

3. Release 1.0
--------------

Run on the hand-off views of release 1.0 (``build/views``, linked by
``make views SIGNOFF_RUNS=build/release_run`` in the release clone of
commit 40c4509) against the release run's timing of each level::

    python3 scripts/liberty_ports.py --level srs_chest --views build/views/srs_chest --signoff build/release_run/srs_chest
    python3 scripts/liberty_ports.py --level srs_tile --views build/views/srs_tile --signoff build/release_run/srs_tile

The tile reads ``LIBERTY_PORTS FAIL (7 problems, 44 arcs compared)``, the
same seven ``rd_data`` arcs without a sign-off path as before, and the
top ``LIBERTY_PORTS FAIL (11 problems, 67 arcs compared)``: the nine
setup arcs of the register port's held data as before, and two hold arcs
at SS (``s_axis_tlast`` and ``cfg_wdata[31]``) for which the release
run's report lists no hold path. The report (``sta.tsv`` of each corner)
lists one worst path for each endpoint, and at SS the endpoints these two
ports reach have a worse hold path from another start: the four
``u_spectra_fill`` endpoints of ``s_axis_tlast`` (``fill_full``,
``frame_error``, ``beat[8]``, ``beat[0]``) from ``s_axis_tvalid`` (+83.3
to +91.8 ps), and ``u_cfg_port/wdata_held[31]`` from its own output
through the enable's hold path (+85.0 ps); at FF the same endpoints list
the ports (+19.9 to +26.7 ps and +34.9 ps). So at SS these two arcs have
nothing of sign-off's to compare with; the arcs are not missing from the
timing (read on the release run's reports, 27 December 2026). The amount by which each view's arc reads short of sign-off's
(implied less Liberty, ps) is given in the following table.

=========  ===================  ===============  ===============  ===============
Level      Arcs                 SS               TT               FF
=========  ===================  ===============  ===============  ===============
tile       input setup          25.8 to 27.8     19.2 to 20.9     15.3 to 16.9
tile       input hold           43.6 to 45.1     31.2 to 32.5     24.3 to 25.5
tile       output               15.0 to 18.2     9.7 to 11.9      7.1 to 8.7
top        spectra setup        69.1 to 78.5     25.1 to 62.3     -1.9 to 48.7
top        spectra hold         88.0 to 91.4     65.0 to 68.9     51.1 to 53.6
top        estimate hold        92.9             70.2             54.8
top        register port hold   34.0 to 40.9     25.5 to 26.2     17.7 to 18.2
top        outputs              9.3 to 34.6      5.5 to 21.9      4.8 to 15.2
=========  ===================  ===============  ===============  ===============

A few lines of the top's table::

    Corner Interface  Port                Arc        Liberty   Implied     Diff     Slack
    SS     spectra    s_axis_tdata[0]     setup       -343.6    -265.2     78.4     140.3
    SS     spectra    s_axis_tdata[0]     hold         405.8     497.2     91.4      91.7
    SS     spectra    s_axis_tready       output       958.9     980.8     21.9      88.1
    FF     spectra    s_axis_tdata[0]     hold         289.9     343.5     53.6      14.5

The views still carry no OCV derate, and the differences equal those of
sign-off 5's views within 2 ps. The port budgets of the integration
datasheet, which sign-off holds, stay the ones to meet.

4. Views with sign-off's derate (tile)
--------------------------------------

The views stage of both levels now writes the model as before and then
corrects each arc (``scripts/views_derate.tcl``, ``scripts/liberty_derate.py``,
commits 55ffa6e to feff11e):

- the ports switch with the transitions that the constraints' driving
  cells give them (``set_input_transition``, read in a session that keeps
  the cells), without the cells' delay, which the chip times itself;
- each setup and hold arc takes the slack that the constraints' derates
  take from its worst path, with every port timed from its clock's ideal
  edge, so that the reference pin's own derated arrival stays out;
- each clock to output table is moved to the latest derated arrival at the
  constraints' load, after the SPEF is read again (write_timing_model leaves
  the port nets without parasitics).

The comparison now counts each arc from the clock's arrival at the level's
clock pin, with the run's own early and late arrivals at the inputs' loads
and at the reference pin (``scripts/liberty_ports_ref.tcl`` loads the run's
timing set-up for them), less each port's own wire delay, which a second
session without the driving cells (the ports at their transitions, as in
the views stage) reads and which the views hold; it fails on an arc short
by over 0.5 ps, and lists the arcs without a sign-off path that it names
with their reason. Read on
the tile at SS, the timer launches an input's hold path from the reference
pin's early arrival (207.8 ps on ``lane[1].u_lane/gain_select_1[0]`` clone
2, against the midway of 226.8 ps that the run's facts give), its setup path
from the late one (245.7 ps), and captures an output's setup path at the
late one; and the driving cell adds 9.2 ps at the clock port and 1.5 ps at
``cand_last``. The midway and the cells' delays had entered the old
comparison's figures: of ``cand_last``'s 44 ps at SS hold, 26.7 ps (19.0
ps from the midway to the early arrival and 9.2 ps at the clock port, less
1.5 ps at the data port).

The tile was rebuilt from synthesis on the replaced machine (commit
a123df4's flow; its layout equals tile route 3: 31,149 cells, setup +27.9 ps
at SS, hold +7.8 ps at FF) and its sign-off run made
(``signoff run signoff/srs_tile.toml``, six jobs)::

    SIGNOFF OPEN srs_tile (not signed off): 27 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both comparisons ran against that run, from the project's root. The views
of the views stage as it stood before (``flow/srs_tile/views.tcl`` of commit
18911e0, written into ``build/views_underated/srs_tile``)::

    python3 scripts/liberty_ports.py --level srs_tile --views build/views_underated/srs_tile

read ``LIBERTY_PORTS FAIL (44 arcs short, 0 problems, 44 arcs compared, 7
not compared)``, largest shortfall 28.1 ps; with the comparison as it stood
before, the same views read 44 arcs short, up to 45.1 ps, as in section 3.
The views of the stage as it stands (``make tile-views``, commit feff11e)::

    python3 scripts/liberty_ports.py --level srs_tile --views build/srs_tile/views

read ``LIBERTY_PORTS PASS (44 arcs compared, none short by over 0.5 ps, 7
not compared)``. Implied less Liberty, in ps:

=========  ===============  ===============  ===============
Views      Arcs             SS               FF
=========  ===============  ===============  ===============
before     input setup      10.5 to 12.5     6.6 to 8.2
before     input hold       17.1 to 18.5     9.5 to 10.8
before     clock to output  24.9 to 28.1     13.2 to 14.8
now        every arc        -0.2 to 0.1      -0.3 to 0.1
=========  ===============  ===============  ===============

At TT the views before read 8.1 to 19.5 ps short, and now -0.3 to 0.1 ps.
The seven arcs not compared are the ``rd_data`` arcs of section 1: the
endpoint of ``rd_data[0]`` lists its worst setup path from the sample
select register (``valid_1``, +284.4 ps at SS), and the facts list one path
an endpoint. A few lines of the present views at SS::

    Corner Interface  Port                Arc        Liberty   Implied     Diff     Slack
    SS     controls   cand_last           setup       -112.9    -112.8      0.1     597.8
    SS     controls   cand_last           hold         195.7     195.6     -0.2      21.6
    SS     returns    tile_sum[0]         output       429.1     428.9     -0.2     334.6
    SS     read data  rd_data[0]          hold         190.4     190.3     -0.1     147.8

A clock to output arc is one delay that the chip takes for the latest and
the earliest path alike. It now holds the latest derated delay; the top
therefore times the tile's delay arcs with no late derate and an early
derate of 0.95 / 1.05 (``flow/srs_chest/srs_chest.sdc``), and the
integration datasheet asks the same of a chip.

5. Views with sign-off's derate (top, interim layout)
-----------------------------------------------------

Run 16 has not reached its final stage, so the method was run on an
interim layout of it: the final stage on ``10_drt`` (``make
TOP_ROUTED=10_drt``, setup -88.8 ps at SS, hold -29.4 ps at FF, 9 router
markers), whose views were written by ``flow/srs_chest/views.tcl`` of
commit c9425c1 (the top's model has 466 arcs; the stage stopped twice on
the way, on a false-pathed output's arc and on the reset ports' rise-only
recovery arcs, both mended in ``scripts/views_derate.tcl`` and
``scripts/liberty_derate.py``) and by the views stage of commit 18911e0
(``build/views_underated/srs_chest``). Sign-off's timing of that layout
is ``signoff run signoff/srs_chest.toml --only timing`` (four jobs):
``slack``, ``clocks`` and ``electrical`` fail, as on any first route;
``sdc``, ``constrained``, ``exceptions``, ``corners`` and ``parasitics``
pass. A first start of that run read the tile's views while a views
stage was writing them again and was stopped; the run used here started
after. The comparisons::

    python3 scripts/liberty_ports.py --level srs_chest --views build/views_underated/srs_chest --signoff <run>
    python3 scripts/liberty_ports.py --level srs_chest --views build/srs_chest/views --signoff <run>

read ``LIBERTY_PORTS FAIL (65 arcs short, 0 problems, 69 arcs compared, 9
not compared)``, largest shortfall 59.4 ps, and ``LIBERTY_PORTS
FAIL (3 arcs short, 0 problems, 69 arcs compared, 9 not compared)``,
largest 0.9 ps. Implied less Liberty, in ps (a negative figure reads
longer than sign-off):

=========  ====================  ===============  ===============  ===============
Views      Arcs                  SS               TT               FF
=========  ====================  ===============  ===============  ===============
before     spectra hold          36.9 to 38.0     27.6 to 29.1     22.6 to 23.2
before     estimate hold         37.9             28.1             22.7
before     register port hold    15.1 to 15.8     9.3 to 9.7       6.3 to 6.7
before     setup                 up to 38.3       up to 29.2       up to 24.7
before     outputs               21.6 to 59.4     13.7 to 43.3     9.5 to 34.2
now        clk_core interfaces   -0.3 to 0.0      -0.7 to 0.0      -0.1 to 0.0
now        register port hold,   -1.0             -1.1 to -1.0     -0.8
           outputs
now        ``cfg_req`` setup     0.8              0.9              0.7
=========  ====================  ===============  ===============  ===============

The setup arcs of ``s_axis_tvalid`` and ``s_axis_tlast`` read about 100
ps longer than sign-off's listed path implies, because the facts list one
path an endpoint and their endpoints' worst setup paths start elsewhere;
they are not short. On the stream and estimate interfaces (``clk_core``)
the views now read as sign-off within 0.7 ps. On the register port
(``clk_cfg``) every arc is off by the same 0.7 to 1.1 ps: the hold arcs
and outputs read longer than sign-off, and ``cfg_req``'s setup arc 0.7 to
0.9 ps short. One shift of the same sign on every ``clk_cfg`` arc points at
the clock's own arrival at the pins that its port drives (16.4 ps early
and 18.9 ps late at SS in sign-off, against 6.1 and 9.1 ps for
``clk_core``). The comparison as first written counted all of it to the
chip, and read the register port 2.1 to 2.8 ps off; it now takes out the
port's own wire delay, read in a session without the driving cells, which
the views hold, and reads 0.7 to 1.1 ps. Giving that session the cells'
transitions moved nothing; the rest is read below.
The three setup arcs stay short: the comparison fails on them, and the
datasheet gives 1 ps as the margin a chip adds to setup at the register
port's inputs with views made this way. Their slack in sign-off is 1,764
ps or more.


The cause of that shift was read at SS on the same run, in the two
sessions of ``scripts/liberty_ports_ref.tcl`` with the arrivals at the
clock ports' first buffers printed as well (ps, early and late, counted
from the port):

================================  ===============  ===============
Pin                               sign-off         views' set-up
================================  ===============  ===============
``clkbuf_0_clk_cfg/A``            16.4, 18.9       1.4, 1.6
``clkbuf_0_clk_cfg/Y``            55.0, 63.9       40.8, 47.6
buffer delay                      38.6, 44.9       39.4, 45.9
slew at ``/A``                    41.9             46.4
``clock_root20554/A``             6.1, 9.1         0.1, 0.2
``clock_root20554/Y``             27.8, 34.4       21.9, 25.5
buffer delay                      21.7, 25.3       21.8, 25.4
================================  ===============  ===============

``clk_cfg``'s root buffer stands 34 um from its port, where the tree
builder put it at its sinks' centre; ``clk_core``'s stands at its pin
(``flow/srs_chest/8_cts.tcl``). With the constraints' driving cell the
slew at the buffer's input is 41.9 ps; with the same transition set at
the port as an ideal ramp, as the views stage times it, the wire
degrades it to 46.4 ps, and the buffer takes 0.9 ps (early) and 1.0 ps
(late) longer. That is the register port's whole shift. ``10_repair``
now moves the buffer beside the port before its repairs (run 16 from
``10_repair`` on), so that the views and sign-off time the same ramp.

6. Views with sign-off's derate (top, run 16's final layout)
------------------------------------------------------------

Run on the top's views of run 16's final layout (``10_hold``, the flow
of commit 7536285; ``runs/top_route.rst``, section "Run 16"), written by
``make top-views`` with ``flow/srs_chest/views.tcl``, against the top's
run in ``make signoff SIGNOFF_FLAGS=--record`` on the same layout
(``runs/top_signoff.rst``, section "Sign-off 9")::

    python3 scripts/liberty_ports.py --level srs_chest --views build/srs_chest/views --signoff build/signoff_run/srs_chest

The first run read ``LIBERTY_PORTS FAIL (0 arcs short, 2 problems, 65
arcs compared, 11 not compared)``, largest shortfall 0.4 ps. The two
problems were arcs for which sign-off's facts list no path: hold from
``s_axis_tvalid`` and from ``cfg_we`` at SS. The facts list one path an
endpoint; a session on the run's own SS timing set-up (that of
``scripts/liberty_ports_ref.tcl``) read the endpoints' worst hold paths:
``u_spectra_fill/fill_valid``'s starts at ``u_spectra_fill/dropping``
(+109.4 ps, against +113.4 ps from ``s_axis_tvalid``), and
``u_cfg_port/we_held``'s at the register itself (+101.3 ps, against
+105.2 ps from ``cfg_we``). At TT, ``s_axis_tlast``'s endpoint
``fill_full`` reads its worst hold path from ``u_spectra_fill/beat[8]``.
These reasons are in the comparison's list of arcs that cannot be
compared, and the second run read::

    LIBERTY_PORTS PASS (65 arcs compared, none short by over 0.5 ps, 13 not compared)
    Largest shortfall 0.4 ps

Implied less Liberty, in ps (a negative figure reads longer than
sign-off):

=====================  ===============  ===============  ===============
Arcs                   SS               TT               FF
=====================  ===============  ===============  ===============
spectra setup          -4.5 to -0.5     -22.2 to -0.3    -46.9 to -0.1
spectra hold           -20.9 to -0.4    -0.1 to 0.4      -0.2 to 0.3
estimate setup, hold,  -0.1 to 0.1      -0.1 to 0.1      -0.1 to 0.1
outputs
register port hold     -3.8 to 0.0      0.0              0.0
register port setup,   -0.1             -0.1 to 0.0      -0.1
outputs
=====================  ===============  ===============  ===============

The register port now reads as sign-off, like the other interfaces:
with ``clk_cfg``'s root buffer beside its port (section 5), its 0.7 to
1.1 ps shift is gone. The arcs that read longer than sign-off by more
than 1 ps (``s_axis_tlast`` and ``s_axis_tvalid`` setup, ``s_axis_tlast``
hold at SS, ``cfg_req`` hold at SS) err on the chip's safe side. For the
two setup arcs the listed path is not their endpoint's worst, as in
section 5; the cause of the other two was not read. The largest
shortfall, 0.4 ps, is under the comparison's 0.5 ps tolerance.
