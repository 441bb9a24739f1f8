# Acanthus-CE

Acanthus-CE is the SRS channel estimator of a 32-antenna massive-MIMO
baseband chip, built as an ASAP7 hard macro (`srs_chest`) on one 1.10592 GHz
core clock (904 ps). For each sounding port it takes 64 subcarrier groups from
each of 32 antennas, finds up to six delay taps by matching pursuit on the
delay profile pooled over all antennas, and refits every antenna's complex
gains on that support by LDL least squares. Eight hardened tiles (`srs_tile`,
two lanes for four antennas each) hold the per-antenna datapath; the top
holds sixteen `fakeregfile_128x64` residual SRAMs, the basis generator, the
cross-tile argmax, the solver, the sequencer, both AXI4-Stream ports and the
register port.

![The top of run 15 (the seventh ECO round's route of commit 01dc69a and its threshold voltage swaps, built by the ECO rounds' chain at commit 0ae3ea4; not judged by a whole sign-off run; run 16 has no final layout yet), drawn from its GDS by `flow/srs_chest/image.py`: two rows of four tiles with the M7 grid over them, each register file pair in the channel west of its tile, the north band with the solver and the south band with the sequencer](doc/images/srs_chest.png)

![The routed tile (run tile route 3, f640b9a; rebuilt unchanged since), drawn from its GDS by `flow/srs_tile/image.py`](doc/images/srs_tile.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration datasheet is `doc/integration.rst`,
the release record is `doc/release.rst`, and the design review table is
`doc/design_review.rst`.

## Now: views with sign-off's derate, and the top laid out anew (run 16)

**The design is not signed off.** The last whole sign-off run is still
sign-off 8 (run 12, next section); its layout is built by the ECO
rounds' chain, which stands at commit 0ae3ea4 (`make top-eco-8` there
builds run 15, `TOP_ROUTED=10_eco_6` run 12) and is no longer in the
build. This commit's flow changes the views of both levels and the top's
back end, so it lays the top out anew (run 16). Run 16 has reached
`10_repair`; its new route (`10_reroute`) was in its detailed route when
this was written, and no final stage, views or sign-off run has judged
it.

**Views.** `write_timing_model` moves the derates aside, so the views of
both levels read short of sign-off. The views stage now corrects each
arc of the model it writes (`scripts/views_derate.tcl`,
`scripts/liberty_derate.py`): the ports switch with the transitions of
the constraints' driving cells, each setup and hold arc takes the slack
that the constraints' derates take from its worst path, timed from the
clock's ideal edge, and each clock to output table is moved to the
latest derated arrival at the constraints' load. `scripts/liberty_ports.py`
now counts each arc from the clock's arrival at the level's clock pin,
with the run's own early and late arrivals less each port's own wire
(`scripts/liberty_ports_ref.tcl`), and fails on an arc short by over
0.5 ps. On the tile, rebuilt from
synthesis at commit a123df4's flow (the layout of tile route 3: setup
+27.9 ps at SS, hold +7.8 ps at FF), against its sign-off run
(`SIGNOFF OPEN srs_tile (not signed off): 27 passed; open: rtl`):

| Tile views | Result | Input setup (SS / FF) | Input hold (SS / FF) | Clock to output (SS / FF) |
|---|---|---|---|---|
| before (`views.tcl` of 18911e0) | `LIBERTY_PORTS FAIL`, 44 of 44 arcs short | 10.5 to 12.5 / 6.6 to 8.2 ps short | 17.1 to 18.5 / 9.5 to 10.8 ps short | 24.9 to 28.1 / 13.2 to 14.8 ps short |
| now (feff11e) | `LIBERTY_PORTS PASS`, 44 arcs | within -0.2 to 0.1 / -0.3 to 0.1 ps | within -0.2 to 0.1 / -0.3 to 0.1 ps | within -0.2 / -0.3 ps |

(`runs/liberty_ports.rst`, section 4; seven `rd_data` arcs have no path
of their own in sign-off's facts and are listed, not compared.) A
Liberty arc holds one delay for the latest and the earliest path, so the
top's constraints give the srs_tile cell no late derate and an early one
of 0.95 / 1.05, which turns the tile's latest delay into its earliest;
the sign-off configuration gives the reason that its `sdc` check asks
for (`timing.depth_derates`). The datasheet asks the same of a chip for
the macro's cell, and gives release 1.0's views' shortfalls as the
margins that a chip timed with them must add (`doc/integration.rst`,
section 13). The top's views with the derate wait for run 16's final
layout. On an interim layout of run 16 (the final stage on its first
detailed route, `TOP_ROUTED=10_drt`), against sign-off's timing of that
layout, the top's views read the stream and estimate interfaces within
0.7 ps of sign-off at every corner, and the register port's arcs 0.7 to
1.1 ps off in one direction: `cfg_req`'s setup arc reads 0.7 to 0.9 ps
short, so the comparison fails on three arcs (`runs/liberty_ports.rst`,
section 5); the views before the change read 65 of 69 arcs short there,
by up to 59.4 ps.

**The top's back end** after its first detailed route is now three
stages instead of the ECO rounds' eleven: `10_repair` (every repair that
rounds one to seven made, in one pass on `10_drt`'s extraction, with the
tile inputs' hold margin at the constraints' 8 ps since the views carry
the derate), `10_reroute` (a new route with slew repaired on its global
route, the steps of `10_eco_5.tcl`) and `10_vt` (the threshold voltage
swaps of `10_eco_6.tcl`); `runs/top_route.rst`, section "Run 16".

## Sign-off 8 (run 12), the last whole sign-off run

Sign-off 8 is the last whole sign-off run. Its layout and run 15's are
built at commit 0ae3ea4 (`make TOP_ROUTED=10_eco_6` there builds run
12). Its views carry no derate. Run 12 is run 11's
route through the fifth ECO round (commit 1ebb0bb: clock leaf repeaters, repair on the
extraction, a new route whose slew is repaired on its global route at a
40% margin, no marker after twelve iterations) and the threshold voltage
swaps (commit 0da42f3: eleven cells swapped to another threshold voltage
of the same size and pin shapes, no wire changed), `runs/top_route.rst`,
section "Fifth ECO round". Sign-off 8 is the record run `make signoff
SIGNOFF_FLAGS=--record` on it (commit 0da42f3's flow, 05:34 to 06:47 UTC
on 27 December 2026, `runs/top_signoff.rst`, section "Sign-off 8"):

    SIGNOFF OPEN srs_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN srs_chest (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

**The design is not signed off.** The tile's run is open only on `rtl`,
a fault of the command's random runs (a `tool:` row), and the top's
`levels` follows the tile. The top's only other open group is
`electrical`: 3 pins over the slew limit (151 on release 1.0), the worst
`wire20409/A` at 498.7 ps at SS, on the north row's test_mode chain
(its cause and mend in the next section). Setup, hold in both modes at every corner, clock
pin slew, routing, LVS, DRC, IR drop and power pass. Of the own checks
only the routed clock tree check fails (registers 57.4 ps from their mean
at SS, 34.4 ps at FF).

### After sign-off 8: ECO rounds six and seven (runs 13 to 15)

The three slew pins lie on the north row's test_mode repeater chain,
whose far wires run down the channels on M2 and M3. The sixth round
(`10_eco_7`, commit 583b118, `runs/top_route.rst`, section "Sixth ECO
round") rebuilt that chain as three repeaters in the north band over the
channel mouths, kept every other net's global route guides and routed
the top anew: those pins now read 142.9 ps at most. But each new route
since has left a marker and a few slew pins of its own, on other nets:

| Run | Stage, commit | Markers | Pins over 320 ps at SS | Setup / hold (FF) |
|---|---|---|---|---|
| 13 | `10_eco_7`, 583b118 | 1 (M4 spacing to `u_tile_1`'s corner) | 1, `wire15971/A` 323.6 ps | +11.5 / +5.5 ps |
| 14 | `10_eco_9`, 350d344 | 1 (M4 spacing to a VDD via stack) | 14 scan enable pins of `net32617`, worst 336.2 ps | +7.2 / +5.6 ps |
| 15 | `10_eco_10` and `10_eco_11`, 01dc69a | **0** (after ten iterations) | **none** with a Liberty limit; tile scan input `u_tile_0/scan_in[3]` 333.6 ps (no limit) | **+22.0 / +6.4 ps** (SS hold +5.9) |

Figures of each stage's own report on its extraction, two corners
loaded (`runs/top_route.rst`, section "Seventh ECO round"). The seventh
round (`10_eco_10`, `make top-eco-8`) splits every net with a pin over
256 ps on run 14's extraction (43 nets), repairs again on a new global
route at 10_eco_5's margins (91 buffers), and routes the top anew;
`10_eco_11` then swaps two cells for setup. At commit 0ae3ea4 the
default chain's final stage takes run 15 (`TOP_ROUTED ?= 10_eco_11`;
`TOP_ROUTED=10_eco_6` builds run 12). No whole sign-off run has judged
run 15, so sign-off 8 (run 12) stays the last whole run, and its
figures below are run 12's.

A partial sign-off run on run 15 (`signoff run signoff/srs_chest.toml
--only timing,routing,lvs`, `runs/top_signoff.rst`, section "Partial
runs on run 15") passed `slack` (setup +22.0 ps, hold +5.9 ps over every
corner and mode), `corners`, `parasitics`, `clocks`, `routing`, `lvs`,
`sdc`, `constrained` and `exceptions`. `electrical` failed only on its
pending slew row, which had nothing left to cover: no pin of run 15 is
over the slew or capacitance limit. The row is gone from
`signoff/pending`. A second partial run (`--only
drc,ir,power,placement,grid,macros,antenna`) passed `drc`, `ir` (1.48%
on VDD), `power` (222.1 mW), `placement`, `grid` and `macros`. So every
timing, layout and deck check of the top passes on run 15. Not run on
it: the function and logic checks on its final netlist, the project
checks and the own checks. This is no sign-off; the next whole
run (`make signoff SIGNOFF_FLAGS=--record`, about 75 minutes) judges run
15, and only its verdict counts.

The targets against sign-off 8's figures:

| Target | Requirement | Sign-off 8 | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | sign-off 8 (tile route 3, f640b9a) |
| Tile, hold at SS / FF | slack >= 0 | +21.2 / +7.8 ps | sign-off 8 |
| Tile, whole sign-off run | SIGNOFF PASS | OPEN: 26 checks pass, `rtl` open (tool row) | sign-off 8 |
| Tile outline | at most 7,000 um2 | 6,995.6 um2 | sign-off 8 |
| Top, setup at SS, routed and extracted | 904 ps, slack >= 0 | +11.9 ps (TT +162.6, FF +210.6) | sign-off 8 (run 12, 0da42f3) |
| Top, hold at SS / FF | slack >= 0 | func +9.5 / +5.1 ps; shift +7.8 / +5.1 ps | sign-off 8 |
| Top, whole sign-off run | SIGNOFF PASS | OPEN: 27 checks pass; `electrical` and `levels` open | sign-off 8 |
| Top outline | at most 91,500 um2 | 91,486.6 um2 | sign-off 8 |
| Top, detailed route | no markers | 0 markers (run 12's 12 iterations); `routing`, `lvs` and `drc` pass | run 12, 1ebb0bb; sign-off 8 |
| Top, global route | no overflow | 0 overflow on M2 to M7 (27.4%) | run 12, 1ebb0bb |
| Top slew | at most 320 ps | 3 pins over at every corner, worst `wire20409/A` 498.7 ps at SS | sign-off 8 (`electrical`) |
| Clock pin slew | at most 60 ps at every corner | passes (49.0 ps widest) | sign-off 8 (`clocks`) |
| Top clock tree, registers | within 30 ps of their mean (own check) | SS furthest 57.4 ps (skew 94.9 ps); FF 34.4 ps (57.1 ps) | clock tree check, sign-off 8 |
| Top clock tree, tile clock pins | early by the tile's insertion delay, within 30 ps | SS worst 51.0 ps off (1 of 8 over); FF 42.8 ps (1 over) | clock tree check, sign-off 8 |
| Top clock tree, register file clock pins | 50 ps early, within 30 ps | SS worst 38.1 ps off (2 of 32 over); FF 29.4 ps (none over) | clock tree check, sign-off 8 |
| Port time, six taps | 27,000 cycles with two lanes | 25,515 cycles (`bench_port_cycles`) | sign-off 8 |
| Top, IR drop / power on the workload | at most 3% per rail; reported | 1.50%; 222.1 mW at TT | sign-off 8 (`ir`, `power`) |
| Fanout of registers | at most 16 leaf sinks after route | both levels pass | fanout check, sign-off 8 |
| Scan shift, routed netlists | every chain shifts | 4 tile chains and 17 top chains pass | scan shift check, sign-off 8 |
| Flat timing at the tiles' boundary | slack >= 0 | passes | flat timing check, sign-off 8 |
| Cells | about 226,000 placed | 8 x 31,149 (tile) + top 69,139 (routed, no fill) = 318,331 | tile route 3, sign-off 8 (`placed_cells`) |

Rows release 1.0 judged and sign-off 8 did not move (residual path, decision loop, estimates against the model, SLVT share, channels, coverage, synthesized cells) stand in the release table below.

## Release 1.0

Release 1.0 is the macro at commit 40c4509: the tile of `tile route 3`
(f640b9a) and the top of run 10 (run 7's route of commit 9527022 through
the ECO stage of 2523844 and the ECO rounds of 3fe4e4d and 05f2aa9). **The
design is not signed off.** The release run was `make release` (`make
signoff` with `signoff run --release` on both levels, and every own
check) on a fresh clone of 40c4509, 22:33 to 23:27 UTC on 26 December
2026; every stage was up to date by content, so it judged the layouts of
sign-off 7, and `record` passes on both levels (`doc/release.rst`):

    SIGNOFF FAIL srs_tile (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may stay open, so every pending item
fails. The tile fails only on `rtl`, a fault of the command's random
runs that stands as a `tool:` row. The top fails on slew (151 pins over
at SS), register clock pin slew at TT (67.5 ps on 16 pins against 60 ps)
and `levels`, which follows the tile. Of the own checks, the routed
clock tree check, the top's fanout check (one register at 17 leaf pins)
and `check-bad-inputs-2` (its cloned-gate fault cannot be planted) fail;
every other passes.

A fourth ECO round (run 11) read 79 slew pins, 61.7 ps of clock pin slew
and passed the fanout count, but its route left 16 markers and the
cleanup's incremental route stopped on DRT-1231, so the release stays on
run 10 (`runs/top_route.rst`, section "Fourth ECO round").

What changed since sign-off 3:

- **RTL, after the freeze, for the timing reports.** The solver's
  multiply-accumulate resolves its products and accumulate in two halves
  over one more stage (e73e6e2; a six-tap solve takes 3,410 cycles
  against 3,080); each write port has a fill stage (3d2ed9c; fill latency
  4 cycles, `s_axis_tready` low for U + 5 to U + 132 with two lanes); the
  record clock gate takes its enable from a register (67528e5). Bench,
  coverage, mutants, gate simulation, equivalence and the netlist's proof
  against the RTL all pass on it in sign-off 4.
- **The top's clock.** A trunk placed by script from the clock entry to
  taps by region, the builder growing only the taps' and gated nets'
  subtrees, no clock gate on the builder's nets or cloned, the tiles and
  register files hung at their leads (`flow/srs_chest/clock_trunk.tcl`,
  the plan's section "Clock distribution", `runs/top_clock.rst`). On the
  clock tree stage's estimates every register lies within 27.2 ps of the
  mean and every lead within 14.1 ps (the stock tree's leaf nets spread
  over 147 ps). The global route stage needs 3,689 hold buffers (4,449
  and more before), and the clock pin slew check passes at every corner.
  Routed and extracted, the spread is 96.9 ps at SS: the routed trunk
  does not match the estimate that the stage balances on.
- **Stages repeat exactly** at their pinned thread counts: the tile's
  views, the tile's and the top's global route stages and the top's
  placement, each run twice (`runs/reproducibility.rst`,
  `scripts/db_digest.tcl`).
- **Estimates against extraction** on the routed top: global route
  estimates carry 0.87 of the extracted capacitance; a fit by layer takes
  the mean error on the 1,000 worst endpoints from +33.2 to +10.2 ps
  (`runs/rc_calibration.rst`). Run 8 put the fit in the top's stages and
  was stopped twice at global route, whose estimate then read the clock
  tree at 682 to 715 ps of insertion and 162 ps of clock pin slew against
  run 7's 534 and 67 ps, for a cause not found; the stages up to the
  detailed route are run 7's again (`runs/top_route.rst`, "Run 8").
- **ECO stage.** Nets that the clock tree stage named like their buffers
  lost their parasitics in every extraction before the final stage
  (STA-1652), so the ECO stage and the estimate study timed the trunk
  without wire; they are renamed apart before extraction now. The ECO
  stage balances the extracted clock tree at SS and FF together and sets
  the tile and register file leads again (run 7 trial: registers from
  487.0-583.9 to 560.9-615.3 ps at SS and from 265.7-372.8 to
  314.4-380.3 ps at FF, `runs/top_clock.rst`), repairs hold into the
  tiles with 40 ps more uncertainty because the tile's Liberty views read
  hold 24 to 45 ps short of its sign-off (`runs/liberty_ports.rst`), and
  routes the whole top again: an incremental route was tried and ended
  its first iteration with 54,554 markers against 29,772.
- **Second ECO round** (`flow/srs_chest/10_eco_2.tcl`, the final
  stage's input now). The ECO stage's repair had timed every net that it
  changed without wire (EST-0027) and could not rebuffer (RSZ-0075), since
  `repair_timing` on a routed database takes the detailed route as its
  parasitics source; so its "setup met" did not hold on the new route
  (finding F6). The round removes one wire so that the database no longer
  reads as routed, keeps the extraction on unchanged nets and estimates
  changed nets from placement (`eco_estimates.tcl`; on sign-off 5's
  route, -107.9 to +20.2 ps with 48 buffers in a trial), repairs hold with
  48 ps at the tiles' clock pins and 28 ps at the 1,225 top registers that
  tile outputs reach (`eco_boundary.tcl`), and routes the top anew, since
  its incremental route stopped on DRT-1231 in the third iteration of
  each attempt (`runs/top_route.rst`, section "Second ECO round").
- **Third ECO round** (`flow/srs_chest/10_eco_3.tcl`, the final stage's
  input now; run 10). It copies the next-state logic of a register clone
  that misses setup by over 50 ps and lies far from that logic beside the
  clone (`eco_cones.tcl`; one clone, 5 cells), re-estimates the nets that
  this changes, clears the west edge channel's two mouths of cells
  (`eco_mouths.tcl`; 1,089 cells moved out), repairs setup at a 40 ps
  margin and hold with the data inputs' minimum delays 20 ps earlier,
  since with two corners loaded the port budgets' reference reads 14.2 ps
  late at FF (`eco_boundary.tcl`), and routes anew: no marker after nine
  iterations (`runs/top_route.rst`, section "Third ECO round").
- **Fourth ECO round and route cleanup** (`flow/srs_chest/10_eco_4.tcl`,
  `10_eco_5.tcl`, run 11; not in the default chain). It hands leaf pins of
  a register over the fanout limit to its clone (`eco_fanout.tcl`), sizes
  the clock leaf drivers over 50 ps at TT to 1.5 times their drive, and
  repairs slew at a 25% margin before routing anew. Run 11 read 79 slew
  pins (151 on run 10), 61.7 ps of clock pin slew at TT (67.5 ps) and
  +3.6 ps setup on the final stage's report, but its route left 16
  markers, and the cleanup's incremental route of their nets stopped on
  DRT-1231 twice, so release 1.0 is made on run 10 (`runs/top_route.rst`,
  section "Fourth ECO round").
- **IR drop.** Sign-off's `ir` reads 1.50% on the workload; the final
  stage's own analysis now feeds the grid over the M9 pins as sign-off
  does, but charges OpenSTA's default activity at SS, and reads a local
  39.3% in the solver's corner of the north band (`runs/ir_drop.rst`).
- **Hand-off.** `make views` collects each level's GDS, LEF, Liberty at
  three corners (from constraints without driving cells), netlist, SPEF
  and constraints by mode; `doc/integration.rst` is the integrator's
  datasheet; `make netlist-latency` runs the top's workload bench with
  the tile's netlist in every tile.

The targets against the release run's figures are given in the
following table, kept as release 1.0 read them (release 1.0, commit 40c4509, unless a row names another
run).

| Target | Requirement | Release 1.0 | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | release 1.0 (tile route 3, f640b9a) |
| Tile, hold at SS / FF | slack >= 0 | +21.2 / +7.8 ps | release 1.0 |
| Tile, whole sign-off run | SIGNOFF PASS | FAIL under the release bars: 27 checks pass, `rtl` fails (tool row) | release 1.0 |
| Tile outline | at most 7,000 um2 | 6,995.6 um2 | release 1.0 |
| Top, setup at SS, routed and extracted | 904 ps, slack >= 0 | +9.7 ps (multiply-accumulate) | release 1.0 (run 10, 05f2aa9) |
| Top, hold at SS / FF | slack >= 0 | func +13.7 / +2.4 ps; shift +9.2 / +3.9 ps | release 1.0 |
| Top, whole sign-off run | SIGNOFF PASS | FAIL under the release bars: 27 checks pass; `clocks`, `electrical` and `levels` fail | release 1.0 |
| Top outline | at most 91,500 um2 | 91,486.6 um2 | release 1.0 |
| Top, detailed route | no markers | 0 markers (run 10's 9 iterations); `routing`, `lvs` and `drc` pass | run 10, 05f2aa9; release 1.0 |
| Top, global route | no overflow | 0 overflow on M2 to M7 (27.4%) | run 10, 05f2aa9 |
| Top slew | at most 320 ps | 151 pins over at SS, worst 553.0 ps | release 1.0 (`electrical`) |
| Clock pin slew | at most 60 ps at every corner | 67.5 ps at TT on 16 of 9,578 pins | release 1.0 (`clocks`) |
| Top clock tree, registers | within 30 ps of their mean (own check) | SS furthest 51.4 ps (skew 82.4 ps); FF 40.5 ps (66.0 ps) | clock tree check, release 1.0 |
| Top clock tree, tile clock pins | early by the tile's insertion delay, within 30 ps | SS worst 48.3 ps off (1 of 8 over); FF 42.2 ps (2 over) | clock tree check, release 1.0 |
| Top clock tree, register file clock pins | 50 ps early, within 30 ps | SS worst 35.1 ps off (2 of 32 over); FF 34.4 ps (4 over) | clock tree check, release 1.0 |
| Port time, six taps | 27,000 cycles with two lanes | 25,515 cycles (`bench_port_cycles`) | release 1.0 |
| Tile residual path | 7 cycles, every lane | 7 cycles | tile bench, 8bf6ed4; gate simulation in the tile's runs |
| Decision loop | at most 20 cycles | 17 cycles (STATUS.LOOP_COUNT) | top bench workload; on the synthesized netlists of both levels together, `make netlist-latency-synth`, 16601be |
| Estimates | bit-exact against the model | 19 vector ports bit-exact | top bench (`bench` passes in release 1.0) |
| SLVT share | at most 32% of cells | tile 22.9% (synthesized, own check), 17.3% routed; top 14.3% (routed) | release 1.0; tile route 3; run 10 final stage |
| Channels between tiles | at most 12 um | 11.988 um (222 sites) | top floorplan, 8df1768 |
| Fanout of registers | at most 16 leaf sinks after route | tile passes; top fails on `u_sequencer/rec_valid` at 17 | fanout check, release 1.0 |
| Scan shift, routed netlists | every chain shifts | 4 tile chains and 17 top chains pass | scan shift check, release 1.0 |
| Flat timing at the tiles' boundary | slack >= 0 | hold tile to top +16.5 ps (SS), +13.2 ps (FF); top to tile +95.7 / +43.3 ps | flat timing check, release 1.0 |
| Static IR drop | at most 3% per rail | tile 0.34%; top 1.52% on VDD, 1.10% on VSS on the workload | release 1.0 |
| Power on the workload | reported | top 221.9 mW at TT (tiles 12.19 mW each; register files at their Liberty's power, not the 1.5 mW of the specification) | release 1.0 |
| Top synthesized cells | at most 54,000 (1.5 x 36,000) | 50,886 | release 1.0 (`size`) |
| Cells | about 226,000 placed | 8 x 31,149 (tile) + top 67,741 (routed, no fill) = 316,933; by unit in the plan, section "Units and sizes" (sign-off 5's counts) | tile route 3, run 10 final stage |
| Branch and line coverage | 90% | tile 100% / 100%; top 99.5% lines, 98.9% branches | release 1.0 (`coverage`) |

Closed: the specification and the RTL with its changes after the
freeze, the reference model and its vectors, both benches with the
latency checks and every review case, mutants and coverage on both
levels, the constraints of both levels in both modes, the crossings of
the top, the top under its size limit, scan stitched and shifted at both
levels on the routed netlists, both levels through routing, GDS and
views, the tile's whole sign-off run but its tool row, the top's setup
and hold in both modes at every corner, its detailed route, LVS and DRC,
the top's port budgets, the boundary in flat timing, IR drop and power,
the goals of the lock (port time and both outlines), repeatable stages,
`make signoff` and `make release` as one command each with the
project's own checks, and release 1.0.

Open now:

- **The top's new layout (run 16)** stands at `10_repair`: its back end
  has not routed anew, swapped threshold voltages, or reached a final
  stage, views or a sign-off run (`runs/top_route.rst`, section "Run
  16").
- **The top's hand-off views with the derate** come with run 16's final
  layout. On the interim layout the register port's arcs read 0.7 to
  1.1 ps off in one direction, and `cfg_req`'s setup arc up to 0.9 ps
  short, a miss that the comparison lists; the shift lies in the
  `clk_cfg` clock's own arrival at the pins its port drives, and its
  cause was not read to the end. The datasheet gives 1 ps as the chip's
  margin there.
- **Release 1.0's views** carry no derate and read short of sign-off; the
  datasheet gives the margins that a chip timed with them must add
  (`doc/integration.rst`, section 13).
- **Flat timing** has not run on a top that reads the derated tile views.

Open after sign-off 8, each with its figure and attempts in
`signoff/pending` (release 1.0's open items and figures are in
`doc/release.rst`):

- **The top's slew**: 3 pins over 320 ps at every corner on sign-off 8
  (151 on release 1.0), worst `wire20409/A` at 498.7 ps at SS, the far
  ends of the north row's test_mode chain down the channels. Mended in
  run 13 (142.9 ps); runs 13 and 14 each left a marker and a few pins
  of their own; run 15 passes `electrical` and `routing` in a partial
  sign-off run (its pending row is gone), but no whole sign-off run has
  judged it.
- **Tile scan inputs without a slew limit**: the tile's Liberty gives
  its inputs no slew limit, so no check judges them; on run 13 four
  scan inputs of `u_tile_4` and `u_tile_5` read 538 to 701 ps at SS.
  Run 12 (sign-off 8) reads them at 527 to 716 ps on its own
  extraction. `10_eco_9` splits their nets.
- **The top's routed clock tree** in the own check: registers 57.4 ps
  from their mean at SS and 34.4 ps at FF, one tile lead 51.0 ps off.
  The gated branches come early by more at FF than delay buffers can
  mend, so the tree itself must change (review row C1).
- **The tile's `rtl` check**, whose random runs appear to start each
  register clone apart from its original (a `tool:` row, tried again at
  7dbed80, in sign-off 8, at 1d4d09a and at 350d344, always the same 179
  differences). `scripts/check_clones.tcl` stands in and passes on both
  levels. The top's `levels` follows it.
- **The incremental ECO route** (finding F6) still stops on DRT-1231, so
  each ECO round that needs new wires routes the whole top anew; the last
  setup and hold misses are now mended without a route
  (`10_eco_6`).
- **The ECO stage's own repair** (`10_eco.tcl`) still times the nets it
  changes without wire; the later rounds repair its output again.
- **Estimates against extraction** (finding F5): the fit is not in the
  flow; the fifth round repairs slew on the global route estimate with a
  40% margin that covers its bias.
- **The west edge channel's mouth keep-outs** stand in an ECO step
  (`eco_mouths.tcl`), not in the floorplan.
- **Release 1.1**: the release run on run 12 (`make release` on a fresh
  clone of commit 12c311d, 10:35 UTC on 27 December 2026) was stopped in
  the top's sign-off run, to leave memory to `10_eco_9`'s route. Its
  tile run had ended `SIGNOFF FAIL srs_tile: 26 passed; failed: rtl`,
  with `lock` not applicable because that clone stood where the lock
  cannot be compared; a release clone must stand beside it. So the
  hand-off record (`doc/release.rst`) and the integration datasheet's
  figures are still release 1.0's (run 10).

Closed since release 1.0: register clock pin slew (sign-off's `clocks`
passes), the top's register fanout, the own check's cloned-gate fault
(it now makes its own copied gate), and setup and hold at every corner
on the new route.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds LANES and every width and latency |
| `model/` | bit-exact Python reference model, table and vector generator, self-test |
| `tests/cases/` | vectors written by the model (generated, with their generator) |
| `tb/` | tile and top testbenches, the SRAM model, own check benches |
| `flow/` | synthesis settings for ORFS, SDC by level, the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks (floorplan and scan, fanout, scan shift, four-state, clock tree, clock slew, congestion, flat timing, clones, multiply-accumulate unit bench), CI |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |

## Tools

The project needs the machine's installed tools and nothing else: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy.

## Test command

    bash .ci/run

which runs `make ci`: the reference model's self-test, the
multiply-accumulate unit bench and its planted fault, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile flow through
detailed placement with the floorplan and scan check, top synthesis, the
top floorplan check, and `signoff run --early` on both levels. It passes
with an empty HOME.

`make signoff` builds both levels to GDS and views (`tile-final`,
`tile-views`, `top-final`, `top-views`), then runs `signoff run` on both
configurations in one lane and every own check, each with its bad input
(`checks-bad-inputs`, `check-bad-inputs-2`), in turn in a second lane
beside it, into `build/signoff_run/summary.txt`. `make signoff-top
SIGNOFF_FLAGS=--record` renews the top's figures in `runs/signoff.csv`
(the command takes `--record` and `--release` only in separate runs).
The top's back end runs these stages between the first detailed route
(`10_drt`) and the final stage, each on the previous one's database:
`10_repair` (`make top-repair`: every repair of the earlier ECO rounds
in one pass on the first route's extraction), `10_reroute` (`make
top-reroute`: the top routed anew, slew repaired on its global route at
a 40% margin), `10_vt` (`make top-vt`: setup and hold mended by swapping
cells to another threshold voltage of the same size and pin shapes, no
wire changed) and `10_hold` (`make top-hold`: five capture-side swaps
for the hold misses that `10_vt` leaves, no wire changed). The final
stage takes `10_hold` by default; `TOP_ROUTED=10_vt` (or `10_reroute`,
`10_drt`) makes it take another database (where the final stage already
stands, make's date test keeps it, so `make TOP_ROUTED=10_vt -W
build/srs_chest/10_vt.odb top-final` is needed there; a clean checkout
redoes it by the stage's content stamp). The ECO rounds' stages
(`flow/srs_chest/10_eco*.tcl`) stay in the tree; their rules are those
of commit 0ae3ea4, where `make top-eco-8` builds run 15 and
`TOP_ROUTED=10_eco_6` run 12 (the layout of sign-off 8), and release 1.0
is on `10_eco_3` at commit 40c4509. `make
release` is `make signoff` with the release bars (`signoff run
--release` on both levels) into `build/release_run`. `make views`
collects the hand-off views of both levels after `make signoff` (after
`make release` with `SIGNOFF_RUNS=build/release_run`), and `make netlist-latency` (or
`netlist-latency-synth`) runs the top's workload bench with the tile's
netlist in every tile. Other targets: `make tile-place`, `make
top-place`, `make checks`, `make check-flat`, `make check-clock`.
Build products go to `build/`, which is not committed; a stage is redone
only when the content of its inputs changes.
