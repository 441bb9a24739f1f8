#!/usr/bin/env python3
# =============================================================================
# liberty_derate.py    Sign-off's derate added to a timing model's arcs
# =============================================================================

"""List the timing arcs of a Liberty timing model written by OpenSTA's
write_timing_model, or add to each arc the amount by which sign-off's
derated timing reads it longer than the model does.

  liberty_derate.py list LIB            arcs as TSV: pin, related pin, timing type
  liberty_derate.py apply LIB OFFSETS   rewrite LIB with the offsets added

OFFSETS is a TSV of pin, related pin, timing type, transition (rise or
fall) and offset in ps, one line for each transition of each arc of the
types below, as scripts/views_derate.tcl writes it. A check arc's
constraint (setup or hold, rise_constraint or fall_constraint by the data
pin's transition) and a delay arc's table (cell_rise or cell_fall by the
output's transition) get the offset added to every value. Transition
tables are left as written, since the derate scales delays, not slews.

Exits 1 on an arc of these types without its offsets, an offset that no
arc takes, a timing type it does not know, or a line it cannot read.
"""

import math
import re
import sys

CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
# Tables that take the offset, by the transition that selects them
TABLES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
}
OTHER_TABLES = {"rise_transition", "fall_transition"}


class LibertyError(Exception):
    pass


def time_unit_ps(text):
    match = re.search(r'time_unit\s*:\s*"?1\s*(ps|ns)"?\s*;', text)
    if not match:
        raise LibertyError("no time_unit of 1ps or 1ns")
    return 1.0 if match.group(1) == "ps" else 1000.0


def walk(lines):
    """Yield (index, line, pin, related, timing_type, table) for every line,
    with the enclosing pin, the timing group's related pin and type, and the
    table group that the line is in (None outside)."""
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    timing_depth = None
    table = None
    table_depth = None
    serial = 0
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text)
        if match:
            pin, pin_depth = match.group(1), depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing, timing_depth = {"related_pin": None, "timing_type": None, "start": index}, depth
            serial += 1
            timing["serial"] = serial
        elif timing is not None:
            match = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";\s]+)"?\s*;', text)
            if match:
                timing[match.group(1)] = match.group(2)
            match = re.match(r"(\w+)\s*\([^)]*\)\s*\{", text)
            if match:
                table, table_depth = match.group(1), depth
        yield index, line, pin, timing, table
        depth += text.count("{") - text.count("}")
        if table is not None and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None


def arcs(lines):
    """Timing groups as (pin, related pin, timing type, first line)."""
    found = []
    seen = set()
    for index, line, pin, timing, table in walk(lines):
        if timing is None or timing["serial"] in seen:
            continue
        if timing["related_pin"] and timing["timing_type"]:
            seen.add(timing["serial"])
            found.append((pin, timing["related_pin"], timing["timing_type"], timing["start"] + 1))
    return found


def read_offsets(path):
    offsets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: unparsed offset line")
            try:
                value = float(fields[4])
            except ValueError:
                raise LibertyError(f"{path}:{number}: offset is not a number")
            key = (fields[0], fields[1], fields[2], fields[3])
            if key in offsets:
                raise LibertyError(f"{path}:{number}: offset given twice")
            offsets[key] = value
    if not offsets:
        raise LibertyError(f"{path}: no offset")
    return offsets


def add_to_numbers(line, amount, decimals):
    """Add amount to every number inside the line's quoted strings, rounded
    up at the written precision so that no value reads short."""
    def shift(match):
        text = match.group(0)
        value = float(text) + amount
        scale = 10 ** decimals
        return f"{math.ceil(value * scale - 1e-9) / scale:.{decimals}f}"

    def quoted(match):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shift, match.group(0))
    return re.sub(r'"[^"]*"', quoted, line)


HEADER = ("/* Timing arcs with sign-off's derate added by scripts/liberty_derate.py from the offsets "
          "that scripts/views_derate.tcl measured; generated, do not edit. */")


def apply(path, offsets_path):
    with open(path) as file:
        text = file.read()
    if text.startswith(HEADER):
        raise LibertyError(f"{path} has taken the derate once already")
    unit = time_unit_ps(text)
    lines = text.split("\n")
    offsets = read_offsets(offsets_path)
    used = set()
    problems = []
    for pin, related, kind, line in arcs(lines):
        if kind not in CHECK_TYPES | DELAY_TYPES:
            problems.append(f"{path}:{line}: timing type {kind} of {pin} is not known")
            continue
        for transition in ("rise", "fall"):
            if (pin, related, kind, transition) not in offsets:
                problems.append(f"{path}:{line}: no {transition} offset for {kind} {related} -> {pin}")
    out = []
    in_values = False
    for index, line, pin, timing, table in walk(lines):
        if timing is not None and table in TABLES:
            key = (pin, timing["related_pin"], timing["timing_type"], TABLES[table])
            if "values" in line:
                in_values = True
            if in_values and key in offsets:
                numbers = re.findall(r'"[^"]*"', line)
                decimals = max([len(n.split(".")[1]) for q in numbers
                                for n in re.findall(r"-?\d+\.\d+", q)] or [0])
                line = add_to_numbers(line, offsets[key] / unit, max(decimals, 3))
                used.add(key)
            if in_values and ");" in line:
                in_values = False
        elif timing is not None and table is not None and table not in OTHER_TABLES:
            problems.append(f"{path}:{index + 1}: table {table} of {pin} is not known")
        out.append(line)
    for key in sorted(set(offsets) - used):
        problems.append(f"{offsets_path}: offset for {key[2]} {key[1]} -> {key[0]} ({key[3]}) taken by no table")
    if problems:
        raise LibertyError("\n".join(problems))
    with open(path, "w") as file:
        file.write(HEADER + "\n" + "\n".join(out))
    return len(used)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "list":
        try:
            with open(sys.argv[2]) as file:
                lines = file.read().split("\n")
            found = arcs(lines)
        except (OSError, LibertyError) as error:
            print(f"liberty_derate: FAIL {error}", file=sys.stderr)
            sys.exit(1)
        if not found:
            print(f"liberty_derate: FAIL no timing arc in {sys.argv[2]}", file=sys.stderr)
            sys.exit(1)
        for pin, related, kind, line in found:
            print(f"{pin}\t{related}\t{kind}")
    elif len(sys.argv) == 4 and sys.argv[1] == "apply":
        try:
            count = apply(sys.argv[2], sys.argv[3])
        except (OSError, LibertyError) as error:
            print(f"liberty_derate: FAIL\n{error}", file=sys.stderr)
            sys.exit(1)
        print(f"liberty_derate: {count} tables of {sys.argv[2]} take sign-off's derate")
    else:
        print(__doc__, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
