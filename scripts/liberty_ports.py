#!/usr/bin/env python3
# =============================================================================
# liberty_ports.py    Liberty port arcs against sign-off's port timing
# =============================================================================

"""Compare port arcs of a level's Liberty views with the timing that its
sign-off run read at the same ports. Fails (exit 1) on an arc that reads
short of sign-off by more than SHORT_TOLERANCE_PS, on a missing file, and
on an arc or figure that could not be read. An arc for which sign-off
lists no path is a failure too, unless EXPLAINED names it with the reason
why no path can be listed."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
REFERENCE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_ports_ref.tcl")

# A few bits of each interface
PORTS = {
    "srs_chest": {
        "spectra":  {"inputs": ["s_axis_tdata[0]", "s_axis_tdata[127]", "s_axis_tvalid", "s_axis_tlast"],
                     "outputs": ["s_axis_tready"]},
        "estimate": {"inputs": ["m_axis_tready"],
                     "outputs": ["m_axis_tdata[0]", "m_axis_tdata[63]", "m_axis_tvalid", "m_axis_tlast"]},
        "register": {"inputs": ["cfg_req", "cfg_we", "cfg_addr[0]", "cfg_wdata[31]"],
                     "outputs": ["cfg_ack", "cfg_rdata[0]", "cfg_rdata[31]"]},
    },
    "srs_tile": {
        "read data": {"inputs": ["rd_data[0]", "rd_data[127]"], "outputs": []},
        "controls":  {"inputs": ["basis_i[0]", "cand_last", "best_strobe", "gain_sel[0]"], "outputs": []},
        "returns":   {"inputs": [], "outputs": ["wr_data[0]", "wr_valid", "tile_sum[0]", "best_ack", "gain_data[0]"]},
    },
}

# Output arcs are read at the SDC's load
LOAD_FF = 5.0

# An arc reads short when sign-off's timing implies more than the view
# gives by over this many ps. The views write their values rounded up at
# 0.001 ps, so the tolerance covers the reports' own rounding.
SHORT_TOLERANCE_PS = 0.5

# Arcs for which sign-off lists no path, by level, port and arc, with the
# reason (runs/liberty_ports.rst). Each is printed, not compared.
EXPLAINED = {
    ("srs_tile", "rd_data[0]", "setup"): "its endpoint's worst setup path starts at the sample select register",
    ("srs_tile", "rd_data[127]", "setup"): "its endpoint's worst setup path starts at the sample select register",
    ("srs_tile", "rd_data[127]", "hold"): "its endpoint's worst hold path starts at another pin at SS, TT and FF",
    ("srs_chest", "cfg_we", "setup"): "held data of the register port, timed for hold alone",
    ("srs_chest", "cfg_addr[0]", "setup"): "held data of the register port, timed for hold alone",
    ("srs_chest", "cfg_wdata[31]", "setup"): "held data of the register port, timed for hold alone",
    ("srs_chest", "s_axis_tlast", "hold"): "its endpoints' worst hold paths start elsewhere at some corners: "
                                           "at s_axis_tvalid, or at u_spectra_fill/beat[8] into fill_full",
    ("srs_chest", "s_axis_tvalid", "hold"): "its endpoint fill_valid's worst hold path starts at "
                                            "u_spectra_fill/dropping at some corners",
    ("srs_chest", "cfg_we", "hold"): "its endpoint's worst hold path starts at the register itself (we_held) "
                                     "at some corners",
    ("srs_chest", "cfg_wdata[31]", "hold"): "its endpoint's worst hold path starts at the register itself at SS",
}

problems = []


def problem(text):
    problems.append(text)
    print(f"FAIL  {text}", flush=True)


# -----------------------------------------------------------------------------
# Liberty written by write_timing_model
# -----------------------------------------------------------------------------

def read_liberty(path):
    """Arcs by pin: {pin: {timing_type: {related_pin, tables}}}."""
    pins = {}
    pin = timing = table = None
    depth = pin_depth = timing_depth = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text)
            if match:
                pin = pins.setdefault(match.group(1), {})
                pin_depth = depth
            elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
                timing = {"tables": {}, "line": number}
                timing_depth = depth
            elif timing is not None:
                match = re.match(r'(related_pin|timing_type)\s*:\s*"?([\w\[\]]+)"?\s*;', text)
                if match:
                    timing[match.group(1)] = match.group(2)
                # Transition tables follow the delay tables and are not read
                match = re.match(r"(\w+)\s*\([^)]*\)\s*\{", text)
                if match:
                    name = match.group(1)
                    wanted = name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
                    table = timing["tables"].setdefault(name, {}) if wanted else None
                match = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"', text)
                if match and table is not None:
                    table[match.group(1)] = [float(value) for value in match.group(2).split(",")]
            depth += text.count("{") - text.count("}")
            if timing is not None and depth <= timing_depth:
                if "timing_type" not in timing:
                    raise ValueError(f"{path}:{timing['line']}: timing group without a timing_type")
                pin[timing["timing_type"]] = timing
                timing = table = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if not pins:
        raise ValueError(f"{path}: no pin read")
    return pins


def interpolate(table, load):
    index, values = table.get("index_1"), table.get("values")
    if not values:
        raise ValueError("table without values")
    if index is None:
        return values[0]
    if len(index) != len(values):
        raise ValueError("index and values differ in length")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def liberty_arc(pins, port, kind, clock):
    """Worst of rise and fall, in ps: setup or hold at an input, clock to output at an output."""
    arc = pins.get(port, {}).get({"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[kind])
    if arc is None:
        raise ValueError(f"no {kind} arc on {port}")
    if arc.get("related_pin") != clock:
        raise ValueError(f"{kind} arc on {port} is related to {arc.get('related_pin')}, not {clock}")
    names = ("cell_rise", "cell_fall") if kind == "output" else ("rise_constraint", "fall_constraint")
    values = [interpolate(arc["tables"][name], LOAD_FF) for name in names if name in arc["tables"]]
    if not values:
        raise ValueError(f"{kind} arc on {port} has no table")
    return max(values)


# -----------------------------------------------------------------------------
# Sign-off's timing of one mode and corner
# -----------------------------------------------------------------------------

def read_constraints(path):
    """Clock periods and uncertainties, and port delays in ps from the constraints as read."""
    clocks, uncertainty, delays = {}, {}, {}
    with open(path) as file:
        for line in file:
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
            if match:
                clocks[match.group(1)] = float(match.group(2)) * 1000
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line)
            if match:
                uncertainty[(match.group(3), match.group(1))] = float(match.group(2)) * 1000
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\].*"
                             r" -(min|max) .*\[get_ports \{(\S+)\}\]\s*$", line)
            if match:
                direction, value, clock, side, port = match.groups()
                delays[(port, side)] = (clock, float(value) * 1000)
    return clocks, uncertainty, delays


def read_facts(path):
    """Worst slack by (side, start, end) and the reference pins' clock arrivals, in ps."""
    slacks, references = [], {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ValueError(f"{path}: slack line of {len(fields)} fields")
                side, role, top_level, slack, end, start = fields[1:]
                slacks.append((side, role, top_level == "1", float(slack) * 1000, end, start))
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise ValueError(f"{path}: reference line of {len(fields)} fields")
                references[fields[1]] = float(fields[3]) * 1000
    return slacks, references


def worst(slacks, side, port, output):
    found = [slack for s, role, top_level, slack, end, start in slacks
             if s == side and ((output and top_level and end == port) or (not output and start == port))]
    if not found:
        raise ValueError(f"no {'setup' if side == 'max' else 'hold'} path {'to' if output else 'from'} {port}")
    return min(found)


def run_reference(folder, ports, ideal, slews=""):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", REFERENCE_SCRIPT]
    environment = dict(os.environ, RUN_FOLDER=folder, PORTS=" ".join(ports),
                       LIBERTY_REF_IDEAL="1" if ideal else "0", PORT_SLEWS=slews)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ValueError(f"arrival session did not run: {error}")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ValueError(f"arrival session failed in {folder}: {' / '.join(tail)}")
    return result.stdout.splitlines()


def read_arrivals(folder, ports):
    """Arrivals in ps from scripts/liberty_ports_ref.tcl on the run's own
    timing set-up, each port's own wire delay (which the views hold) taken
    out of its arrival: {"reference": {clock: (early, late)}, "clock":
    {clock: (early, late)}, "port": {port: (early, late)}}."""
    arrivals = {"reference": {}, "clock": {}, "port": {}}
    sources = {}
    slews = []
    for line in run_reference(folder, ports, False):
        fields = line.split()
        if fields and fields[0] == "SLEW":
            if len(fields) != 6:
                raise ValueError(f"unparsed slew line: {line}")
            slews.append(",".join(fields[1:]))
            continue
        if not fields or fields[0] not in ("REFERENCE", "CLOCKPIN", "PORT"):
            continue
        kind = {"REFERENCE": "reference", "CLOCKPIN": "clock", "PORT": "port"}[fields[0]]
        if len(fields) != (4 if kind == "port" else 5):
            raise ValueError(f"unparsed arrival line: {line}")
        arrivals[kind][fields[1]] = (float(fields[-2]) * 1000, float(fields[-1]) * 1000)
        if kind == "clock":
            sources[fields[1]] = fields[2]
    wires = {}
    for line in run_reference(folder, ports, True, ";".join(slews)):
        fields = line.split()
        if fields and fields[0] == "WIRE":
            if len(fields) != 4:
                raise ValueError(f"unparsed wire line: {line}")
            wires[fields[1]] = (float(fields[2]) * 1000, float(fields[3]) * 1000)
    missing = [port for port in ports if port not in arrivals["port"] or port not in wires]
    missing += [port for port in sources.values() if port not in wires]
    if missing or not arrivals["reference"] or not arrivals["clock"]:
        raise ValueError(f"arrival sessions left out {missing or 'the clocks'} in {folder}")
    for clock, port in sources.items():
        early, late = arrivals["clock"][clock]
        arrivals["clock"][clock] = (early - wires[port][0], late - wires[port][1])
    for port in ports:
        early, late = arrivals["port"][port]
        arrivals["port"][port] = (early - wires[port][0], late - wires[port][1])
    return arrivals


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

explained = []


def compare(level, views, run, mode):
    rows = []
    for corner, role in CORNERS:
        liberty = os.path.join(views, f"{level}_{role}.lib")
        folder = os.path.join(run, "timing", mode, corner)
        constraints = os.path.join(folder, "effective.sdc")
        facts = os.path.join(folder, "sta.tsv")
        missing = [path for path in (liberty, constraints, facts) if not os.path.isfile(path)]
        if missing:
            for path in missing:
                problem(f"check could not run: {path} does not exist")
            continue
        inputs = [port for groups in PORTS[level].values() for port in groups["inputs"]]
        try:
            pins = read_liberty(liberty)
            clocks, uncertainty, delays = read_constraints(constraints)
            slacks, references = read_facts(facts)
            arrivals = read_arrivals(folder, inputs)
        except (ValueError, OSError) as error:
            problem(f"unparsed: {error}")
            continue
        for interface, groups in PORTS[level].items():
            for output, ports in ((False, groups["inputs"]), (True, groups["outputs"])):
                for port in ports:
                    kinds = ("output",) if output else ("setup", "hold")
                    for kind in kinds:
                        side = "min" if kind == "hold" else "max"
                        try:
                            clock, budget = delays[(port, side)]
                            period = clocks[clock]
                            margin = uncertainty[(clock, "hold" if kind == "hold" else "setup")]
                            if clock not in references or clock not in arrivals["reference"]:
                                raise ValueError(f"no reference arrival of {clock} in {facts}")
                            reference_late = arrivals["reference"][clock][1]
                            clock_early, clock_late = arrivals["clock"][clock]
                            slack = worst(slacks, side, port, output)
                            model = liberty_arc(pins, port, kind, clock)
                        except KeyError as error:
                            problem(f"{corner} {port} {kind}: {error} not in {constraints}")
                            continue
                        except ValueError as error:
                            if str(error).startswith("no ") and (level, port, kind) in EXPLAINED:
                                explained.append(f"{corner} {port} {kind}: {error} "
                                                 f"({EXPLAINED[(level, port, kind)]})")
                            else:
                                problem(f"{corner} {port} {kind}: {error}")
                            continue
                        # What the Liberty arc should read for sign-off's slack, the
                        # arc counted from the clock's arrival at the level's clock
                        # pin; an input's arrival is the run's own at its loads
                        if kind == "setup":
                            implied = period - margin - slack - arrivals["port"][port][1] + clock_early
                        elif kind == "hold":
                            implied = arrivals["port"][port][0] - clock_late - margin - slack
                        else:
                            implied = period - margin - budget + reference_late - clock_late - slack
                        rows.append((corner, interface, port, kind, model, implied, slack))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(PORTS), default="srs_chest")
    parser.add_argument("--views", help="folder of LEVEL_slow.lib, LEVEL_typical.lib and LEVEL_fast.lib "
                                        "(default build/views/LEVEL)")
    parser.add_argument("--signoff", help="sign-off run folder (default build/signoff_run/LEVEL)")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()
    views = arguments.views or os.path.join("build/views", arguments.level)
    run = arguments.signoff or os.path.join("build/signoff_run", arguments.level)

    rows = compare(arguments.level, views, run, arguments.mode)
    print(f"Liberty {views}, sign-off {run}, mode {arguments.mode}, outputs at {LOAD_FF:g} fF")
    print("Implied: the arc that sign-off's slack gives, counted from the clock's arrival at the level's")
    print("clock pin, with the run's own early and late arrivals at the inputs and at the reference pin, each")
    print("port's own wire left in the arc (scripts/liberty_ports_ref.tcl). Diff is implied less Liberty: above")
    print(f"{SHORT_TOLERANCE_PS:g} ps the view reads short.")
    print(f"{'Corner':<7}{'Interface':<11}{'Port':<20}{'Arc':<8}{'Liberty':>10}{'Implied':>10}{'Diff':>9}{'Slack':>10}")
    short = 0
    for corner, interface, port, kind, model, implied, slack in rows:
        flag = ""
        if implied - model > SHORT_TOLERANCE_PS:
            short += 1
            flag = "  SHORT"
        print(f"{corner:<7}{interface:<11}{port:<20}{kind:<8}{model:>10.1f}{implied:>10.1f}"
              f"{implied - model:>9.1f}{slack:>10.1f}{flag}")
    for line in explained:
        print(f"NOT COMPARED  {line}")
    if rows:
        worst = max(implied - model for _, _, _, _, model, implied, _ in rows)
        print(f"Largest shortfall {worst:.1f} ps")
    if problems or short or not rows:
        print(f"LIBERTY_PORTS FAIL ({short} arcs short, {len(problems)} problems, {len(rows)} arcs compared, "
              f"{len(explained)} not compared)")
        sys.exit(1)
    print(f"LIBERTY_PORTS PASS ({len(rows)} arcs compared, none short by over {SHORT_TOLERANCE_PS:g} ps, "
          f"{len(explained)} not compared)")


if __name__ == "__main__":
    main()
