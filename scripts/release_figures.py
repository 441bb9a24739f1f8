#!/usr/bin/env python3
# =============================================================================
# release_figures.py    Figures and verdicts of sign-off runs as RST tables
# =============================================================================
#
# usage: scripts/release_figures.py TILE_REPORT TOP_REPORT [CHECKS_SUMMARY]
#
# Reads the report.json of a sign-off run of each level (srs_tile and
# srs_chest) and, if given, the own checks' summary of make signoff, and
# prints the tables that doc/release.rst carries: the verdict and open
# groups of each level, the main figures by target, and the own checks.
# A missing file, level, figure or check group stops it with an error, so
# that a table is never written from part of a run.

import json
import sys

TILE_FIGURES = [
    ("Setup slack at SS, func", "setup_slack_func_SS_ns", "ps", 1000.0),
    ("Hold slack at FF, func", "hold_slack_func_FF_ns", "ps", 1000.0),
    ("Hold slack at SS, shift", "hold_slack_shift_SS_ns", "ps", 1000.0),
    ("Placed cells", "placed_cells", "", 1.0),
    ("Die area", "die_area_um2", "um2", 1.0),
    ("Router violations", "router_violations", "", 1.0),
    ("Clock insertion at SS", "clock_arrival_clk_core_func_SS_ns", "ps", 1000.0),
    ("Clock insertion at FF", "clock_arrival_clk_core_func_FF_ns", "ps", 1000.0),
    ("Clock pin slew", "clock_slew_ps", "ps", 1.0),
    ("Power on the workload", "power_mw", "mW", 1.0),
    ("IR drop", "ir_drop_pct", "%", 1.0),
]

TOP_FIGURES = [
    ("Setup slack at SS, func", "setup_slack_func_SS_ns", "ps", 1000.0),
    ("Hold slack at SS, func", "hold_slack_func_SS_ns", "ps", 1000.0),
    ("Hold slack at FF, func", "hold_slack_func_FF_ns", "ps", 1000.0),
    ("Hold slack at SS, shift", "hold_slack_shift_SS_ns", "ps", 1000.0),
    ("Hold slack at FF, shift", "hold_slack_shift_FF_ns", "ps", 1000.0),
    ("Port time, six taps", "bench_port_cycles", "cycles", 1.0),
    ("Placed cells (top's own)", "placed_cells", "", 1.0),
    ("Cells, all levels (synthesized logic)", "all_levels_cells", "", 1.0),
    ("Die area", "die_area_um2", "um2", 1.0),
    ("Router violations", "router_violations", "", 1.0),
    ("Clock insertion at SS", "clock_arrival_clk_core_func_SS_ns", "ps", 1000.0),
    ("Clock insertion at FF", "clock_arrival_clk_core_func_FF_ns", "ps", 1000.0),
    ("Clock pin slew", "clock_slew_ps", "ps", 1.0),
    ("Power on the workload", "power_mw", "mW", 1.0),
    ("IR drop", "ir_drop_pct", "%", 1.0),
]


def fail(message):
    sys.stderr.write("release_figures: %s\n" % message)
    sys.exit(1)


def load(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail("%s: %s" % (path, error))
    for key in ("name", "verdict", "release", "figures", "checks"):
        if key not in report:
            fail("%s has no %s" % (path, key))
    if report["name"] != level:
        fail("%s is the run of %s, not %s" % (path, report["name"], level))
    return report


def table(rows, widths=None):
    if widths is None:
        widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def verdicts(reports):
    rows = [("Level", "Verdict", "Release bars", "Checks passed", "Open or failed")]
    for report in reports:
        passed = []
        other = []
        for name, check in report["checks"].items():
            status = check.get("status") if isinstance(check, dict) else None
            if status is None:
                fail("%s: check %s has no status" % (report["name"], name))
            if status == "pass":
                passed.append(name)
            else:
                other.append("%s (%s)" % (name, status))
        rows.append((report["name"], report["verdict"], "yes" if report["release"] else "no",
                     str(len(passed)), ", ".join(other) if other else "none"))
    return table(rows)


def figures(report, wanted):
    rows = [("Figure", "Value")]
    for label, key, unit, scale in wanted:
        if key not in report["figures"]:
            fail("%s has no figure %s" % (report["name"], key))
        entry = report["figures"][key]
        value = entry["value"] if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            fail("%s: figure %s is %r" % (report["name"], key, value))
        value *= scale
        if unit in ("ps",):
            text = "%+.1f ps" % value if "slack" in key else "%.1f ps" % value
        elif unit == "%":
            text = "%.2f%%" % value
        elif unit == "mW":
            text = "%.1f mW" % value
        elif unit == "um2":
            text = "{:,.1f} um2".format(value)
        elif unit:
            text = "{:,.0f} {}".format(value, unit)
        else:
            text = "{:,.0f}".format(value)
        rows.append((label, text))
    return table(rows)


def checks(path):
    rows = [("Own check", "Result", "Detail")]
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip()]
    except OSError as error:
        fail("%s: %s" % (path, error))
    if not lines:
        fail("%s is empty" % path)
    for line in lines:
        parts = line.split(None, 2)
        if len(parts) < 2 or parts[1] not in ("PASS", "FAIL"):
            fail("%s: unparsed line: %s" % (path, line))
        rows.append((parts[0], parts[1], parts[2] if len(parts) > 2 else ""))
    return table(rows)


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: release_figures.py TILE_REPORT TOP_REPORT [CHECKS_SUMMARY]")
    tile = load(argv[1], "srs_tile")
    top = load(argv[2], "srs_chest")
    print(verdicts([tile, top]))
    print()
    print("``srs_tile``:")
    print()
    print(figures(tile, TILE_FIGURES))
    print()
    print("``srs_chest``:")
    print()
    print(figures(top, TOP_FIGURES))
    if len(argv) == 4:
        print()
        print(checks(argv[3]))


if __name__ == "__main__":
    main(sys.argv)
