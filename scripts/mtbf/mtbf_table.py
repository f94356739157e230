#!/usr/bin/env python3
# Synchronizer MTBF table

import argparse
import glob
import json
import math
import os
import sys

REQUIRED_HOURS = 1e9
MODES = ("func_a", "func_b", "scan")

# Domain clock of each port, by mode
# A port is taken to change at most once per cycle of its domain clock, as the interface
# asks a reset to stay low for two cycles. In scan mode the tester drives every port on
# clk_scan, so a port is timed wherever clk_scan receives it.
PORT_DOMAINS = {
    "func_a": {"rst_core_n": "clk_core_a", "rst_pix_n": "clk_pix_a", "rst_cfg_n": "clk_cfg", "rate_ack": "clk_pix_a"},
    "func_b": {"rst_core_n": "clk_core_b", "rst_pix_n": "clk_pix_b", "rst_cfg_n": "clk_cfg", "rate_ack": "clk_pix_b"},
    "scan": {"rst_core_n": "clk_scan", "rst_pix_n": "clk_scan", "rst_cfg_n": "clk_scan", "rate_ack": "clk_scan"},
}

# Fitted edges for a change of D and for a release of RESET_B
EDGES = {"d": ("rise", "fall"), "reset": ("release",)}


class TableError(Exception):
    pass


def sources_field(text):
    return set() if text == "-" else set(text.split(","))


def read_list(path, rows, flops):
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if fields[0] == "flop":
                if len(fields) < 3:
                    raise TableError("%s: a flop line needs a register and a reason" % where)
                flops[fields[1]] = " ".join(fields[2:])
                continue
            if len(fields) != 5:
                raise TableError("%s: expected instance, mode, clock, data sources and release sources" % where)
            instance, mode, clock, data, release = fields
            if mode not in MODES:
                raise TableError("%s: unknown mode %s" % (where, mode))
            if (instance, mode) in rows:
                raise TableError("%s: second row for %s in %s" % (where, instance, mode))
            rows[(instance, mode)] = {"instance": instance, "mode": mode, "clock": clock,
                                      "d": sources_field(data), "reset": sources_field(release)}


# Apply a bad input
# drop INSTANCE MODE removes a row, and settle INSTANCE MODE NS replaces the settling slack of
# every bit of that synchronizer.
def apply_case(path, rows, slack):
    with open(path) as case:
        for number, line in enumerate(case, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if fields[0] == "drop" and len(fields) == 3:
                if (fields[1], fields[2]) not in rows:
                    raise TableError("%s drops a row that the list lacks" % where)
                del rows[(fields[1], fields[2])]
            elif fields[0] == "settle" and len(fields) == 4:
                chains = slack["chain"].get((fields[2], fields[1]))
                if not chains:
                    raise TableError("%s names no synchronizer with a slack" % where)
                for chain in chains.values():
                    chain["slack_s"] = float(fields[3]) * 1e-9


def read_slack(paths):
    records = {"source": {}, "clock": {}, "sync": {}, "chain": {}, "input": {}, "offscan": {}}
    for path in paths:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                where = "%s:%d" % (path, number)
                try:
                    kind, mode = fields[0], fields[1]
                    if kind == "source" and len(fields) == 6:
                        records["source"][mode] = {"database": fields[2], "database_time": int(fields[3]),
                                                   "spef": fields[4], "spef_time": int(fields[5])}
                    elif kind == "clock" and len(fields) == 4:
                        records["clock"][(mode, fields[2])] = float(fields[3]) * 1e-9
                    elif kind == "sync" and len(fields) == 4:
                        records["sync"][(mode, fields[2])] = int(fields[3])
                    elif kind == "chain" and len(fields) == 8:
                        instance, first, cell, clock, stages, value = fields[2:8]
                        records["chain"].setdefault((mode, instance), {})[first] = {
                            "first": first, "cell": cell, "clock": clock,
                            "stages": int(stages), "slack_s": float(value) * 1e-9}
                    elif kind == "input" and len(fields) == 7:
                        instance, first, pin, source_kind, name = fields[2:7]
                        if pin not in EDGES or source_kind not in ("clock", "port"):
                            raise ValueError
                        bit = records["input"].setdefault((mode, instance, first), {"d": set(), "reset": set()})
                        bit[pin].add((source_kind, name))
                    elif kind == "offscan" and len(fields) == 4:
                        records["offscan"].setdefault(mode, {})[fields[2]] = fields[3]
                    else:
                        raise ValueError
                except ValueError:
                    raise TableError("%s: cannot read %s" % (where, line.strip()))
    return records


def read_fits(folder, corner):
    fits = {}
    for path in sorted(glob.glob(os.path.join(folder, "flop_*_%s_*.json" % corner))):
        with open(path) as fit:
            result = json.load(fit)
        fits[(result["cell"], result["edge"])] = result
    return fits


# Keep the sources that are not timed on the receiving clock
def asynchronous(sources, clock, mode):
    kept = set()
    for kind, name in sources:
        if kind == "clock" and name == clock:
            continue
        if kind == "port" and PORT_DOMAINS[mode].get(name) == clock == "clk_scan":
            continue
        kept.add(name)
    return kept


def source_rate(name, mode, periods):
    clock = PORT_DOMAINS[mode].get(name, name)
    if (mode, clock) not in periods:
        raise TableError("no toggle bound for %s in %s" % (name, mode))
    return 1.0 / periods[(mode, clock)]


def needed_fits(slack):
    needed = set()
    for (mode, instance), chains in slack["chain"].items():
        for first, chain in chains.items():
            bit = slack["input"].get((mode, instance, first), {"d": set(), "reset": set()})
            for pin in EDGES:
                if asynchronous(bit[pin], chain["clock"], mode):
                    needed.update((chain["cell"], edge) for edge in EDGES[pin])
    return sorted(needed)


# Work out one synchronizer in one mode
# Every bit gets the whole toggle rate of its sources, and the failure rates of the bits
# add. A change of D takes the worse of the rising and falling fits.
def evaluate(chains, inputs, mode, fits, periods):
    total = 0.0
    worst = None
    rates = []
    for first, chain in sorted(chains.items()):
        clock_hz = 1.0 / periods[(mode, chain["clock"])]
        bit_rate = 0.0
        for pin in EDGES:
            sources = asynchronous(inputs[first][pin], chain["clock"], mode)
            if not sources:
                continue
            data_hz = sum(source_rate(name, mode, periods) for name in sources)
            bit_rate += data_hz
            for edge in EDGES[pin]:
                if (chain["cell"], edge) not in fits:
                    raise TableError("no fit of %s for the %s edge" % (chain["cell"], edge))
            fit = max((fits[(chain["cell"], edge)] for edge in EDGES[pin]),
                      key=lambda item: item["t0_s"] * math.exp(-chain["slack_s"] / item["tau_s"]))
            failures = clock_hz * data_hz * fit["t0_s"] * math.exp(-chain["slack_s"] / fit["tau_s"])
            total += failures
            if worst is None or failures > worst[0]:
                worst = (failures, chain, fit)
        rates.append(bit_rate)
    if worst is None:
        return None
    _, chain, fit = worst
    return {
        "hours": 1.0 / total / 3600.0 if total > 0 else math.inf,
        "slack_ns": min(item["slack_s"] for item in chains.values()) * 1e9,
        "cell": chain["cell"], "edge": fit["edge"],
        "tau_ps": fit["tau_s"] * 1e12, "window_ps": fit["t0_s"] * 1e12,
        "data_hz": max(rates), "bits": len(chains),
    }


def frequency(hertz):
    return "%.1f MHz" % (hertz / 1e6)


def hours(value):
    if not math.isfinite(value):
        return "over 1e300"
    exponent = math.floor(math.log10(value))
    return "%.1fe%d" % (value / 10 ** exponent, exponent)


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--case", help="bad input that drops rows or replaces settling slack")
    parser.add_argument("--constants", required=True, help="folder of the fit results")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--slack", nargs="+", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--list-fits", action="store_true", help="print the fit files that the netlist needs")
    parser.add_argument("--output")
    args = parser.parse_args()

    slack = read_slack(args.slack)
    if args.list_fits:
        for cell, edge in needed_fits(slack):
            print(os.path.join(args.constants, "flop_%s_%s_%s.json" % (cell, args.corner, edge)))
        return

    rows = {}
    flops = {}
    read_list(args.synchronizers, rows, flops)
    if args.case:
        apply_case(args.case, rows, slack)
        print("mtbf: bad input %s applied" % args.case)
    fits = read_fits(args.constants, args.corner)
    periods = slack["clock"]
    modes = [mode for mode in MODES if mode in slack["source"]]
    print("mtbf: %d rows, %d fits, slack of %s" % (len(rows), len(fits), ", ".join(modes)))
    problems = []

    # Refuse slack of another layout or without routed parasitics
    for mode in MODES:
        if mode not in slack["source"]:
            problems.append("no settling slack for mode %s" % mode)
            continue
        source = slack["source"][mode]
        print("mtbf: %s: slack from %s with %s" % (mode, source["database"], source["spef"]))
        if source["spef"] == "none":
            problems.append("the slack of %s is estimated from placement, not routed parasitics" % mode)
        elif (source["database"], source["spef"]) != (args.database, args.spef):
            problems.append("the slack of %s comes from %s with %s, not %s with %s; remove it to rerun"
                            % (mode, source["database"], source["spef"], args.database, args.spef))
        else:
            for name, stamp in ((source["database"], source["database_time"]), (source["spef"], source["spef_time"])):
                if not os.path.exists(name) or int(os.path.getmtime(name)) != stamp:
                    problems.append("%s has changed since the slack of %s was taken; remove it to rerun" % (name, mode))

    # Compare the netlist's synchronizers with the list
    for mode in modes:
        found = {instance for (record_mode, instance) in slack["sync"] if record_mode == mode}
        listed = {instance for (instance, row_mode) in rows if row_mode == mode}
        for instance in sorted(found - listed):
            problems.append("%s is a synchronizer in the netlist but has no row for %s" % (instance, mode))
        for instance in sorted(listed - found):
            problems.append("the row of %s for %s names no synchronizer in the netlist" % (instance, mode))

    # Account for every register off the scan clock
    if "scan" in modes and "scan" not in slack["offscan"]:
        problems.append("the slack of scan lists no register off the scan clock")
    for mode, registers in sorted(slack["offscan"].items()):
        for register, clocks in sorted(registers.items()):
            base = register.split("$")[0]
            if base.split(".sync_q")[0] in {instance for (record_mode, instance) in slack["sync"] if record_mode == mode}:
                continue
            if base in flops:
                print("mtbf: %s on %s is no synchronizer: %s" % (base, clocks, flops[base]))
                continue
            problems.append("%s stays on %s in %s and is neither a synchronizer stage nor listed" % (base, clocks, mode))
    listed_flops = {register.split("$")[0] for registers in slack["offscan"].values() for register in registers}
    for base in sorted(set(flops) - listed_flops):
        problems.append("the flop line of %s names no register off the scan clock" % base)

    # Work out each row
    below = []
    results = {}
    for (instance, mode), row in sorted(rows.items(), key=lambda item: MODES.index(item[0][1])):
        if mode not in modes or (mode, instance) not in slack["sync"]:
            continue
        chains = slack["chain"].get((mode, instance), {})
        if not chains:
            problems.append("%s has no stage-to-stage path in %s" % (instance, mode))
            continue
        clocks = {chain["clock"] for chain in chains.values()}
        if clocks != {row["clock"]}:
            problems.append("%s runs on %s in %s, but its row says %s" % (instance, ", ".join(sorted(clocks)), mode, row["clock"]))
            continue
        inputs = {first: slack["input"].get((mode, instance, first), {"d": set(), "reset": set()}) for first in chains}
        mismatch = False
        for pin in EDGES:
            found = set().union(*(asynchronous(bit[pin], row["clock"], mode) for bit in inputs.values()))
            if found != row[pin]:
                problems.append("%s in %s: the %s pins are driven from %s, but its row says %s"
                                % (instance, mode, "data" if pin == "d" else "reset",
                                   ",".join(sorted(found)) or "-", ",".join(sorted(row[pin])) or "-"))
                mismatch = True
        if mismatch:
            continue
        try:
            result = evaluate(chains, inputs, mode, fits, periods)
        except TableError as error:
            problems.append("%s in %s: %s" % (instance, mode, error))
            continue
        results[(instance, mode)] = result
        slack_ns = min(chain["slack_s"] for chain in chains.values()) * 1e9
        if result is None:
            print("mtbf: %-34s %-6s %-10s t_r %6.3f ns  timed on its own clock" % (instance, mode, row["clock"], slack_ns))
            continue
        print("mtbf: %-34s %-6s %-10s t_r %6.3f ns  f_data %10s  %s %s  MTBF %s h"
              % (instance, mode, row["clock"], result["slack_ns"], frequency(result["data_hz"]),
                 result["cell"], result["edge"], hours(result["hours"])), flush=True)
        if result["hours"] < REQUIRED_HOURS:
            below.append("%s in %s: %s h" % (instance, mode, hours(result["hours"])))

    # Write one table per mode
    if args.output:
        text = []
        for mode in modes:
            lines = []
            for (instance, row_mode), row in rows.items():
                if row_mode != mode or (instance, mode) not in results:
                    continue
                result = results[(instance, mode)]
                sources = ", ".join(sorted(row["d"] | row["reset"]))
                slack_ns = min(chain["slack_s"] for chain in slack["chain"][(mode, instance)].values()) * 1e9
                if result is None:
                    lines.append([instance, row["clock"], "none", "%.3f" % slack_ns, "", "", "", "",
                                  "timed on %s" % row["clock"]])
                    continue
                figure = hours(result["hours"])
                if result["hours"] < REQUIRED_HOURS:
                    figure += " (under the bar)"
                lines.append([instance, row["clock"], sources, "%.3f" % result["slack_ns"],
                              frequency(result["data_hz"]), result["edge"],
                              "%.1f" % result["tau_ps"], "%.1f" % result["window_ps"], figure])
            text.append(mode)
            text.append("~" * len(mode))
            text.append("")
            text.extend(simple_table(["Synchronizer", "Clock", "Asynchronous sources", "t_r (ns)",
                                      "Toggle rate", "Edge", "tau (ps)", "Tw (ps)", "MTBF (h)"], lines))
            text.append("")
        lines = []
        for cell, edge in [item for item in needed_fits(slack) if item in fits]:
            fit = fits[(cell, edge)]
            lines.append([cell, edge, "%.1f" % (fit["tau_s"] * 1e12), "%.1f" % (fit["t0_s"] * 1e12),
                          "%.1f" % (fit["nominal_clock_to_q_s"] * 1e12), str(fit["fit_points"]),
                          "%.0e to %.0e" % (fit["fit_offset_min_s"], fit["fit_offset_max_s"]),
                          "%.2f" % (fit["rms_residual_s"] * 1e12)])
        text.append("Flop constants")
        text.append("~" * len("Flop constants"))
        text.append("")
        text.extend(simple_table(["Cell", "Edge", "tau (ps)", "Tw (ps)", "Clock-to-Q (ps)", "Points",
                                  "Offsets (s)", "Residual rms (ps)"], lines))
        text.append("")
        with open(args.output, "w") as output:
            output.write("\n".join(text))
        print("mtbf: wrote %s" % args.output)

    # Report the lowest figure of each mode and the verdict
    for mode in modes:
        figures = [(result["hours"], instance) for (instance, row_mode), result in results.items()
                   if row_mode == mode and result is not None]
        if figures:
            lowest, instance = min(figures)
            print("mtbf: %s: lowest %s h at %s" % (mode, hours(lowest), instance))
    for problem in problems:
        print("mtbf: FAIL: %s" % problem, file=sys.stderr)
    for item in below:
        print("mtbf: FAIL: %s is under 1e9 hours" % item, file=sys.stderr)
    if problems or below:
        sys.exit(1)
    print("mtbf: PASS, every synchronizer at 1e9 h or more in %s" % ", ".join(modes))


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        print("mtbf: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
