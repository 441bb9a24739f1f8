#!/usr/bin/env python3
# =============================================================================
# four_state.py    Four-state simulation of the top after reset
# =============================================================================

"""Icarus run of the srs_chest RTL in which, after both resets at their
minimum lengths, no control output may be X or Z, with quiet inputs and with
one port of spectra. Run from the project's root; exits 1 unless every item
passes."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TIME_LIMIT_S = 1800
MODELS = ["tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
BENCH = "tb/four_state_tb.sv"
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "cfg_ack", "cfg_rdata"]
QUIET_CYCLES = 3000
ESTIMATE_BEATS = 97

# Icarus 13 rejects these constructs. Each rewrite gives the same logic and
# must match as often as listed, or not at all once the RTL is fixed.
ICARUS_PATCHES = [
    ("rtl/srs_cmac.sv",
     r"  typedef int level_rows_t \[LEVELS\+1\];\n.*?  localparam level_rows_t LEVEL_ROWS = level_rows\(\);\n",
     "  function automatic int level_rows(int level);\n"
     "    int rows;\n"
     "    rows = ROWS;\n"
     "    for (int l = 0; l < level; l++) begin\n"
     "      rows = 2 * (rows / 3) + rows % 3;\n"
     "    end\n"
     "    return rows;\n"
     "  endfunction\n", 1),
    ("rtl/srs_cmac.sv", r"LEVEL_ROWS\[l\]", "level_rows(l)", 2),
    ("rtl/srs_cmac.sv", r"pair_sum <= tree_sum;",
     "for (int p = 0; p < PRODUCTS; p++) pair_sum[p] <= tree_sum[p];", 1),
    ("rtl/srs_cmac.sv", r"pair_carry <= tree_carry;",
     "for (int p = 0; p < PRODUCTS; p++) pair_carry[p] <= tree_carry[p];", 1),
    ("rtl/srs_ldl_solver.sv", r"phase <= (\(rec_taps == '0\) \? PHASE_DONE : PHASE_FACTOR);",
     r"phase <= phase_t'(\1);", 1),
    ("rtl/srs_ldl_solver.sv", r"store_kind = (\(row == column\) \? STORE_DIAGONAL : STORE_SCALED);",
     r"store_kind = store_t'(\1);", 1),
]

# A control register that loses its reset
BROKEN_PATCH = ("rtl/srs_est_packer.sv", r"\n[ \t]*m_axis_tlast <= 1'b0;", "", 1)

failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}", flush=True)
    if not passed:
        failures += 1


def patched_copy(files, patches, work):
    """Copy every source into the build area and apply the rewrites there."""
    copy_dir = os.path.join(work, "rtl")
    if os.path.isdir(copy_dir):
        shutil.rmtree(copy_dir)
    os.makedirs(copy_dir)
    copies = {}
    for path in files:
        copies[path] = os.path.join(copy_dir, os.path.basename(path))
        shutil.copyfile(path, copies[path])
    for path, pattern, replacement, expected in patches:
        with open(copies[path]) as file:
            text = file.read()
        text, count = re.subn(pattern, replacement, text, flags=re.S)
        if count == 0 and (path, pattern, replacement, expected) != BROKEN_PATCH:
            print(f"INFO  copy           {path}: no longer needed, {pattern[:60]}")
            continue
        if count != expected:
            raise ValueError(f"rewrite of {path} matched {count} times, not {expected}: {pattern[:60]}")
        with open(copies[path], "w") as file:
            file.write(text)
        print(f"INFO  copy           {path}: {pattern[:70]}")
    return [copies[path] for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patched", action="store_true", help="run on a copy with the Icarus workarounds")
    parser.add_argument("--broken", action="store_true",
                        help="the copy with the workarounds and without m_axis_tlast's reset; must fail")
    parser.add_argument("--work", default="build/checks/four_state")
    arguments = parser.parse_args()

    work = os.path.join(arguments.work, "broken" if arguments.broken else "patched" if arguments.patched else "rtl")
    os.makedirs(work, exist_ok=True)
    with open("designs/srs_chest.json") as file:
        sources = json.load(file)["files"]

    try:
        patches = []
        if arguments.patched or arguments.broken:
            patches += ICARUS_PATCHES
        if arguments.broken:
            patches.append(BROKEN_PATCH)
        if patches:
            print("INFO  source         a copy of the RTL in the build area, not the RTL itself")
            sources = patched_copy(sources, patches, work)
    except (ValueError, OSError) as error:
        item(False, "copy", f"could not be made: {error}")
        return finish()

    # Icarus drops the concurrent assertions it cannot run
    binary = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "four_state_tb"] + \
        sources + MODELS + [BENCH]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        item(False, "compile", f"iverilog could not run: {error}")
        return finish()
    messages = (result.stdout + result.stderr).splitlines()
    errors = [line for line in messages if re.search(r": (error|sorry):", line)
              and "constant selects in always_*" not in line]
    if result.returncode != 0 or not os.path.exists(binary):
        lines = sorted({re.match(r"([^:]+:\d+):", line).group(1) for line in errors if re.match(r"[^:]+:\d+:", line)})
        item(False, "compile", f"iverilog exit {result.returncode}, {len(errors)} errors at {', '.join(lines[:12])}")
        shown = set()
        for line in errors:
            place = line.split(": ")[0]
            if place not in shown:
                shown.add(place)
                print(f"      {line}")
        return finish()
    print(f"INFO  compile        iverilog {len(sources)} RTL files, {len(messages)} messages, none an error")

    try:
        result = subprocess.run(["vvp", "-n", os.path.abspath(binary)], capture_output=True, text=True, timeout=TIME_LIMIT_S, cwd=work)
    except subprocess.TimeoutExpired:
        item(False, "simulation", f"no end within {TIME_LIMIT_S} s")
        return finish()
    with open(os.path.join(work, "four_state.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("UNKNOWN ", "note: ")):
            print(f"INFO  simulation     {line}")
    counts = re.search(r"FOUR_STATE core_cycles (\d+) cfg_cycles (\d+) estimate_beats (\d+) valid_cycles (\d+)",
                       result.stdout)
    unknown = re.search(r"FOUR_STATE unknown " + " ".join(f"{name} (\\d+)" for name in OUTPUTS), result.stdout)
    if result.returncode != 0 or not counts or not unknown:
        item(False, "simulation", f"vvp exit {result.returncode}, no summary: {result.stdout.strip()[-300:]}")
        return finish()

    core_cycles, cfg_cycles, beats, valid_cycles = (int(value) for value in counts.groups())
    item(core_cycles > QUIET_CYCLES and cfg_cycles > 0, "run",
         f"{core_cycles} clk_core and {cfg_cycles} clk_cfg cycles checked after both resets")
    item(beats == ESTIMATE_BEATS, "burst",
         f"{beats} estimate beats of {ESTIMATE_BEATS} taken, m_axis_tdata checked in {valid_cycles} valid cycles")
    for name, value in zip(OUTPUTS, unknown.groups()):
        item(int(value) == 0, name, f"X or Z in {value} checked cycles")
    return finish()


def finish():
    if failures:
        print(f"FOUR_STATE FAIL ({failures} items)")
        sys.exit(1)
    print("FOUR_STATE PASS")


if __name__ == "__main__":
    main()
