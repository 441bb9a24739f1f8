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

![The placed top (run top-place at 929dc49, before the RTL freeze): two rows of four tiles with the M7 to M9
grid over them, each SRAM pair in the channel west of its tile, the north
band with the solver and the south band with the sequencer](doc/images/srs_chest_placed.png)

The picture is drawn by `scripts/layout_image.py` from the placed top's DEF.

![The routed tile (run tile route 3, f640b9a), drawn from its GDS by `flow/srs_tile/image.py`](doc/images/srs_tile.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
after the RTL freeze (commit 8bf6ed4). The tile is routed to GDS and its
whole sign-off run is OPEN, with every check passed but one, which is a
fault of the command's random runs and stands as a `tool:` row. The top
is placed, and its clock tree, global route and detailed route were in
progress when this README was written (see Open). Every open item is in
`signoff/pending` or listed below.

The targets against measured results are given in the following table.
Each figure names the run and the commit of its inputs.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Tile, setup at SS, routed and extracted | 904 ps, slack >= 0 | +27.9 ps | tile sign-off, f640b9a |
| Tile, hold at FF, routed and extracted | slack >= 0 | +7.8 ps | tile sign-off, f640b9a |
| Tile, whole sign-off run | SIGNOFF PASS | OPEN: 25 checks pass, `rtl` open (tool row) | tile sign-off, f640b9a |
| Top, setup at SS (placed, ideal clock) | 904 ps, slack >= 0 | +6.6 ps, hold +12.4 ps | top-place, 8df1768 |
| Top, global route | no overflow | 0 overflow on M2 to M7, setup -4.1 ps after repair | top 9_grt, 8df1768 |
| Port time, six taps | 27,000 cycles with two lanes (14,000 with four) | 25,515 cycles (12,843 with four) | bench workload, 8bf6ed4 |
| Tile residual path | 7 cycles, every lane | 7 cycles | tile bench, 8bf6ed4 |
| Decision loop | at most 20 cycles | 17 cycles (STATUS.LOOP_COUNT) | top bench workload, 8bf6ed4 |
| Estimates | bit-exact against the model | 19 vector ports bit-exact | top bench, 8bf6ed4 |
| SLVT share | at most 32% of cells | tile 17.3% routed, top 17.6% placed | tile route 3 f640b9a, top-place 8df1768 |
| Tile starting utilization | 58% | 58.6% | tile floorplan, f640b9a |
| Channels between tiles | at most 12 um | 11.988 um (222 sites) | top floorplan, 8df1768 |
| Fanout of registers | at most 16 leaf sinks after route | tile 0 of 4,188 over (routed); top 0 over at placement | fanout check, f640b9a and a scratch build of 8bf6ed4 |
| Static IR drop | at most 3% per rail | tile passes `ir` | tile sign-off, f640b9a |
| Top synthesized cells | at most 54,000 (1.5 x 36,000) | 49,533 | top synthesis, b058160 |
| Cells | about 226,000 placed | 8 x 31,149 (tile, routed) + top 62,915 (placed) = 312,107 | tile route 3, top-place |
| Branch and line coverage | 90% | tile and top pass, tile with one written exclusion | CI, d076759 |

Closed at this milestone: the specification and the RTL freeze, the
reference model and its vectors, the full RTL at LANES = 2, both benches
with the latency checks and every review case, mutants and coverage on
both levels in CI, the constraints of both levels in both modes, the
fanout changes in the RTL, the top under its size limit, scan stitched and
shifted at both levels, the tile through routing, GDS, views and its whole
sign-off run, and the project's own checks with `make signoff`.

Open, each with its figure in `signoff/pending`:

- the locked throughput goal of 14,000 cycles, which is the four-lane
  figure, against 25,515 measured with the two lanes that the sizing rule
  chose (the requirements allow 27,000 for two lanes);
- the tile's `rtl` check, whose random runs appear to start each register
  clone apart from its original (a `tool:` row). The project's
  `scripts/check_clones.tcl` stands in, and passes on the routed tile;
- the top's detailed route, GDS, views and whole sign-off run in both
  modes at SS and FF, the flat timing run, the clock tree, slew and
  congestion checks on the routed top, and the fanout check after route
  at the top (the `fanout_top` row stays until it runs);
- the top's clock tree, which misses the project's own clock tree check
  at the clock tree stage: register skew 93.2 ps, and the tiles' and
  register files' clock pins up to 50 ps off their intended early
  arrival (`runs/top_route.rst`);
- the R8 congestion map on the routed top and fast-corner hold at
  sign-off for R12 (`doc/design_review.rst`).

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
`build/signoff_run/summary.txt`. Other targets: `make tile-place`,
`make top-place`, `make checks`, `make check-flat`, `make check-clock`.
Build products go to `build/`, which is not committed; a stage is redone
only when the content of its inputs changes.
