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

![The top of run 16 (the layout of sign-off 9, commit 7536285's flow), drawn from its GDS by `flow/srs_chest/image.py`: two rows of four tiles with the M7 grid over them, each register file pair in the channel west of its tile, the north band with the solver and the south band with the sequencer](doc/images/srs_chest.png)

![The routed tile (run tile route 3, f640b9a; rebuilt unchanged since), drawn from its GDS by `flow/srs_tile/image.py`](doc/images/srs_tile.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration datasheet is `doc/integration.rst`,
the release record is `doc/release.rst`, and the design review table is
`doc/design_review.rst`.

## Now: sign-off 9 (run 16)

**The design is not signed off.** These figures are sign-off 9's: the
record run `make signoff SIGNOFF_FLAGS=--record` on run 16 at commit
7536285's flow (15:54 to 16:38 UTC on 28 December 2026;
`runs/top_signoff.rst`, section "Sign-off 9"):

    SIGNOFF OPEN srs_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile is open only on `rtl`, a fault of the command's random runs (a
`tool:` row in `signoff/pending`, tried again in this run with the same
179 differences), and the top's `levels` follows it. The top fails only
on `electrical`: 8 pins over the 320 ps slew limit at SS (6 at TT and
FF), all on the `test_mode` port's net, the worst at 500.2 ps. Setup
and hold in both modes at every corner, clock pin slew, routing, LVS,
DRC, IR drop, power, gate simulation, equivalence and the netlist's
proof against the RTL pass. The slew item is listed in
`signoff/pending` now, after the run. Of the own checks only the
routed clock tree check fails.

**Run 16** is the top laid out anew on the tile's derated views, with a
back end of four stages after the first detailed route (`10_drt`):
`10_repair` (every repair of the earlier ECO rounds in one pass on the
first route's extraction), `10_reroute` (a new route: no overflow, 0
markers after twelve iterations), `10_vt` (163 threshold voltage swaps,
no wire changed) and `10_hold` (five capture-side swaps, no wire changed,
for the three hold endpoints that `10_vt` left at FF); record in
`runs/top_route.rst`, section "Run 16". The final stage gives each port's
net its port's name before it writes the netlist: `10_repair` renames
the nets it changes, and the first final netlist of run 16 left four
input ports unconnected, which a sign-off run on it showed
(`runs/top_signoff.rst`, section "Run 16: the first final netlist").

**The slew miss.** `10_repair` copies a far register clone's next-state
logic beside it (`flow/srs_chest/eco_cones.tcl`) and connects each
copy's inputs to the source net behind any buffers. For `test_mode` that
is the port's own net, so the port drives a wire from the south edge to
the middle of the die. The mend (stop at the last buffer, or a
repeater) changes wires, so it needs a new route; it is not made.

**Views.** The views stage of both levels adds sign-off's derate to
every arc of the model that `write_timing_model` writes
(`scripts/views_derate.tcl`, `scripts/liberty_derate.py`): the ports
switch with the transitions of the constraints' driving cells, each
setup and hold arc takes the slack that the constraints' derates take
from its worst path, and each clock to output table moves to the latest
derated arrival at the constraints' load. `scripts/liberty_ports.py`
sets each level's views against its sign-off run and fails on an arc
short by over 0.5 ps:

| Views | Result | Record |
|---|---|---|
| tile (tile route 3's layout, rebuilt at a123df4) | `LIBERTY_PORTS PASS`, 44 arcs, each within 0.3 ps | `runs/liberty_ports.rst`, section 4 |
| top (run 16, against sign-off 9) | `LIBERTY_PORTS PASS`, 65 arcs, none short by over 0.5 ps (largest 0.4 ps), 13 not compared | `runs/liberty_ports.rst`, section 6 |

Arcs for which sign-off lists no path of their own are named there, with
the reason, and not compared. A Liberty arc holds one delay for the
latest and the earliest path, so the top's constraints give the srs_tile
cell no late derate and an early one of 0.95 / 1.05, and the datasheet
asks the same of a chip for the macro's cell (`doc/integration.rst`,
section "Hand-off files"). The earlier ECO rounds repaired hold into
the tiles with 40 ps more uncertainty at their clock pins, for views
without the derate (`flow/srs_chest/eco_boundary.tcl`); `10_repair`
gives those pins the constraints' 8 ps alone. Release 1.0's views,
the hand-off of the last release, carry no derate; the datasheet gives
the margins a chip adds with them.

The targets against sign-off 9's figures:

| Target | Requirement | Sign-off 9 | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | sign-off 9 (tile route 3, f640b9a; rebuilt at a123df4) |
| Tile, hold at SS / FF | slack >= 0 | +21.2 / +7.8 ps | sign-off 9 |
| Tile, whole sign-off run | SIGNOFF PASS | OPEN: 26 checks pass, `rtl` open (tool row) | sign-off 9 |
| Tile outline | at most 7,000 um2 | 6,995.6 um2 | sign-off 9 |
| Top, setup at SS, routed and extracted | 904 ps, slack >= 0 | +10.0 ps (TT +138.6, FF +188.5) | sign-off 9 (run 16, 7536285) |
| Top, hold at SS / TT / FF | slack >= 0 | func and shift +6.5 / +5.6 / +2.2 ps | sign-off 9 |
| Top, whole sign-off run | SIGNOFF PASS | FAIL: 27 checks pass; `electrical` fails, `levels` open | sign-off 9 |
| Top outline | at most 91,500 um2 | 91,486.6 um2 | sign-off 9 |
| Top, detailed route | no markers | 0 markers (`10_reroute`'s 12 iterations); `routing`, `lvs` and `drc` pass | run 16; sign-off 9 |
| Top, global route | no overflow | 0 overflow on M2 to M7 (27.5%) | run 16 (`10_reroute`) |
| Top slew | at most 320 ps | 8 pins over at SS, 6 at TT and FF, worst 500.2 ps at SS, all on `test_mode`'s port net | sign-off 9 (`electrical`) |
| Clock pin slew | at most 60 ps at every corner | passes (54.3 ps widest, TT) | sign-off 9 (`clocks`) |
| Top clock tree, registers | within 30 ps of their mean (own check) | SS furthest 61.5 ps (skew 88.5 ps); FF 41.2 ps (62.8 ps) | clock tree check, sign-off 9 |
| Top clock tree, tile clock pins | early by the tile's insertion delay, within 30 ps | SS worst 42.5 ps off (1 of 8 over); FF 39.1 ps (2 over) | clock tree check, sign-off 9 |
| Top clock tree, register file clock pins | 50 ps early, within 30 ps | SS worst 29.4 ps off (none over); FF 31.6 ps (6 of 32 over) | clock tree check, sign-off 9 |
| Port time, six taps | 27,000 cycles with two lanes | 25,515 cycles (`bench_port_cycles`) | sign-off 9 |
| Top, IR drop / power on the workload | at most 3% per rail; reported | 1.48% on VDD, 1.08% on VSS; 222.0 mW at TT | sign-off 9 (`ir`, `power`) |
| Fanout of registers | at most 16 leaf sinks after route | both levels pass | fanout check, sign-off 9 |
| Scan shift, routed netlists | every chain shifts | passes on both levels | scan shift check, sign-off 9 |
| Flat timing at the tiles' boundary | slack >= 0 | passes | flat timing check, sign-off 9 |
| Liberty views against sign-off | no arc short | both levels pass (0.5 ps tolerance) | `scripts/liberty_ports.py` on sign-off 9 and on the tile's rebuild |
| Cells | about 226,000 placed | 8 x 31,149 (tile) + top 67,398 (routed, no fill) = 316,590 | tile route 3, sign-off 9 (`placed_cells`) |

Rows that release 1.0 judged and sign-off 9 did not move (residual
path, decision loop, estimates against the model, SLVT share, channels,
coverage, synthesized cells) stand in the release table below.

Closed: the specification and the RTL with its changes after the
freeze, the reference model and its vectors, both benches with the
latency checks and every review case, mutants and coverage on both
levels, the constraints of both levels in both modes, the crossings of
the top, the top under its size limit, scan stitched and shifted at both
levels on the routed netlists, both levels through routing, GDS and
views, views that carry sign-off's derate on both levels, the tile's
whole sign-off run but its tool row, the top's setup and hold in both
modes at every corner, its detailed route, LVS and DRC, clock pin slew,
the top's port budgets, the boundary in flat timing, IR drop and power,
the goals of the lock (port time and both outlines), repeatable stages,
`make signoff` and `make release` as one command each with the
project's own checks, and release 1.0.

Open (the first four with their rows in `signoff/pending`):

- **The top's slew**: 8 pins over 320 ps on the `test_mode` port's net
  (above). Needs a change of `eco_cones.tcl` and a new route; a trial of
  both routed to 0 markers but left setup at -89.8 ps at SS on a repair
  buffer's wire, so it was not taken (`runs/top_route.rst`, section
  "Trial after sign-off 9").
- **The top's routed clock tree** in the own check: registers 61.5 ps
  from their mean at SS and 41.2 ps at FF, tile and register file leads
  up to 42.5 ps off. The gated branches come early by more at FF than
  delay buffers can mend, so the tree itself must change (review row
  C1).
- **The tile's `rtl` check**, whose random runs appear to start each
  register clone apart from its original (a `tool:` row, tried again in
  sign-off 9, always the same 179 differences).
  `scripts/check_clones.tcl` stands in and passes on both levels. The
  top's `levels` follows it.
- **Release 1.0's views** carry no derate and read short of sign-off
  until a release carries the new views; the datasheet gives the margins
  a chip adds with them.
- **Tile scan inputs without a slew limit**: the tile's Liberty gives its
  inputs no slew limit, so no check judges them (run 13 read four of
  them at 538 to 701 ps at SS); not read on run 16.
- **The incremental ECO route** (finding F6) still fails on this top:
  `10_hold`'s first version routed 16 hold buffers on the kept wires and
  ended with 2,578 markers, so the last hold misses were mended by
  swaps, and a wire change needs a new route of the whole top.
- **Estimates against extraction** (finding F5): the fit is not in the
  flow; the new route's slew is repaired on the global route estimate
  with a 40% margin that covers its bias.
- **The west edge channel's mouth keep-outs** stand in an ECO step
  (`eco_mouths.tcl`), not in the floorplan.
- **Release 1.1**: no release run has judged run 16, so the hand-off
  record (`doc/release.rst`) and the integration datasheet's figures are
  still release 1.0's (run 10).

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
