#!/usr/bin/env python3
# =============================================================================
# scan_shift.py    Scan shift simulation through every chain
# =============================================================================

"""Shift random bits through every scan chain of the stitched netlists and
compare each output with its input, delayed by the traced chain length.
Run from the project's root; exits 1 unless every item passes."""

import argparse
import gzip
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_STEMS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                 ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 256
TIME_LIMIT_S = 3600

failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}", flush=True)
    if not passed:
        failures += 1


# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------

def liberty_expression(text):
    text = text.strip().strip('"').strip()
    if text in ("0", "1"):
        return "1'b" + text
    if not re.fullmatch(r"[A-Za-z0-9_ !*+^()&|]+", text):
        raise ValueError(f"function '{text}' is not understood")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)


def read_liberty(path, wanted):
    """Pins, functions and storage groups of the wanted cells, line by line."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = group = None
    depth = 0
    with opener(path, "rt") as file:
        for line in file:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if depth == 1 and match:
                name = match.group(1)
                cell = {"pins": {}, "storage": None, "gate": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and depth == 2:
                match = re.match(r"(pin|ff|latch)\s*\(\s*(\w+)\s*(?:,\s*(\w+)\s*)?\)", text)
                if match and match.group(1) == "pin":
                    pin = cell["pins"].setdefault(match.group(2), {})
                elif match:
                    group = {"kind": match.group(1), "state": match.group(2), "inverse": match.group(3)}
                    cell["storage"] = group
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = text.split(":")[1].strip(" ;")
                elif text.startswith("statetable"):
                    cell["statetable"] = True
            elif cell is not None and depth == 3:
                match = re.match(r"(\w+)\s*:\s*(.*?)\s*;", text)
                target = pin if pin is not None else group
                if match and target is not None:
                    target[match.group(1)] = match.group(2).strip('"')
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
                if not re.match(r"(ff|latch)\s*\(", text):
                    group = None
    return cells


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    ports = [f"input {p}" for p in inputs] + [f"output {p}" for p in outputs]
    body = []
    storage = cell["storage"]
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or inputs != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise ValueError(f"clock gate {name} of type {cell['gate']} has no model")
        body += ["  reg IQ;",
                 "  always @(CLK or ENA or SE)",
                 "    if (!CLK) IQ <= ENA | SE;",
                 "  assign GCLK = CLK & IQ;"]
    elif cell.get("statetable"):
        raise ValueError(f"cell {name} has a state table")
    elif storage and storage["kind"] == "ff":
        state, inverse = storage["state"], storage["inverse"]
        clock = storage["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        body += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"{edge} {clock}"]
        chain = []
        clear = storage.get("clear")
        preset = storage.get("preset")
        if clear:
            body.append(f"  wire clear = {liberty_expression(clear)};")
            events.append("posedge clear")
        if preset:
            body.append(f"  wire preset = {liberty_expression(preset)};")
            events.append("posedge preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[storage.get("clear_preset_var1", "X")]
            chain.append(f"if (clear & preset) {state} <= {both};")
        if clear:
            chain.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            chain.append(f"if (preset) {state} <= 1'b1;")
        chain.append(f"{state} <= {liberty_expression(storage['next_state'])};")
        body.append(f"  always @({' or '.join(events)})")
        body.append("    " + "\n    else ".join(chain))
    elif storage and storage["kind"] == "latch":
        state, inverse = storage["state"], storage["inverse"]
        enable = liberty_expression(storage["enable"])
        body += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                 f"  always @*",
                 f"    if ({enable}) {state} <= {liberty_expression(storage['data_in'])};"]
    for output in outputs:
        function = pins[output].get("function")
        if function is None:
            if not cell["gate"]:
                raise ValueError(f"output {name}/{output} has no function")
            continue
        body.append(f"  assign {output} = {liberty_expression(function)};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


def write_cell_models(masters, path):
    wanted = {m for m in masters if re.search(r"_ASAP7_75t_(L|R|SL)$", m)}
    flavours = {m.rsplit("_", 1)[1] for m in wanted}
    cells = {}
    for flavour in sorted(flavours):
        for group, date, extension in LIBERTY_STEMS:
            file = os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}{extension}")
            cells.update(read_liberty(file, wanted))
    missing = sorted(wanted - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {missing[:5]}")
    with open(path, "w") as file:
        file.write("// Cell models from the kit's Liberty functions, for the scan shift simulation\n")
        for name in sorted(cells):
            file.write(cell_model(name, cells[name]))
    return len(cells)


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

def read_chains(path):
    """Length and inversion of each traced chain, and the scan flop count."""
    chains = {}
    flops = None
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) length (\d+) inverted ([01])", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"flops (\d+)$", line)
            if match:
                flops = int(match.group(1))
    if flops is None or sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path} is incomplete")
    return [chains[c] for c in sorted(chains)], flops


def trace(database, work, tile_chains=None, broken=None, mode=None):
    environment = dict(os.environ, DATABASE=database, WORK=work)
    if tile_chains:
        environment["TILE_CHAINS"] = tile_chains
    if broken:
        environment["BROKEN"] = broken
        environment["BROKEN_MODE"] = mode
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/scan_shift.tcl"],
                            env=environment, capture_output=True, text=True, timeout=900)
    passed = result.returncode == 0 and "SCAN_TRACE PASS" in result.stdout
    for line in result.stdout.splitlines():
        if re.match(r"(PASS|FAIL)  ", line):
            print(line)
            if line.startswith("FAIL"):
                global failures
                failures += 1
        elif line.startswith(("netlist ", "database ", "broken: ")):
            print(f"INFO  {line}")
    if result.returncode != 0 and "SCAN_TRACE" not in result.stdout:
        item(False, "trace", f"openroad exit {result.returncode}: {result.stderr.strip()[-300:]}")
    return passed


def simulate(design, work, netlists, chains):
    """Shift through every chain; returns the scan_in and scan_out bits of each cycle."""
    models = os.path.join(work, "cells.v")
    masters = set()
    for netlist in netlists:
        with open(os.path.join(os.path.dirname(netlist), "masters.txt")) as file:
            masters.update(line.strip() for line in file if line.strip())
    count = write_cell_models(masters - {"srs_tile", "fakeregfile_128x64"}, models)
    print(f"INFO  cell models        {count} cells from Liberty functions in {models}")

    cycles = max(length for length, _ in chains) + MARGIN_CYCLES
    binary = os.path.join(work, "scan_shift.vvp")
    dump = os.path.join(work, "shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    sources = ["tb/scan_shift_tb.sv", models] + netlists
    if design == "srs_chest":
        sources.append("tb/models/fakeregfile_128x64.sv")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}",
                       f"-Pscan_shift_tb.TOP={1 if design == 'srs_chest' else 0}"] + sources
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    if result.returncode != 0:
        item(False, "compile", f"iverilog exit {result.returncode}: {(result.stderr or result.stdout).strip()[-400:]}")
        return None
    result = subprocess.run(["vvp", "-n", binary, f"+dump={dump}"], capture_output=True, text=True,
                            timeout=TIME_LIMIT_S)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        item(False, "simulation", f"vvp exit {result.returncode}: {(result.stderr or result.stdout).strip()[-400:]}")
        return None
    rows = []
    with open(dump) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != len(chains) or len(fields[1]) != len(chains):
                item(False, "simulation", f"unparsed line {len(rows)} of {dump}: {line.strip()[:80]}")
                return None
            rows.append(fields)
    if len(rows) != cycles:
        item(False, "simulation", f"{len(rows)} cycles in {dump}, {cycles} expected")
        return None
    print(f"INFO  simulation         {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, Icarus four-state")
    return rows


def measured_delay(bits_in, bits_out):
    """Smallest delay and inversion under which the output repeats the input."""
    cycles = len(bits_in)
    for delay in range(0, cycles - MARGIN_CYCLES // 2):
        for inversion in (0, 1):
            if all(bits_out[t] in "01" and int(bits_out[t]) == int(bits_in[t - delay]) ^ inversion
                   for t in range(delay, cycles)):
                return delay, inversion
    return None, None


def judge(rows, chains):
    count = len(chains)
    measured_total = 0
    for chain, (length, inverted) in enumerate(chains):
        column = count - 1 - chain
        bits_in = [row[0][column] for row in rows]
        bits_out = [row[1][column] for row in rows]
        wrong = unknown = 0
        for t in range(length, len(rows)):
            if bits_out[t] not in "01":
                unknown += 1
            elif int(bits_out[t]) != int(bits_in[t - length]) ^ inverted:
                wrong += 1
        compared = len(rows) - length
        delay, inversion = measured_delay(bits_in, bits_out)
        seen = "no delay fits" if delay is None else f"measured {delay}{' inverted' if inversion else ''}"
        measured_total += delay or 0
        item(wrong == 0 and unknown == 0 and compared >= MARGIN_CYCLES and delay == length,
             f"shift chain {chain}",
             f"length {length}{' inverted' if inverted else ''}, {compared} bits compared, "
             f"{wrong} wrong, {unknown} unknown, {seen}")
    return measured_total


def run_level(design, database, work, tile_work=None, broken=None):
    os.makedirs(work, exist_ok=True)
    print(f"==== {design}{f' (copy broken {broken})' if broken else ''}")
    if not os.path.exists(database):
        item(False, "database", f"{database} is missing")
        return
    if broken:
        copy = os.path.join(work, "broken.odb")
        if not trace(database, work, broken=copy, mode=broken):
            item(False, "broken copy", "could not be written")
            return
        database = copy
    tile_chains = os.path.join(tile_work, "chains.txt") if tile_work else None
    if tile_chains and not os.path.exists(tile_chains):
        item(False, "tile chains", f"{tile_chains} is missing, run the tile first")
        return
    for stale in ("chains.txt", "netlist.v", "masters.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    trace(database, work, tile_chains)
    chain_file = os.path.join(work, "chains.txt")
    netlist = os.path.join(work, "netlist.v")
    if not os.path.exists(chain_file) or not os.path.exists(netlist):
        item(False, "trace", "no chain list or netlist written")
        return
    netlists = [netlist] + ([os.path.join(tile_work, "netlist.v")] if tile_work else [])
    try:
        chains, flops = read_chains(chain_file)
        rows = simulate(design, work, netlists, chains)
    except (ValueError, OSError, subprocess.TimeoutExpired) as error:
        item(False, "simulation", f"could not run: {error}")
        return
    if rows is None:
        return
    measured = judge(rows, chains)
    item(measured == flops, "shift total", f"{measured} flops shifted through of {flops} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("tile", "top", "all"), default="all",
                        help="the top needs the tile's trace from an earlier run")
    parser.add_argument("--tile-db", default="build/srs_tile/7_dpl.odb")
    parser.add_argument("--top-db", default="build/srs_chest/7_dpl.odb")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--broken", choices=("within", "across"),
                        help="swap two SI pins of the tile, in chain 1 or between chains 1 and 2; must fail")
    arguments = parser.parse_args()

    tile_work = os.path.join(arguments.work, "srs_tile")
    if arguments.broken:
        run_level("srs_tile", arguments.tile_db, os.path.join(arguments.work, f"broken_{arguments.broken}"),
                  broken=arguments.broken)
    else:
        if arguments.level in ("tile", "all"):
            run_level("srs_tile", arguments.tile_db, tile_work)
        if arguments.level in ("top", "all"):
            run_level("srs_chest", arguments.top_db, os.path.join(arguments.work, "srs_chest"), tile_work)

    if failures:
        print(f"SCAN_SHIFT FAIL ({failures} items)")
        sys.exit(1)
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
