#!/usr/bin/env python3
# =============================================================================
# unit_cells.py    Standard cells by unit from gate netlists
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter

MACROS = ["fakeregfile_128x64", "srs_tile"]
CELL_MASTER = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Units by the instance name at the top of each level. A unit with several
# instance lists is repeated and is shown per instance. The last unit of a
# level also takes the cells of the level's own module.
UNITS = {
    "srs_tile": [
        ("srs_lane", [["lane[0].u_lane"], ["lane[1].u_lane"]]),
        ("srs_antenna_regs", [[f"antenna[{k}].u_regs"] for k in range(4)]),
        ("tile control", [["u_tile_sum_gate"]]),
    ],
    "srs_chest": [
        ("srs_basis_gen, srs_feeder", [["u_basis_gen"] + [f"u_feeder_{t}" for t in range(8)]]),
        ("srs_argmax, srs_loop_monitor", [["u_argmax", "u_loop_monitor"]]),
        ("srs_ldl_solver", [["u_solver"]]),
        ("srs_sequencer", [["u_sequencer"]]),
        ("srs_spectra_fill, srs_wport_mux", [["u_spectra_fill"] + [f"u_wport_{t}" for t in range(8)]]),
        ("srs_est_packer", [["u_est_packer"]]),
        ("srs_cfg_port, srs_reg_bank, reset synchronizers",
         [["u_cfg_port", "u_reg_bank", "u_reset_core", "u_reset_core_fill", "u_reset_core_packer",
           "u_reset_cfg", "u_reset_core_cfg"]]),
        ("top control", [[]]),
    ],
}

SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$")

# Register clones and their inverters stay with the unit of the original
CLONE_KINDS = [
    ("register clones", re.compile(r"_clone_\d+$")),
    ("clone inverters", re.compile(r"_invert_\d+$")),
]

# Buffers that the flow added, by instance name. A clock tree buffer takes
# the name of the net it drives, which may hold a "/" of the hierarchy.
BUFFER_KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$|_scan_hold\d*$")),
    ("clock tree cells", re.compile(r"^(clkbuf_|clkload\d|clock_root|clock_balance|delaybuf_|trunk_"
                                    r"|tap_(north|south|channel))|_clock(_delay\d+|_link)?$|_icg_root\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|_port\d+$")),
    ("repair buffers", re.compile(r"^(wire|load_slew|rebuffer|place|split|max_length)\d+$")),
]
SYNTHESIS_BUFFERS = "synthesis buffers and inverters"
OTHER_ROWS = [kind for kind, _ in BUFFER_KINDS] + ["unmatched cells", "tap cells", "fill and decap cells"]

TOKEN = re.compile(r"""
    \(\*.*?\*\)
  | /\*.*?\*/
  | //[^\n]*
  | "(?:\\.|[^"\\])*"
  | \\\S+
  | [A-Za-z_][\w$]*
  | [0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | [0-9]+
  | \S
""", re.S | re.X)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}


def fail(message):
    sys.exit(f"FAIL  {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def family(master):
    return re.sub(r"x\d.*|_ASAP7.*", "", master)


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

def read_modules(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()

    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("(*", "/*", "//"))]
    if not tokens:
        fail(f"{path} is empty")
    tokens.append(("", len(text)))

    def unparsed(index, what):
        line = text.count("\n", 0, tokens[min(index, len(tokens) - 1)][1]) + 1
        fail(f"{path}:{line}: unparsed {what}")

    def skip_group(index):
        depth = 0
        while index < len(tokens) - 1:
            depth += {"(": 1, ")": -1}.get(tokens[index][0], 0)
            index += 1
            if depth == 0:
                return index
        unparsed(index, "parenthesis")

    def skip_statement(index):
        while index < len(tokens) - 1 and tokens[index][0] != ";":
            index += 1
        if index == len(tokens) - 1:
            unparsed(index, "statement at the end of the file")
        return index + 1

    modules = {}
    index = 0
    while index < len(tokens) - 1:
        if tokens[index][0] != "module":
            unparsed(index, f"text '{tokens[index][0]}' outside a module")
        name = plain(tokens[index + 1][0])
        index = skip_statement(index + 2)
        instances = []

        while tokens[index][0] != "endmodule":
            word = tokens[index][0]
            if word == "":
                unparsed(index, f"module {name} without endmodule")
            if word in DECLARATIONS:
                index = skip_statement(index)
                continue
            if not IDENTIFIER.match(word) or word in ("module", "always", "initial"):
                unparsed(index, f"instance line starting '{word}'")
            master = plain(word)
            index += 1
            if tokens[index][0] == "#":
                index = skip_group(index + 1)

            # One or more instances of the master
            while True:
                if not IDENTIFIER.match(tokens[index][0]) or tokens[index + 1][0] != "(":
                    unparsed(index, f"instance line of {master}")
                instances.append((master, plain(tokens[index][0])))
                index = skip_group(index + 1)
                if tokens[index][0] == ";":
                    index += 1
                    break
                if tokens[index][0] != ",":
                    unparsed(index, f"instance line of {master}")
                index += 1

        modules[name] = instances
        index += 1
    return modules


# Leaf cells of the top module as (name, master), the hierarchy joined by "/"
def flatten(path):
    modules = read_modules(path)
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules ({', '.join(tops) or 'none'})")
    top = tops[0]
    if top not in UNITS:
        fail(f"{path}: no unit map for top module {top}")

    cells = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, instance in modules[module]:
            if master in modules:
                stack.append((master, f"{prefix}{instance}/"))
            elif master in MACROS or CELL_MASTER.match(master):
                cells.append((prefix + instance, master))
            else:
                fail(f"{path}: {prefix}{instance} of unknown master {master}")
    return top, cells


# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

def flow_kind(name):
    leaf = name.split("/")[-1]
    for kind, pattern in CLONE_KINDS:
        if pattern.search(leaf):
            return kind
    if SYNTHESIS_NAME.search(leaf):
        return None
    for kind, pattern in BUFFER_KINDS:
        if pattern.search(leaf) or pattern.search(name):
            return kind
    return None


def row_of(top, name, master, kind):
    if master in MACROS:
        return master
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap cells"
    if kind in OTHER_ROWS:
        return kind
    first = name.split("/")[0]
    for unit, instances in UNITS[top]:
        for number, prefixes in enumerate(instances):
            if first in prefixes:
                return (unit, number)
    if "/" not in name and SYNTHESIS_NAME.search(name):
        return (UNITS[top][-1][0], 0)
    return "unmatched cells"


def count(path):
    top, cells = flatten(path)
    rows = Counter()
    kinds = Counter()
    for name, master in cells:
        kind = flow_kind(name)
        rows[row_of(top, name, master, kind)] += 1
        if kind is None and family(master) in ("BUF", "INV", "CKINVDC"):
            kind = SYNTHESIS_BUFFERS
        if kind:
            kinds[(kind, family(master))] += 1
    standard = sum(number for row, number in rows.items() if row not in MACROS)
    if standard == 0:
        fail(f"{path}: no standard cells")
    return {"top": top, "rows": rows, "kinds": kinds, "standard": standard}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def figure(number):
    return f"{number:,}"


def unit_figure(rows, unit, instances):
    numbers = [rows[(unit, number)] for number in range(len(instances))]
    if len(numbers) == 1:
        return figure(numbers[0])
    if min(numbers) == max(numbers):
        return f"{figure(numbers[0])} each"
    return f"{figure(min(numbers))} to {figure(max(numbers))} each"


def print_table(title, header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    for line in [rule, header, rule] + lines + [rule]:
        text = line if line is rule else "  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths))
        print(text.rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="Standard cells by unit from gate netlists")
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH")
    arguments = parser.parse_args()

    labels = []
    results = []
    for entry in arguments.netlist:
        label, equals, path = entry.partition("=")
        if not equals or not label or not path:
            fail(f"--netlist {entry} is not LABEL=PATH")
        labels.append(label)
        results.append(count(path))

    # Units, the flow's buffers and the macros
    lines = []
    for top in dict.fromkeys(result["top"] for result in results):
        for unit, instances in UNITS[top]:
            name = unit if len(instances) == 1 else f"{unit} (x{len(instances)})"
            lines.append([name, top] + [unit_figure(result["rows"], unit, instances)
                                        if result["top"] == top else "" for result in results])
    for row in OTHER_ROWS:
        lines.append([row, ""] + [figure(result["rows"][row]) for result in results])
    lines.append(["all standard cells", ""] + [figure(result["standard"]) for result in results])
    for macro in MACROS:
        lines.append([f"{macro} (macro)", ""] + [figure(result["rows"][macro]) for result in results])
    print_table(".. Standard cells by unit, made by scripts/unit_cells.py", ["Unit", "Level"] + labels, lines)

    # Buffers, inverters and clones by master family
    lines = []
    for kind in [SYNTHESIS_BUFFERS] + [kind for kind, _ in CLONE_KINDS + BUFFER_KINDS]:
        masters = sorted({master for result in results for named, master in result["kinds"] if named == kind})
        for master in masters:
            lines.append([kind, master] + [figure(result["kinds"][(kind, master)]) for result in results])
    print_table(".. Buffers, inverters and clones by master, made by scripts/unit_cells.py",
                ["Kind", "Master"] + labels, lines)


if __name__ == "__main__":
    main()
