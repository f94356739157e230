#!/usr/bin/env python3
# Synchronizer MTBF table

import argparse
import glob
import json
import math
import os
import sys

REQUIRED_HOURS = 1e9
MODES = {"A": "func_a", "B": "func_b"}

# Periods in ns by clock and mode
PERIODS = {
    "clk_core": {"A": 7.692, "B": 12.820},
    "clk_pix": {"A": 9.259, "B": 15.384},
    "clk_cfg": {"A": 15.384, "B": 25.640},
    "clk_core_a": {"A": 7.692, "B": 7.692},
    "clk_core_b": {"A": 12.820, "B": 12.820},
    "clk_pix_a": {"A": 9.259, "B": 9.259},
    "clk_pix_b": {"A": 15.384, "B": 15.384},
}

# Toggle bounds in Hz by basis and mode
# A line is 1,688 pixel clocks in A and 1,344 in B. A register write takes at least two
# cfg cycles. A reset pin is taken to change at most once a microsecond.
TOGGLES = {
    "line": {"A": 1e9 / (1688 * 9.259), "B": 1e9 / (1344 * 15.384)},
    "register": {"A": 1e9 / (2 * 15.384), "B": 1e9 / (2 * 25.640)},
    "core": {"A": 1e9 / 7.692, "B": 1e9 / 12.820},
    "pixel": {"A": 1e9 / 9.259, "B": 1e9 / 15.384},
    "reset": {"A": 1e6, "B": 1e6},
}

# Fitted edges that apply to each kind of input
EDGES = {"d": ("rise", "fall"), "reset": ("release",)}


def read_synchronizers(path):
    rows = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            instance, signal, kind, clock_a, clock_b, stages, cell, toggle, changes = fields
            rows.append({
                "instance": instance, "signal": signal, "input": kind,
                "clock": {"A": clock_a, "B": clock_b}, "stages": int(stages),
                "cell": cell, "toggle": toggle, "changes": int(changes),
            })
    return rows


def read_slack(paths):
    slack = {}
    for path in paths:
        with open(path) as report:
            for line in report:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                instance, mode, value = fields
                slack[(instance, mode)] = float(value)
    return slack


def read_constants(folder, corner):
    constants = {}
    for path in sorted(glob.glob(os.path.join(folder, "flop_*_%s_*.json" % corner))):
        with open(path) as fit:
            result = json.load(fit)
        constants[(result["cell"], result["edge"])] = result
    return constants


def log10_mtbf_hours(settle_ns, tau, window, clock_hz, data_hz):
    exponent = settle_ns * 1e-9 / tau / math.log(10)
    return exponent - math.log10(window * clock_hz * data_hz) - math.log10(3600.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--constants", required=True, help="folder of the fit results")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--slack", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = read_synchronizers(args.synchronizers)
    slack = read_slack(args.slack)
    constants = read_constants(args.constants, args.corner)
    print("mtbf: %d synchronizers, %d slack figures, %d fits" % (len(rows), len(slack), len(constants)))

    # Check that every synchronizer the timing run found is listed
    problems = []
    listed = {row["instance"] for row in rows}
    for instance, mode in sorted(slack):
        if instance not in listed:
            problems.append("%s has settling slack in %s but no row in %s" % (instance, mode, args.synchronizers))

    # Work out each row in each mode
    # Every fitted edge that applies is tried and the lowest MTBF kept.
    below = []
    table = []
    for row in rows:
        entry = {"row": row}
        for mode, mode_name in MODES.items():
            key = (row["instance"], mode_name)
            fits = [constants.get((row["cell"], edge)) for edge in EDGES[row["input"]]]
            if key not in slack:
                problems.append("no settling slack for %s in %s" % key)
                continue
            if None in fits:
                problems.append("no %s fit of %s for %s" % (args.corner, row["cell"], row["instance"]))
                continue
            clock_hz = 1e9 / PERIODS[row["clock"][mode]][mode]
            data_hz = TOGGLES[row["toggle"]][mode] * row["changes"]
            worst = min((log10_mtbf_hours(slack[key], fit["tau_s"], fit["t0_s"], clock_hz, data_hz), fit["edge"])
                        for fit in fits)
            entry[mode] = {"slack": slack[key], "clock_hz": clock_hz, "data_hz": data_hz,
                           "log10_hours": worst[0], "edge": worst[1]}
            if worst[0] < math.log10(REQUIRED_HOURS):
                below.append("%s in %s" % (row["instance"], mode))
            print("mtbf: %-34s %s t_r %7.3f ns f_clk %6.1f MHz f_data %10.4g Hz MTBF 10^%.1f h (%s)"
                  % (row["instance"], mode, slack[key], clock_hz / 1e6, data_hz, worst[0], worst[1]))
        table.append(entry)

    # Write the table
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Stages",
        "     - t_r A (ns)",
        "     - MTBF A (h)",
        "     - t_r B (ns)",
        "     - MTBF B (h)",
    ]
    for entry in table:
        lines.append("   * - %s" % entry["row"]["instance"])
        lines.append("     - %d" % entry["row"]["stages"])
        for mode in MODES:
            if mode not in entry:
                lines.extend(["     - missing", "     - missing"])
                continue
            figure = "10^%d" % math.floor(entry[mode]["log10_hours"])
            if entry[mode]["log10_hours"] < math.log10(REQUIRED_HOURS):
                figure += " (below 10^9)"
            lines.append("     - %.2f" % entry[mode]["slack"])
            lines.append("     - %s" % figure)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("mtbf: wrote %s" % args.output)

    # Report the verdict
    for problem in problems:
        print("mtbf: FAIL: %s" % problem, file=sys.stderr)
    for item in below:
        print("mtbf: FAIL: %s is below 10^9 hours and needs a third stage" % item, file=sys.stderr)
    if problems or below:
        sys.exit(1)
    worst = min((entry[mode]["log10_hours"], entry["row"]["instance"], mode)
                for entry in table for mode in MODES)
    print("mtbf: PASS, lowest 10^%.1f h at %s in mode %s" % worst)


if __name__ == "__main__":
    main()
