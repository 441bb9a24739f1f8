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

![The routed top (run 5's route after the ECO stage, 530d3ef), drawn from its GDS by `flow/srs_chest/image.py`: two rows of four tiles with the M7 grid over them, each register file pair in the channel west of its tile, the north band with the solver and the south band with the sequencer](doc/images/srs_chest.png)

![The routed tile (run tile route 3, f640b9a), drawn from its GDS by `flow/srs_tile/image.py`](doc/images/srs_tile.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
after the RTL freeze (commit 8bf6ed4) and routed to GDS with views. The
tile's whole sign-off run is OPEN, with every check passed but one, which
is a fault of the command's random runs and stands as a `tool:` row. The
top is run 5's route (commit 27871ef) after the ECO stage (commit
530d3ef): repair with extracted parasitics, then the repaired placement
routed anew. Its third whole sign-off run, the first made by `make
signoff` as one command, passes 21 checks; its open items are timing
(setup -189.3 ps at SS on 44 endpoints, hold -10.2 ps at FF), slew on
long wires (78 pins at SS), the 45 markers that the route left beside the
mouth between tiles 1 and 2 (11 LVS shorts, 8 DRC markers), and the
clocks check, whose clock pin slew at TT is 66.9 ps against 60 on 10
pins. Every open item is in `signoff/pending` and listed below.

Two RTL changes follow the freeze, for sign-off 3's two worst setup
paths. Each write port now has a fill stage (commit 3d2ed9c), so the fill
latency is 4 cycles and `s_axis_tready` is low for the 128 cycles
U + 5 to U + 132 of each update pass with two lanes. The record clock
gate takes its enable from a register (commit 67528e5). The top bench passes all its runs on commit 04e932f
with the same port time, and the top synthesizes to 50,749 cells there.
No layout has been built from these changes, so every layout figure
below is of the frozen RTL.

The machine was replaced after sign-off 3, and its build folder with it.
`make` rebuilt both levels from the committed files: the tile came out as
before (its whole run again OPEN with 26 checks passed, setup +27.9 ps,
hold +7.8 ps), and the top's placement and clock tree stages too, but
the top's global route stage differed from run 5's by one hold buffer
in its first repair and more after it, so the rebuilt top is a new
layout (177 markers after its detailed route). Its ECO stage was killed
for memory while a trial ran beside it, and its second start was still
routing at the end of the session, so the rebuilt top has no final
stage or sign-off; sign-off 3's figures below stand for run 5's layout
(`runs/top_route.rst`).

The targets against measured results are given in the following table.
Each figure names the run and the commit of its inputs.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | tile sign-off, f640b9a |
| Tile, hold at FF, routed and extracted | slack >= 0 | +7.8 ps | tile sign-off, f640b9a |
| Tile, whole sign-off run | SIGNOFF PASS | OPEN: 26 checks pass (25 before the rebuild), `rtl` open (tool row) | tile sign-off, f640b9a; tile rebuild, 0bc67cf |
| Top, setup at SS, routed and extracted | 904 ps, slack >= 0 | -189.3 ps (44 of 20,338 endpoints, TNS -1.29 ns); TT -11.9 ps (1 endpoint) | top sign-off 3, 530d3ef |
| Top, hold at SS / FF, routed and extracted | slack >= 0 | -6.2 ps (9 endpoints) / -10.2 ps (40 endpoints), func and shift alike; the scan input ports' shift hold is met | top sign-off 3, 530d3ef |
| Top, whole sign-off run | SIGNOFF PASS | FAIL: 21 checks pass; clocks failed on clock pin slew at TT (66.9 ps against 60 on 10 pins, pending); routing, drc, lvs, slack, electrical, levels and goals open (pending) | top sign-off 3, 530d3ef (`runs/top_signoff.rst`) |
| Top, detailed route | no markers | 45 markers after 13 iterations (138 in run 5, 2,046 in run 4), 40 of them beside the mouth between tiles 1 and 2 | top ECO, 530d3ef |
| Top, global route | no overflow | 0 overflow on M2 to M7, in run 5's stage and in the ECO stage's route | top route 5, 27871ef; top ECO, 530d3ef |
| Top clock tree, registers | within 30 ps of their mean (own check) | SS: furthest 150.1 ps, skew 212.2 ps; FF: 107.0 ps, 158.1 ps | clock tree check, top after the ECO, 530d3ef |
| Top clock tree, tile clock pins | early by the tile's insertion delay, within 30 ps | SS worst 27.4 ps off (pass); FF 31.5 ps (1 of 8 over) | clock tree check, top after the ECO, 530d3ef |
| Top clock tree, register file clock pins | 50 ps early, within 30 ps | SS worst 42.8 ps off (4 of 32 over); FF 54.6 ps (4 over) | clock tree check, top after the ECO, 530d3ef |
| Port time, six taps | 27,000 cycles with two lanes (14,000 with four) | 25,515 cycles (12,843 with four) | bench workload, 8bf6ed4; two lanes again 25,515, 04e932f |
| Tile residual path | 7 cycles, every lane | 7 cycles | tile bench, 8bf6ed4 |
| Decision loop | at most 20 cycles | 17 cycles (STATUS.LOOP_COUNT) | top bench workload, 8bf6ed4 |
| Estimates | bit-exact against the model | 19 vector ports bit-exact | top bench, 8bf6ed4 and 04e932f |
| SLVT share | at most 32% of cells | tile 17.3%, top 18.1% (routed) | tile route 3 f640b9a, top sign-off 3 530d3ef |
| Tile starting utilization | 58% | 58.6% | tile floorplan, f640b9a |
| Channels between tiles | at most 12 um | 11.988 um (222 sites) | top floorplan, 8df1768 |
| Fanout of registers | at most 16 leaf sinks after route | tile 0 of 4,188 over; top 0 of 8,267 over (worst 16); passed again on the top after the ECO stage | fanout check, f640b9a and 27871ef; `make signoff`, 530d3ef |
| Scan shift, routed netlists | every chain shifts | 4 tile chains and 17 top chains pass | scan shift check, 27871ef; `make signoff`, 530d3ef |
| Static IR drop | at most 3% per rail | tile and top pass `ir` | tile sign-off f640b9a, top sign-off 676bdf5 |
| Top synthesized cells | at most 54,000 (1.5 x 36,000) | 50,749 (49,533 at b058160) | top synthesis, 04e932f |
| Cells | about 226,000 placed | 8 x 31,149 (tile) + top 64,070 (routed) = 313,262 | tile route 3, top sign-off 3 530d3ef |
| Branch and line coverage | 90% | tile and top pass, tile with one written exclusion | CI, d076759 |

Closed at this milestone: the specification and the RTL freeze, the
reference model and its vectors, the full RTL at LANES = 2, both benches
with the latency checks and every review case, mutants and coverage on
both levels in CI, the constraints of both levels in both modes, the
crossings of the top, the top under its size limit, scan stitched and
shifted at both levels on the routed netlists, both levels through
routing, GDS and views, the tile's whole sign-off run, the top's first
whole sign-off run, fanout after route at both levels, the ECO stage
with extracted parasitics in the top's final chain, and `make signoff`
as one command, with the project's own checks.

Open, each with its figure in `signoff/pending`:

- **The top's timing and slew** (sign-off 3): setup -189.3 ps at SS on
  44 endpoints, worst on the enable of the clock gate that the clock tree
  stage cloned far from its enable's source. The ECO's repair had brought
  it to -20 ps on run 5's wires, and the new route of the repaired
  placement took that back. On the rebuilt route the cloned gate's clock
  pin hangs on the macro tree and is clocked 179 ps before the register
  that launches its enable, and the repair stopped at -79.4 ps; next come the stream fill registers
  into the write ports' data registers (-109.7 ps) and the solver's
  multiply-accumulate (-84.9 ps). The RTL now registers the record
  gate's enable and stages the fill at each write port (commits 67528e5
  and 3d2ed9c), and no layout has been built from it yet. Hold -10.2 ps
  at FF (40 endpoints), func and shift alike. 78 pins over the slew limit at SS, worst 605 ps,
  on wire buffers of long nets. Flat timing: see `runs/top_signoff.rst`.
- **The top's detailed route**: the ECO stage's route left 45 markers
  after 13 iterations (11 LVS shorts, 8 DRC markers in the deck's
  windows), 40 of them just west of the keep-out at the mouth between
  tiles 1 and 2 (`runs/top_route.rst`).
- **The clocks check**: clock pin slew at TT of 66.9 ps against 60 ps on
  10 pins of the write ports' data registers, after the ECO stage routed
  the clock nets anew (run 5's own route passed it). The project's own
  clock slew check only reports clock path slew, because neither SDC
  sets a clock slew limit; sign-off judges the 60 ps at clock pins.
- **The top's register clock tree** in the own check: the furthest
  register is 150.1 ps from the mean at SS, and register file clock pins
  are up to 42.8 ps off their 50 ps lead at SS and 54.6 ps at FF (4 of 32
  over 30 ps each). The tree builder balances the gated write-port
  branches against the free tree coarsely (`runs/top_route.rst`, run 6).
- **The next run's changes** (wider keep-outs and two more at the west
  edge channel, tile pins to the tile's insertion delay, larger margins)
  were tried in run 6, which was stopped in its global route stage. Its
  second hold repair had not ended after 40 minutes with 20 ps of hold
  margin, nor after 20 minutes with 10 ps (`runs/top_route.rst`). They
  are not on the main line.
- **The tile's `rtl` check**, whose random runs appear to start each
  register clone apart from its original (a `tool:` row, tried again
  with signoff 1.6d). `scripts/check_clones.tcl` stands in and passes on
  the routed tile.
- **The locked throughput goal** of 14,000 cycles, which is the four-lane
  figure, against 25,515 measured with the two lanes that the sizing rule
  chose (the requirements allow 27,000 for two lanes).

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
`tile-views`, `top-final`, `top-views`), runs `signoff run` on both
configurations, and then every own check, each with its bad input
(`checks-bad-inputs`, `check-bad-inputs-2`), into
`build/signoff_run/summary.txt`. `make signoff-top SIGNOFF_FLAGS=--record`
renews the top's figures in `runs/signoff.csv`. The top's final chain
runs the ECO stage (`make top-eco`) between the detailed route and the
final stage: repair with extracted parasitics on the routed database,
then a new route of every signal net. `make top-eco-2` runs a second ECO
round, a trial outside the final chain whose route has not run yet (its
header says what has). Other targets: `make tile-place`, `make
top-place`, `make checks`, `make check-flat`, `make check-clock`.
Build products go to `build/`, which is not committed; a stage is redone
only when the content of its inputs changes.
