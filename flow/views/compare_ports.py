#!/usr/bin/env python3
# Compare port slack of the block and of its timing view

import argparse
import re
import sys


def read_table(file_name):
    rows = {}
    with open(file_name) as table:
        for line in table:
            kind, name, direction, first, second = line.split()
            values = [None if value == "-" else float(value) for value in (first, second)]
            rows[name] = (kind, direction, values)
    return rows


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def show(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--run", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    block = read_table(arguments.block)
    model = read_table(arguments.model)
    faults = []
    untimed = []
    groups = {}

    # Compare each port
    lines = [f"{'port':<18} {'dir':<4} {'check':<9} {'block':>8} {'view':>8} {'view-block':>10}  status"]
    for name in sorted(set(block) | set(model), key=lambda port: (group_name(port), port)):
        if name not in block or name not in model:
            faults.append(f"{name} is missing from the {'view' if name in block else 'block'}")
            continue
        kind, direction, block_values = block[name]
        view_values = model[name][2]
        checks = ("early", "late") if kind == "clock" else ("setup", "hold")
        for check, block_value, view_value in zip(checks, block_values, view_values):
            difference = None
            if block_value is None and view_value is None:
                status = "untimed"
                untimed.append(f"{name} {check}")
            elif block_value is None or view_value is None:
                status = "FAIL missing"
                faults.append(f"{name} {check} has no timing in the {'block' if block_value is None else 'view'}")
            else:
                difference = view_value - block_value
                if kind == "clock":
                    status = "insertion"
                elif difference > arguments.tolerance:
                    status = "FAIL optimistic"
                    faults.append(f"{name} {check} {difference * 1000:.0f} ps optimistic")
                else:
                    status = "pass"
            lines.append(f"{name:<18} {direction[:3]:<4} {check:<9} {show(block_value):>8} {show(view_value):>8} "
                         f"{show(difference):>10}  {status}")
            key = (group_name(name), direction[:3], check)
            entry = groups.setdefault(key, {"pins": set(), "block": None, "view": None,
                                            "low": None, "high": None, "status": set()})
            entry["pins"].add(name)
            for field, value in (("block", block_value), ("view", view_value)):
                if value is not None:
                    entry[field] = value if entry[field] is None else min(entry[field], value)
            if difference is not None:
                entry["low"] = difference if entry["low"] is None else min(entry["low"], difference)
                entry["high"] = difference if entry["high"] is None else max(entry["high"], difference)
            entry["status"].add(status.split()[0])

    # Summarize by port group
    summary = [f"{'group':<14} {'dir':<4} {'check':<6} {'pins':>4} {'block':>8} {'view':>8} "
               f"{'view-block':>17}  status"]
    for (group, direction, check), entry in sorted(groups.items()):
        spread = "-" if entry["low"] is None else (
            f"{entry['low']:.3f}" if abs(entry["high"] - entry["low"]) < 0.0005
            else f"{entry['low']:.3f}..{entry['high']:.3f}")
        status = "FAIL" if "FAIL" in entry["status"] else "/".join(sorted(entry["status"]))
        summary.append(f"{group:<14} {direction:<4} {check:<6} {len(entry['pins']):>4} {show(entry['block']):>8} "
                       f"{show(entry['view']):>8} {spread:>17}  {status}")

    verdict = "FAIL" if faults else "PASS"
    closing = (f"{arguments.run}: {verdict}, {len(faults)} faults, {len(untimed)} checks untimed in both, "
               f"tolerance {arguments.tolerance * 1000:.0f} ps")
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary + [""] + lines + [""]))
        report.write("untimed in both: " + ", ".join(untimed) + "\n")
        report.write("\n".join(f"fault: {fault}" for fault in faults) + "\n")
        report.write(closing + "\n")
    for line in summary:
        print(f"views-check: {arguments.run} {line}")
    for fault in faults[:20]:
        print(f"views-check: {arguments.run} fault {fault}")
    if len(faults) > 20:
        print(f"views-check: {arguments.run} {len(faults) - 20} more faults in {arguments.report}")
    print(f"views-check: {closing}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
