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

![The routed top of sign-off 7 (run 10: run 7's route of commit 9527022 through the ECO stage of commit 2523844, the second ECO round of commit 3fe4e4d and the third of commit 05f2aa9), drawn from its GDS by `flow/srs_chest/image.py`: two rows of four tiles with the M7 grid over them, each register file pair in the channel west of its tile, the north band with the solver and the south band with the sequencer](doc/images/srs_chest.png)

![The routed tile (run tile route 3, f640b9a; rebuilt unchanged since), drawn from its GDS by `flow/srs_tile/image.py`](doc/images/srs_tile.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration datasheet is `doc/integration.rst`,
and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**, and release 1.0 has not been made. The
latest runs are sign-off 7, the record runs of both levels on a fresh
clone of commit 79d6410 (`runs/top_signoff.rst`, section "Sign-off 7";
figures in `runs/signoff.csv`):

    SIGNOFF OPEN srs_tile (not signed off): 25 passed; open: rtl
    SIGNOFF OPEN srs_chest (not signed off): 25 passed; open: clocks, electrical, levels

The tile is open only on `rtl`, a fault of the command's random runs that
stands as a `tool:` row (tried again alone at commit ed0b35d, same 179
differences). The top's layout is run 10: run 7's route (commit 9527022)
through the ECO stage of commit 2523844, the second ECO round of commit
3fe4e4d and the third ECO round of commit 05f2aa9. The third round copied
the next-state logic of the `rec_valid` register clone beside it (the
clone sat in the north band, its logic in the south band, and sign-off
6's -216.2 ps path crossed the die twice), cleared the west edge
channel's two mouths of cells as the floorplan does at the other six,
took the data inputs' hold 20 ps earlier in its repair, and routed the
top anew with no marker. Setup (+9.7 ps at SS), hold (+2.4 ps at FF),
routing, LVS and DRC now pass. The top stays open on slew (151 pins over
at SS, on wire buffers of long nets), register clock pin slew at TT
(67.5 ps on 16 pins against 60 ps), and on `levels`, which follows the
tile. Of the own checks, the routed clock tree check fails (registers
51.4 ps from their mean at SS), and the fanout check fails on the one
register whose clone's logic the third round copied (17 leaf sinks
against 16). The clone check now judges a copied next-state logic cell
by cell and passes (a planted fault in the copy fails it). Every open
item is in `signoff/pending` and listed below.

`signoff run --release` refuses `--record` in the same run, so the
release run that `make signoff SIGNOFF_FLAGS="--release --record"` was
meant to be stopped at once on both levels; the record runs were made
apart, and the release run is the next step (`doc/release.rst` is not
written yet).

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
- **IR drop.** Sign-off's `ir` reads 1.50% on the workload; the final
  stage's own analysis now feeds the grid over the M9 pins as sign-off
  does, but charges OpenSTA's default activity at SS, and reads a local
  39.3% in the solver's corner of the north band (`runs/ir_drop.rst`).
- **Hand-off.** `make views` collects each level's GDS, LEF, Liberty at
  three corners (from constraints without driving cells), netlist, SPEF
  and constraints by mode; `doc/integration.rst` is the integrator's
  datasheet; `make netlist-latency` runs the top's workload bench with
  the tile's netlist in every tile.

The targets against measured results are given in the following table.
Each figure names the run and the commit of its inputs.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | tile sign-off, f640b9a (again at 886c608) |
| Tile, hold at FF, routed and extracted | slack >= 0 | +7.8 ps | tile sign-off, f640b9a (again at 886c608) |
| Tile, whole sign-off run | SIGNOFF PASS | OPEN: 25 checks pass, `rtl` open (tool row) | tile sign-off 7, record run at 79d6410 (tile inputs of 886c608) |
| Tile outline | at most 7,000 um2 | 6,995.6 um2 | tile sign-off, 886c608 |
| Top, setup at SS, routed and extracted | 904 ps, slack >= 0 | +9.7 ps (multiply-accumulate); output setup +88.1 ps | top sign-off 7, run 10 (third ECO round of 05f2aa9), record run at 79d6410 |
| Top, hold at SS / TT / FF | slack >= 0 | func +13.7 / +10.9 / +2.4 ps; shift +9.2 ps (SS) / +3.9 ps (FF) | top sign-off 7 |
| Top, whole sign-off run | SIGNOFF PASS | OPEN: 25 checks pass; clocks, electrical and levels open, each on a pending row | top sign-off 7, record run at 79d6410 (`runs/top_signoff.rst`) |
| Top outline | at most 91,500 um2 | 91,487 um2 | top sign-off 7 |
| Top, detailed route | no markers | 0 markers after the third ECO round's 9 iterations; sign-off's routing, LVS (0 shorts, 0 opens) and DRC (258 rules) pass | top run 10, 05f2aa9; top sign-off 7 |
| Top, global route | no overflow | 0 overflow on M2 to M7 (27.4%) | top run 10, 05f2aa9 |
| Top clock tree, registers | within 30 ps of their mean (own check) | SS furthest 51.4 ps, skew 82.4 ps; FF 40.5 ps, 66.0 ps (52.7 and 42.4 ps in sign-off 6) | clock tree check, sign-off 7 |
| Top clock tree, tile clock pins | early by the tile's insertion delay, within 30 ps | SS worst 48.3 ps off (1 of 8 over); FF 42.2 ps (2 over) | clock tree check, sign-off 7 |
| Top clock tree, register file clock pins | 50 ps early, within 30 ps | SS worst 35.1 ps off (2 of 32 over); FF 34.4 ps (4 over) | clock tree check, sign-off 7 |
| Clock pin slew | at most 60 ps at every corner | 67.5 ps at TT on 16 of 9,578 pins (69.1 ps on 4 in sign-off 6) | top sign-off 7 (`clocks`) |
| Port time, six taps | 27,000 cycles with two lanes | 25,515 cycles (`bench_port_cycles`, goal passed) | top sign-off 7, 79d6410 |
| Tile residual path | 7 cycles, every lane | 7 cycles | tile bench, 8bf6ed4; gate simulation in tile sign-off |
| Decision loop | at most 20 cycles | 17 cycles (STATUS.LOOP_COUNT) | top bench workload; on the synthesized netlists of both levels together, `make netlist-latency-synth`, 16601be |
| Estimates | bit-exact against the model | 19 vector ports bit-exact | top bench in sign-off 4, 07ab003 |
| SLVT share | at most 32% of cells | tile 17.3% (routed), 22.9% (synthesized, own check); top 14.3% (routed) | tile route 3, run 10 final stage |
| Channels between tiles | at most 12 um | 11.988 um (222 sites) | top floorplan, 8df1768 |
| Fanout of registers | at most 16 leaf sinks after route | tile passes; top fails on one register, `u_sequencer/rec_valid` at 17 (the third ECO round's copied logic reads it) | fanout check, sign-off 7 |
| Scan shift, routed netlists | every chain shifts | 4 tile chains and 17 top chains pass | scan shift check, sign-off 7 |
| Static IR drop | at most 3% per rail | tile passes; top 1.52% on VDD, 1.10% on VSS on the workload | tile sign-off; top sign-off 7 |
| Power on the workload | reported | top 221.9 mW at TT (tiles 12.19 mW each; register files at their Liberty's power, not the 1.5 mW of the specification) | top sign-off 7 |
| Top synthesized cells | at most 54,000 (1.5 x 36,000) | 50,886 | top sign-off 4 (`size`) |
| Cells | about 226,000 placed | 8 x 31,149 (tile) + top 67,741 (routed, no fill) = 316,933; by unit in the plan, section "Units and sizes" (sign-off 5's counts) | tile route 3, run 10 final stage |
| Branch and line coverage | 90% | tile and top pass | sign-off 4 and the tile's run |

Closed so far: the specification and the RTL with its changes after the
freeze, the reference model and its vectors, both benches with the
latency checks and every review case, mutants and coverage on both levels,
the constraints of both levels in both modes, the crossings of the top,
the top under its size limit, scan stitched and shifted at both levels on
the routed netlists, both levels through routing, GDS and views, the
tile's whole sign-off run but its tool row, the top's setup and hold in
both modes at every corner, its detailed route, LVS and DRC (sign-off 7),
the top's port budgets, the boundary hold and setup in flat timing, IR
drop and power, the goals of the lock (port time and both outlines),
repeatable stages, and `make signoff` as one command with the project's
own checks.

Open, each with its figure in `signoff/pending`:

- **The top's slew** (sign-off 7): 151 pins over 320 ps at SS (147 at
  TT, 215 at FF), the worst on the wire buffers inside `u_ram_a_7`
  (553.0 ps). The third round's slew repair worked on the second round's
  extraction, and its new route left more pins over than the second
  round's (40), for a cause not traced.
- **Register clock pin slew at TT**: 67.5 ps on 16 of 9,578 pins against
  60 ps. Each ECO round sizes up the leaf drivers of the nets over 55 ps
  on its input route, and each new route moves the widest elsewhere.
- **The top's routed clock tree** in the own check: registers 51.4 ps
  from their mean at SS and 40.5 ps at FF, tile leads up to 48.3 ps
  off. The gated branches come early by more at FF than delay buffers
  can mend, so the tree itself must change (review row C1).
- **The third round's copied logic** reads the original `rec_valid`
  register, which now drives 17 leaf sinks (16 allowed) in the own fanout
  check. The copy should read the clone's own output, or the clone take
  one of the original's solver sinks. Sign-off's `rtl` check and the own
  clone check pass on the netlist.
- **The ECO stage's own repair** (`10_eco.tcl`) still times the nets it
  changes without wire; the later rounds repair its output again.
- **Estimates against extraction** (finding F5): the fit is not in the
  flow, since run 8 with it read the clock tree at global route far
  slower than run 7, for a cause not yet found.
- **The west edge channel's mouth keep-outs** stand in an ECO step
  (`eco_mouths.tcl`), not in the floorplan, where run 8 tried them.
- **The tile's `rtl` check**, whose random runs appear to start each
  register clone apart from its original (a `tool:` row).
  `scripts/check_clones.tcl` stands in and passes on the tile.
- **Release 1.0**: `signoff run --release` has not run; the record runs
  of sign-off 7 came first, since the command will not record and
  release in one run. `doc/release.rst` is not written.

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
The top's final chain runs three ECO stages between the detailed route
and the final stage, each on the previous one's routed database: the ECO
stage (`make top-eco`: clock balance, slew, setup and hold repair on
extracted parasitics, a new route of every net), the second round (`make
top-eco-2`: placement estimates on the nets the repair changes, hold
margins at the tiles' boundary, a new route) and the third round (`make
top-eco-3`: far clones' logic copied beside them, the west edge
channel's mouths cleared, input hold margin, a new route).
`TOP_ROUTED=10_eco_2` (or `10_eco`, `10_drt`) makes the final stage take
an earlier database. `make views` collects the hand-off views of both
levels after `make signoff`, and `make netlist-latency` (or
`netlist-latency-synth`) runs the top's workload bench with the tile's
netlist in every tile. Other targets: `make tile-place`, `make
top-place`, `make checks`, `make check-flat`, `make check-clock`.
Build products go to `build/`, which is not committed; a stage is redone
only when the content of its inputs changes.
