#!/usr/bin/env python3
# =============================================================================
# rc_fit.py    Estimated against extracted parasitics, fit by layer
# =============================================================================

import argparse
import re
import statistics
import sys

import numpy as np

# Nets shorter than this, in um, stay out of the ratios and the fit
MIN_LENGTH_UM = 5.0
# A net lies on one layer when that layer holds this share of its wire
ONE_LAYER_SHARE = 0.9
# A layer is fitted only when it holds this share of all routed wire
MIN_LAYER_SHARE = 0.002


def fail(message):
    sys.exit(f"FAIL  {message}")


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    cap_scale = {"FF": 1.0, "PF": 1e3}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * cap_scale[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * res_scale[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * cap_unit, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                nets[net][1] += float(fields[3]) * res_unit
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def read_def(path):
    """Routed length by layer (um) and via count of every signal net."""
    scale = None
    nets = {}
    layers = []
    in_nets = False
    statement = []

    def route(tokens):
        length = {}
        vias = 0
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if layer is None or len(values) not in (2, 3):
                    fail(f"{path}: unparsed point {' '.join(tokens[index:close + 1])}")
                point = [last[i] if values[i] == "*" else int(values[i]) for i in range(2)] if last else \
                    [int(v) for v in values[:2]]
                if last:
                    length[layer] = length.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                last = point
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                last = [int(v) for v in tokens[index + 2:close]]
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "+":
                layer = None
                index += 1
            else:
                vias += 1
                index += 1
        return length, vias

    def finish(tokens):
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if "ROUTED" not in tokens or use in ("POWER", "GROUND"):
            return
        start = tokens.index("ROUTED") - 1
        length, vias = route(tokens[start:])
        for layer in length:
            if layer not in layers:
                layers.append(layer)
        nets[plain(tokens[1])] = (length, vias)

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                scale = float(fields[3])
            elif fields[0] == "NETS":
                if scale is None:
                    fail(f"{path}: NETS before UNITS")
                in_nets = True
            elif in_nets and fields[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets:
                if fields[0] == "-" and statement:
                    fail(f"{path}: net {statement[1]} has no closing semicolon")
                statement += fields
                if statement[-1] == ";":
                    finish(statement[:-1])
                    statement = []
    if not nets:
        fail(f"{path}: no routed signal net")
    layers.sort(key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for length, _ in nets.values():
        for layer in layers:
            length.setdefault(layer, 0.0)
    return layers, nets


def read_platform(path):
    """The platform's set_layer_rc and set_wire_rc values."""
    layer_rc = {}
    wire_rc = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc":
                name = options.get("-layer", options.get("-via"))
                layer_rc[name] = (float(options.get("-resistance", 0)), float(options.get("-capacitance", 0)))
            else:
                kind = words[1].lstrip("-")
                options = dict(zip(words[2::2], words[3::2]))
                wire_rc[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    if not layer_rc or "signal" not in wire_rc:
        fail(f"{path}: no set_layer_rc or set_wire_rc -signal")
    return layer_rc, wire_rc


def read_lines(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


# -----------------------------------------------------------------------------
# Parasitics by net
# -----------------------------------------------------------------------------

def compare(extracted, states, lengths, clocks):
    rows = [f"{'Estimate':<22} {'Nets':>7} {'C est/ext':>10} {'R est/ext':>10} "
            f"{'C median':>9} {'R median':>9} {'C p90':>7} {'R p90':>7}"]
    for name, nets in states:
        common = [n for n in extracted if n in nets and n in lengths and n not in clocks
                  and sum(lengths[n][0].values()) >= MIN_LENGTH_UM and extracted[n][0] > 0 and extracted[n][1] > 0]
        if not common:
            fail(f"{name}: no signal net of {MIN_LENGTH_UM} um or more in both files")
        cap_ratio = sorted(nets[n][0] / extracted[n][0] for n in common)
        res_ratio = sorted(nets[n][1] / extracted[n][1] for n in common)
        cap_total = sum(nets[n][0] for n in common) / sum(extracted[n][0] for n in common)
        res_total = sum(nets[n][1] for n in common) / sum(extracted[n][1] for n in common)
        p90 = len(common) * 9 // 10
        rows.append(f"{name:<22} {len(common):>7} {cap_total:>10.3f} {res_total:>10.3f} "
                    f"{statistics.median(cap_ratio):>9.3f} {statistics.median(res_ratio):>9.3f} "
                    f"{cap_ratio[p90]:>7.3f} {res_ratio[p90]:>7.3f}")
    return rows


def fit(extracted, placement, lengths, layer_names, clocks, platform_layers, platform_wires):
    nets = [n for n in extracted if n in lengths and n not in clocks
            and sum(lengths[n][0].values()) >= MIN_LENGTH_UM]
    if not nets:
        fail("no routed signal net to fit")
    total = {layer: sum(lengths[n][0][layer] for n in nets) for layer in layer_names}
    wire = sum(total.values())
    fitted = [layer for layer in layer_names if total[layer] >= MIN_LAYER_SHARE * wire]
    if not fitted:
        fail("no layer holds enough wire to fit")

    # Least squares over every net: C = sum c_l L_l, R = sum r_l L_l + r_via vias
    length = np.array([[lengths[n][0][layer] for layer in fitted] for n in nets])
    vias = np.array([[lengths[n][1]] for n in nets], dtype=float)
    cap = np.array([extracted[n][0] for n in nets])
    res = np.array([extracted[n][1] for n in nets])
    cap_fit = np.linalg.lstsq(length, cap, rcond=None)[0]
    res_fit = np.linalg.lstsq(np.hstack([length, vias]), res, rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit[:-1] <= 0).any():
        fail(f"fit has a value of zero or less: C {cap_fit}, R {res_fit}")

    # Nets that lie on one layer, as a check of the fit
    single = {}
    for layer in fitted:
        group = [n for n in nets if lengths[n][0][layer] >= ONE_LAYER_SHARE * sum(lengths[n][0].values())]
        if group:
            span = sum(sum(lengths[n][0].values()) for n in group)
            single[layer] = (len(group), sum(extracted[n][0] for n in group) / span,
                             sum(extracted[n][1] - res_fit[-1] * lengths[n][1] for n in group) / span)

    rows = [f"{'Layer':<6} {'Wire um':>11} {'Share':>6}  {'R fit':>8} {'R flow':>8} {'ratio':>6}  "
            f"{'C fit':>7} {'C flow':>7} {'ratio':>6}  {'One-layer nets':>14} {'R':>8} {'C':>7}"]
    lines = []
    for index, layer in enumerate(fitted):
        r_flow, c_flow = platform_layers.get(layer, (0.0, 0.0))
        r_fit = res_fit[index] / 1e3
        c_fit = cap_fit[index]
        count, c_one, r_one = single.get(layer, (0, float("nan"), float("nan")))
        rows.append(f"{layer:<6} {total[layer]:>11.0f} {total[layer] / wire:>6.1%}  {r_fit:>8.5f} {r_flow:>8.5f} "
                    f"{r_fit / r_flow if r_flow else float('nan'):>6.2f}  {c_fit:>7.4f} {c_flow:>7.4f} "
                    f"{c_fit / c_flow if c_flow else float('nan'):>6.2f}  {count:>14} {r_one / 1e3:>8.5f} {c_one:>7.4f}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {r_fit:.5e} -capacitance {c_fit:.5e}")
    rows.append(f"vias: {int(vias.sum())}, fitted {res_fit[-1]:.1f} ohm a via (R in kohm/um, C in fF/um)")

    # Placement estimates scale the Steiner length by one value for signals.
    # Their resistance also holds a part that does not scale with it (the
    # ratio of R to C varies from net to net), which is kept as estimated.
    r_signal, c_signal = platform_wires["signal"]
    steiner = [(n, placement[n][0] / c_signal) for n in nets if n in placement and placement[n][0] > 0]
    if not steiner:
        fail("no signal net with a placement estimate")
    span = sum(length for _, length in steiner)
    fixed = sum(placement[n][1] - r_signal * 1e3 * length for n, length in steiner)
    c_fit = sum(extracted[n][0] for n, _ in steiner) / span
    r_fit = (sum(extracted[n][1] for n, _ in steiner) - fixed) / span / 1e3
    routed = sum(sum(lengths[n][0].values()) for n, _ in steiner)
    rows.append(f"placement: {len(steiner)} nets, Steiner {span:.0f} um against routed {routed:.0f} um "
                f"({routed / span:.3f}), {fixed / 1e3:.0f} kohm of the estimate apart from the length; "
                f"set_wire_rc -signal R {r_fit:.5f} (flow {r_signal:.5f}), "
                f"C {c_fit:.4f} (flow {c_signal:.4f})")
    lines.append(f"set_wire_rc -signal -resistance {r_fit:.5e} -capacitance {c_fit:.5e}")
    return rows, lines


# -----------------------------------------------------------------------------
# Endpoint slack
# -----------------------------------------------------------------------------

def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}: unparsed line: {line.strip()}")
            slacks[fields[0]] = (float(fields[1]), fields[2])
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def slack_table(extracted, states, path_count):
    rows = [f"{'Estimate':<22} {'Endpoints':>9} {'Mean ps':>8} {'Max ps':>8} {'Min ps':>8} "
            f"{'Over 20 ps':>10} {'WNS est':>8} {'WNS ext':>8}"]
    for name, slacks in states:
        missing = [e for e in extracted if e not in slacks]
        if missing:
            fail(f"{name}: {len(missing)} endpoints without a path, first {missing[0]}")
        difference = [slacks[e][0] - extracted[e][0] for e in extracted]
        rows.append(f"{name:<22} {len(difference):>9} {statistics.mean(difference):>8.1f} "
                    f"{max(difference):>8.1f} {min(difference):>8.1f} "
                    f"{sum(d > 20 for d in difference):>10} {min(s[0] for s in slacks.values()):>8.1f} "
                    f"{min(s[0] for s in extracted.values()):>8.1f}")
    rows.append("")
    rows.append("Difference is estimated minus extracted slack, so a positive value is an optimistic estimate.")
    first = states[0]
    rows.append("")
    rows.append(f"Endpoints furthest from extraction in {first[0]}, slack in ps:")
    heading = f"{'Extracted':>9} " + " ".join(f"{name[:12]:>12}" for name, _ in states) + "  Start -> end"
    rows.append(heading)
    worst = sorted(extracted, key=lambda e: first[1][e][0] - extracted[e][0], reverse=True)[:path_count]
    for endpoint in worst + ["--"] + sorted(extracted, key=lambda e: extracted[e][0])[:path_count]:
        if endpoint == "--":
            rows.append("Worst extracted endpoints:")
            continue
        rows.append(f"{extracted[endpoint][0]:>9.1f} " + " ".join(f"{s[endpoint][0]:>12.1f}" for _, s in states)
                    + f"  {extracted[endpoint][1]} -> {endpoint}")
    return rows


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def named(values):
    pairs = []
    for value in values:
        if "=" not in value:
            fail(f"state {value} is not NAME=FILE")
        pairs.append(value.split("=", 1))
    return pairs


def write(path, rows):
    text = "\n".join(rows) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--extracted", required=True)
    nets.add_argument("--routed-def", required=True)
    nets.add_argument("--clock-nets", required=True)
    nets.add_argument("--state", action="append", required=True)
    nets.add_argument("--report", required=True)
    nets.add_argument("--platform")
    nets.add_argument("--fit")
    slack = commands.add_parser("slack")
    slack.add_argument("--extracted", required=True)
    slack.add_argument("--state", action="append", required=True)
    slack.add_argument("--paths", type=int, default=5)
    slack.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "nets":
        extracted = read_spef(args.extracted)
        layer_names, lengths = read_def(args.routed_def)
        clocks = read_lines(args.clock_nets)
        states = [(name, read_spef(path)) for name, path in named(args.state)]
        rows = ["Parasitics of signal nets, estimated over extracted (sums and per-net ratios)"]
        rows += compare(extracted, states, lengths, clocks)
        if args.fit:
            if not args.platform:
                fail("--fit needs --platform")
            platform_layers, platform_wires = read_platform(args.platform)
            placement = dict(states)["placement"]
            fit_rows, lines = fit(extracted, placement, lengths, layer_names, clocks, platform_layers, platform_wires)
            rows += ["", "Fit by routing layer, against the flow's values"] + fit_rows
            with open(args.fit, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        write(args.report, rows)
    else:
        extracted = read_slacks(args.extracted)
        states = [(name, read_slacks(path)) for name, path in named(args.state)]
        write(args.report, slack_table(extracted, states, args.paths))


if __name__ == "__main__":
    main()
