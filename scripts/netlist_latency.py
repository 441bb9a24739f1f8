#!/usr/bin/env python3
# =============================================================================
# netlist_latency.py    Top bench on the netlists of both levels
# =============================================================================

"""Run the top bench on the top's netlist with the tile's netlist in every
tile. Run from the project's root; exits 1 unless the bench passes."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import write_cell_models  # noqa: E402

BENCH = "tb/srs_chest_tb.sv"
SOURCES = ["rtl/srs_pkg.sv", "tb/models/fakeregfile_128x64.sv"]
PERIOD_NS = 0.904
BUILD_LIMIT_S = 7200
RUN_LIMIT_S = 3600

failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}", flush=True)
    if not passed:
        failures += 1


def finish():
    if failures:
        print(f"NETLIST_LATENCY FAIL ({failures} items)")
        sys.exit(1)
    print("NETLIST_LATENCY PASS")
    sys.exit(0)


def masters(path):
    with open(path) as file:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", file.read(), re.M))


# A register on the tile's best_ack output stretches the decision loop by one
# cycle, which the bench's status check must see.
def plant_late_ack(source, target):
    with open(source) as file:
        text = file.read()
    header = re.search(r"^module srs_tile\s*\(.*?\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module srs_tile in {source}")
    end = text.index("\nendmodule", header.end())
    body = text[header.end():end]
    body, count = re.subn(r"\(\s*best_ack\s*\)", "(best_ack_early)", body)
    if count == 0:
        raise ValueError(f"no connection to best_ack in srs_tile of {source}")
    late = ("\n  wire best_ack_early;\n  reg best_ack_late;\n"
            "  always @(posedge clk_core) best_ack_late <= best_ack_early;\n"
            "  assign best_ack = best_ack_late;\n")
    with open(target, "w") as file:
        file.write(text[:header.end()] + late + body + text[end:])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--seed", type=int, default=1, help="random start of every register and memory")
    parser.add_argument("--broken", action="store_true",
                        help="delay the tile's best_ack by one register; must fail")
    arguments = parser.parse_args()

    for path in [arguments.top_netlist, arguments.tile_netlist, BENCH] + SOURCES:
        if not os.path.isfile(path):
            item(False, "inputs", f"check could not run: {path} does not exist")
            finish()
    os.makedirs(arguments.work, exist_ok=True)

    tile_netlist = arguments.tile_netlist
    if arguments.broken:
        tile_netlist = os.path.join(arguments.work, "tile_late_ack.v")
        try:
            count = plant_late_ack(arguments.tile_netlist, tile_netlist)
        except (ValueError, OSError) as error:
            item(False, "broken", f"could not plant the late best_ack: {error}")
            finish()
        print(f"INFO  broken       best_ack behind one more register ({count} connections moved) in {tile_netlist}")

    # Models are replaced only when they change, so that a build can be reused
    models = os.path.join(arguments.work, "cells.v")
    try:
        count = write_cell_models(masters(arguments.top_netlist) | masters(tile_netlist), models + ".new")
        if os.path.isfile(models) and open(models).read() == open(models + ".new").read():
            os.remove(models + ".new")
        else:
            os.replace(models + ".new", models)
    except (ValueError, OSError) as error:
        item(False, "cell models", f"could not be written: {error}")
        finish()
    print(f"INFO  cell models  {count} cells from Liberty functions in {models}")
    print(f"INFO  netlists     top {arguments.top_netlist}, tile {tile_netlist}")

    # Verilator as the sign-off bench runs it, with every register and memory
    # started at random
    objects = os.path.join(arguments.work, "obj")
    binary = os.path.join(objects, "netlist_tb")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--verilate-jobs", "1", "--build-jobs", "2",
             "--top-module", "srs_chest_tb", "--Mdir", objects, "-o", "netlist_tb",
             SOURCES[0], models, SOURCES[1], arguments.top_netlist, tile_netlist, BENCH]
    # A build newer than every source is run again as it is
    sources = [path for path in build if os.path.isfile(path)]
    if os.path.isfile(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in sources):
        print(f"INFO  build        {binary} is newer than its sources, not built again")
    else:
        try:
            result = subprocess.run(build, capture_output=True, text=True, timeout=BUILD_LIMIT_S)
        except subprocess.TimeoutExpired:
            item(False, "build", f"verilator did not finish in {BUILD_LIMIT_S} s")
            finish()
        with open(os.path.join(arguments.work, "build.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.isfile(binary):
            item(False, "build", f"verilator exit {result.returncode}: {(result.stderr or result.stdout).strip()[-400:]}")
            finish()

    run = [binary, *arguments.plusargs.split(),
           "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        item(False, "bench", f"{' '.join(run[1:])} did not finish in {RUN_LIMIT_S} s")
        finish()
    with open(os.path.join(arguments.work, "bench.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    # Verilator's own closing lines begin with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith(("BENCH FAIL", "FIGURE", "note:")):
            print(f"INFO  {line}")
    faults = [line for line in lines if line.startswith("BENCH FAIL") or "Assertion failed" in line]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not faults
    detail = lines[-1] if lines else "no output"
    if faults:
        detail = faults[0]
    item(passed, "bench", f"{arguments.plusargs}, seed {arguments.seed}: {detail}")
    finish()


if __name__ == "__main__":
    main()
