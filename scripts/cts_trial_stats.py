#!/usr/bin/env python3
"""Summarize a clock tree trial's register arrivals (flow/srs_chest/cts_trial.tcl).

Registers of clk_core only: the register files, the tiles and clk_cfg are
left out. Prints the mean, spread and share of registers more than 30 ps
from the mean, the largest clock pin slew, and the spread of the leaf nets'
own means against the spread inside each leaf net.
"""
import statistics
import sys
from collections import defaultdict


def main(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"FAIL  unparsed line in {path}: {line.strip()}")
            rows.append(fields)
    rows = [r for r in rows
            if "regfile" not in r[0] and not r[0].startswith("u_tile_") and "clk_cfg" not in r[3]]
    if not rows:
        sys.exit(f"FAIL  no clk_core register in {path}")
    times = sorted(float(r[1]) for r in rows)
    count = len(times)
    mean = statistics.mean(times)
    over = sum(abs(t - mean) > 30.0 for t in times)
    print(f"registers {count}  mean {mean:.1f}  min {times[0]:.1f}  5% {times[count // 20]:.1f}  "
          f"95% {times[-(count // 20)]:.1f}  max {times[-1]:.1f}  skew {times[-1] - times[0]:.1f}  "
          f"over 30 ps from the mean {over}")
    print(f"largest clock pin slew {max(float(r[2]) for r in rows):.1f} ps")
    leaves = defaultdict(list)
    for r in rows:
        leaves[r[3]].append(float(r[1]))
    means = sorted(statistics.mean(v) for v in leaves.values())
    inside = sorted(max(v) - min(v) for v in leaves.values())
    print(f"leaf nets {len(leaves)}  their means {means[0]:.1f} to {means[-1]:.1f}  "
          f"median spread inside a leaf {inside[len(inside) // 2]:.1f}, largest {inside[-1]:.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cts_trial_stats.py ARRIVALS")
    main(sys.argv[1])
