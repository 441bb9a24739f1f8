#!/usr/bin/env python3
# =============================================================================
# liberty_derate.py    Sign-off's derate added to a timing model's arcs
# =============================================================================

"""List the timing arcs of a Liberty timing model written by OpenSTA's
write_timing_model, or correct each arc to what sign-off's derated timing
reads.

  liberty_derate.py list LIB            arcs as TSV: pin, related pin, timing type
  liberty_derate.py apply LIB LINES     rewrite LIB with the corrections

LINES is a TSV of pin, related pin, timing type, transition (rise or
fall), mode, value and load, one line for each transition of each arc of
the types below, as scripts/views_derate.tcl writes it:
  offset V -   V ps added to every value of the transition's table
  target V L   the table moved by the amount its own interpolation at a
               load of L fF misses V ps by
  like T -     the correction of transition T of the same arc
A check arc's table is its constraint (rise_constraint or
fall_constraint, by the data pin's transition), a delay arc's its delay
(cell_rise or cell_fall, by the output's transition). Transition tables are
left as written, since the derate scales delays, not slews.

Exits 1 on an arc of these types without its line, a line that no arc
takes, a timing type or table it does not know, a view that has taken the
corrections once already, or a line it cannot read.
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


def read_lines(path):
    lines = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[3] not in ("rise", "fall") or fields[4] not in ("offset", "target", "like"):
                raise LibertyError(f"{path}:{number}: unparsed line")
            key = (fields[0], fields[1], fields[2], fields[3])
            mode = fields[4]
            try:
                if mode == "like":
                    if fields[5] not in ("rise", "fall") or fields[5] == fields[3]:
                        raise ValueError
                    entry = (mode, fields[5], None)
                elif mode == "offset":
                    entry = (mode, float(fields[5]), None)
                else:
                    entry = (mode, float(fields[5]), float(fields[6]))
            except ValueError:
                raise LibertyError(f"{path}:{number}: value or load is not a number")
            if key in lines:
                raise LibertyError(f"{path}:{number}: line given twice")
            lines[key] = entry
    if not lines:
        raise LibertyError(f"{path}: no line")
    return lines


def numbers(text):
    return [float(n) for q in re.findall(r'"([^"]*)"', text) for n in q.split(",") if n.strip()]


def interpolate(index, values, load):
    """The table's own linear interpolation (and extrapolation) at load."""
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError("a target needs a one-dimensional table")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise LibertyError("empty table")


def add_to_numbers(line, amount, decimals):
    """Add amount to every number inside the line's quoted strings, rounded
    up at the written precision so that no value reads short."""
    def shift(match):
        value = float(match.group(0)) + amount
        scale = 10 ** decimals
        return f"{math.ceil(value * scale - 1e-9) / scale:.{decimals}f}"

    def quoted(match):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shift, match.group(0))
    return re.sub(r'"[^"]*"', quoted, line)


HEADER = ("/* Timing arcs with sign-off's derate added by scripts/liberty_derate.py from what "
          "scripts/views_derate.tcl measured; generated, do not edit. */")


def apply(path, lines_path):
    with open(path) as file:
        text = file.read()
    if text.startswith(HEADER):
        raise LibertyError(f"{path} has taken the corrections once already")
    unit = time_unit_ps(text)
    match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.IGNORECASE)
    if not match:
        raise LibertyError("no capacitive_load_unit of 1ff or 1pf")
    load_scale = 1.0 if match.group(1).lower() == "ff" else 1e-3
    lines = text.split("\n")
    wanted = read_lines(lines_path)
    problems = []
    for pin, related, kind, line in arcs(lines):
        if kind not in CHECK_TYPES | DELAY_TYPES:
            problems.append(f"{path}:{line}: timing type {kind} of {pin} is not known")
            continue
        for transition in ("rise", "fall"):
            if (pin, related, kind, transition) not in wanted:
                problems.append(f"{path}:{line}: no {transition} line for {kind} {related} -> {pin}")

    # First pass: each table's index and values, by arc and transition
    tables = {}
    for index, line, pin, timing, table in walk(lines):
        if timing is not None and table in TABLES:
            key = (pin, timing["related_pin"], timing["timing_type"], TABLES[table])
            entry = tables.setdefault(key, {"index_1": [], "values": [], "in_values": False})
            if "index_1" in line:
                entry["index_1"] = numbers(line)
            if "values" in line:
                entry["in_values"] = True
            if entry["in_values"]:
                entry["values"] += numbers(line)
                if ");" in line:
                    entry["in_values"] = False
        elif timing is not None and table is not None and table not in OTHER_TABLES:
            problems.append(f"{path}:{index + 1}: table {table} of {pin} is not known")

    # The amount for each table, in the library's time unit
    amounts = {}
    def amount(key, depth=0):
        mode, value, load = wanted[key]
        if mode == "offset":
            return value / unit
        if mode == "target":
            entry = tables.get(key)
            if entry is None:
                raise LibertyError(f"no table for the target of {key[2]} {key[1]} -> {key[0]} ({key[3]})")
            return value / unit - interpolate(entry["index_1"], entry["values"], load * load_scale)
        if depth:
            raise LibertyError(f"{key[2]} {key[1]} -> {key[0]}: both transitions are like the other")
        return amount((key[0], key[1], key[2], value), 1)
    arc_keys = {(pin, related, kind) for pin, related, kind, line in arcs(lines)}
    for key in wanted:
        if key not in tables:
            # An arc may hold one transition's table alone (a reset's
            # recovery check has its rise_constraint only)
            if key[:3] not in arc_keys:
                problems.append(f"{lines_path}: line for {key[2]} {key[1]} -> {key[0]} ({key[3]}) taken by no arc")
            continue
        try:
            amounts[key] = amount(key)
        except LibertyError as error:
            problems.append(str(error))
    if problems:
        raise LibertyError("\n".join(problems))

    # Second pass: the values moved
    out = []
    in_values = False
    for index, line, pin, timing, table in walk(lines):
        if timing is not None and table in TABLES:
            key = (pin, timing["related_pin"], timing["timing_type"], TABLES[table])
            if "values" in line:
                in_values = True
            if in_values and key in amounts:
                decimals = max([len(n.split(".")[1]) for q in re.findall(r'"[^"]*"', line)
                                for n in re.findall(r"-?\d+\.\d+", q)] or [0])
                line = add_to_numbers(line, amounts[key], max(decimals, 3))
            if in_values and ");" in line:
                in_values = False
        out.append(line)
    with open(path, "w") as file:
        file.write(HEADER + "\n" + "\n".join(out))
    return len(amounts), min(amounts.values()) * unit, max(amounts.values()) * unit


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
            count, low, high = apply(sys.argv[2], sys.argv[3])
        except (OSError, LibertyError) as error:
            print(f"liberty_derate: FAIL\n{error}", file=sys.stderr)
            sys.exit(1)
        print(f"liberty_derate: {count} tables of {sys.argv[2]} moved by {low:.1f} to {high:.1f} ps")
    else:
        print(__doc__, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
