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

![The placed top (run top-place): two rows of four tiles with the M7 to M9
grid over them, each SRAM pair in the channel west of its tile, the north
band with the solver and the south band with the sequencer](doc/images/srs_chest_placed.png)

The picture is drawn by `scripts/layout_image.py` from the placed top's DEF.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. It is at the first milestone: both levels
synthesized at full size and placed on their floorplans, with benches,
constraints and the flow through placement. The tile is also routed, with
a GDS and a first whole sign-off run; the top's back end is open. Every open item is in `signoff/pending` or listed
below.

The targets against measured results are given in the following table. Each
figure names the commit of the run that produced it.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core period, setup at SS (tile, placed, ideal clock) | 904 ps, WNS >= 0 | WNS -4.5 ps | tile-place, a77fb4b |
| Core period, setup at SS (top, placed, ideal clock) | 904 ps, WNS >= 0 | WNS +7.9 ps, hold +11.4 ps | top-place, 929dc49 |
| Port time, six taps | 27,000 cycles with two lanes (14,000 with four) | 25,515 cycles (12,843 with four) | bench workload, 8f29e7d |
| Tile residual path | 7 cycles, every lane | 7 cycles | tile bench, 8f29e7d |
| Decision loop | at most 20 cycles | 17 cycles (STATUS.LOOP_COUNT) | top bench workload, 8f29e7d |
| Estimates | bit-exact against the model | 19 vector ports bit-exact | top bench, 8f29e7d |
| SLVT share | at most 32% of cells | tile 23.4% synthesized, top 18.2% placed | tile-synth a77fb4b, top-place 929dc49 |
| Tile starting utilization | 58% | 57.7% | tile-floorplan, a77fb4b |
| Channels between tiles | at most 12 um | 11.988 um (222 sites) | top-floorplan, 929dc49 |
| Fanout of registers | at most 16 leaf sinks | tile 17 of 4,180 over (clone run), top 1 of 8,485 and one reset gate | fanout check at placement, 929dc49 |
| Cells | about 226,000 | 8 x 26,719 + top 56,199 = 269,951 synthesized | runs/sizing.rst, top-synth |
| Top synthesized cells | at most 54,000 (1.5 x 36,000) | 56,199 | top-synth, d709751 |
| Tile, routed, setup at SS and hold at FF | WNS >= 0 | setup -5.8 ps, hold +7.2 ps | tile route, 707516a |
| Tile, whole sign-off run | SIGNOFF PASS | FAIL: 24 checks pass; slack, coverage, record fail | tile route, 707516a |
| Top: routing, IR drop, hold at FF, DRC, LVS | as the limits state | not yet run | open |

Closed at this milestone: the specification, the reference model and its
vectors, the full RTL at LANES = 2, both benches with the latency checks
and every review case, mutants on both levels, the constraints of both
levels in both modes, and both levels placed on their floorplans within
the timing target at the slow corner.

Open, each with its figure in `signoff/pending`:

- the locked throughput goal of 14,000 cycles, which is the four-lane
  figure, against 25,515 measured with the two lanes that the sizing rule
  chose (the requirements allow 27,000 for two lanes);
- the fanout rule: tile registers fed from the `update_mode` and
  `basis_i[3]` ports, the register port's acknowledge synchronizer output,
  and the core reset's bypass gate;
- the top's synthesized size, 56,199 cells against 54,000, from the
  solver's multiply-accumulate unit;
- the tile's whole sign-off run: setup -5.8 ps at SS on the routed tile,
  branch coverage 87.5% (unreachable saturation arms), no recorded figures
  yet (`runs/tile_route.rst`);
- the top's clock tree, routing, GDS and whole sign-off run.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds LANES and every width and latency |
| `model/` | bit-exact Python reference model, table and vector generator, self-test |
| `tests/cases/` | vectors written by the model (generated, with their generator) |
| `tb/` | tile and top testbenches, the SRAM model, own check benches |
| `flow/` | synthesis settings for ORFS, SDC by level, the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks (floorplan and scan, fanout, scan shift, four-state), CI |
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

which runs `make ci`: the reference model's self-test, `signoff run --only
lock,design,bench,mutants` on both levels, the tile flow through detailed
placement with the floorplan and scan check, top synthesis, and
`signoff run --early` on both levels. It passes with an empty HOME.

Other targets: `make tile-place`, `make top-place`, `make checks` (fanout,
scan shift, four-state) and `make checks-bad-inputs` (each own check on its
planted fault). Build products go to `build/`, which is not committed; a
stage is redone only when the content of its inputs changes.
