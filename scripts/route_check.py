#!/usr/bin/env python3
# Routed design check
import argparse
import re
import sys
from pathlib import Path

KEY_PREFIX = "route_check_"


def read_pending(path):
    # Keep the project's own rows, whose keys have no colon
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0]:
            continue
        if fields[0].startswith(KEY_PREFIX):
            rows[fields[0]] = (number, fields[1].strip() if len(fields) > 1 else "")
    return rows


def count_violations(path, allowed_lines):
    # Count the entries of a router report and refuse any line it cannot place
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            count += 1
        elif not any(text.startswith(start) for start in allowed_lines):
            raise ValueError(f"{path}:{number}: unread line '{text}'")
    return count


def count_antenna_nets(path):
    # Count nets with a violated ratio
    nets = set()
    net = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("Net:"):
            net = text.split(None, 1)[1]
        elif net is None:
            raise ValueError(f"{path}:{number}: line before the first net '{text}'")
        elif not re.match(r"(Pin|Layer|Partial area ratio|Cumulative area ratio|Required ratio):", text):
            raise ValueError(f"{path}:{number}: unread line '{text}'")
        if "(VIOLATED)" in text:
            nets.add(net)
    return len(nets)


def read_overflow(path):
    # Take the total row of the last congestion table in the log
    total = None
    in_table = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["Layer", "Resource", "Demand"]:
            in_table = True
        elif in_table and fields[:1] == ["Total"]:
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                raise ValueError(f"{path}: unread total row '{line.strip()}'")
            total = int(match.group(3))
            in_table = False
    if total is None:
        raise ValueError(f"{path}: no congestion table")
    return total


def read_timing(path, scenes):
    # Read setup, TNS and hold of each scene
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != ["scene", "setup", "(ns)", "tns", "(ns)", "hold", "(ns)"]:
        raise ValueError(f"{path}: unexpected header")
    figures = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: unread line '{line.strip()}'")
        figures[fields[0]] = dict(zip(("setup", "tns", "hold"), fields[1:]))
    missing = [scene for scene in scenes if scene not in figures]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return figures


class Tally:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.failed = 0

    def judge(self, key, figure, unit, good, rule):
        # Compare one figure and look up a pending row when it misses
        key = KEY_PREFIX + key
        if good:
            verdict = "pass"
            self.passed += 1
        elif key in self.pending:
            number, reason = self.pending[key]
            verdict = f"pending (line {number}: {reason})"
            self.used.add(key)
            self.passed += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"route-check: {key:<34} {figure:>10} {unit:<10} {rule:<12} {verdict}")

    def broken(self, key, message):
        # Fail a figure that could not be read
        self.failed += 1
        print(f"route-check: {KEY_PREFIX + key:<34} {'-':>10} {'':<10} {'':<12} FAIL ({message})")


def main():
    parser = argparse.ArgumentParser(description="Check the routed run's reports")
    parser.add_argument("--build", required=True, type=Path, help="build folder of the routed run")
    parser.add_argument("--pending", required=True, type=Path, help="list of open items")
    parser.add_argument("--modes", required=True, nargs="+", help="timing modes")
    args = parser.parse_args()

    build = args.build
    pending = read_pending(args.pending)
    tally = Tally(pending)
    print(f"route-check: open items from {args.pending}, {len(pending)} rows of this check")

    # Router violations, before and after fill
    violation_lines = ("srcs:", "comment:", "bbox =")
    for key, name in (("drc", "route_drc.rpt"), ("drc_eco1", "eco1_drc.rpt"), ("drc_eco2", "eco2_drc.rpt"), ("drc_eco", "eco_drc.rpt"), ("drc_final", "final_drc.rpt")):
        path = build / name
        print(f"route-check: reading {path}")
        try:
            count = count_violations(path, violation_lines)
            tally.judge(key, count, "violations", count == 0, "== 0")
        except (OSError, ValueError) as error:
            tally.broken(key, error)

    # Antennas after fill
    path = build / "final_antenna.rpt"
    print(f"route-check: reading {path}")
    try:
        count = count_antenna_nets(path)
        tally.judge("antenna", count, "nets", count == 0, "== 0")
    except (OSError, ValueError) as error:
        tally.broken("antenna", error)

    # Global-route overflow
    # The routing stages write a congestion report only where overflow remains.
    path = build / "groute.log"
    print(f"route-check: reading {path}")
    try:
        overflow = read_overflow(path)
        for name in ("groute_congestion.rpt", "route_congestion.rpt"):
            report = build / name
            if report.exists():
                print(f"route-check: reading {report}")
                overflow += count_violations(report, violation_lines)
        tally.judge("overflow", overflow, "tracks", overflow == 0, "== 0")
    except (OSError, ValueError) as error:
        tally.broken("overflow", error)

    # Setup, TNS and hold of every scene
    scenes = [f"{mode}_{corner}" for mode in args.modes for corner in ("slow", "fast")]
    path = build / "final_timing.rpt"
    print(f"route-check: reading {path}")
    try:
        figures = read_timing(path, scenes)
    except (OSError, ValueError) as error:
        figures = {}
        for scene in scenes:
            for kind in ("setup", "tns", "hold"):
                tally.broken(f"{kind}_{scene}", error)
    for scene in scenes if figures else []:
        for kind in ("setup", "tns", "hold"):
            text = figures[scene][kind]
            try:
                value = float(text)
            except ValueError:
                tally.broken(f"{kind}_{scene}", f"'{text}' is not a slack")
                continue
            tally.judge(f"{kind}_{scene}", f"{value:.3f}", "ns", value >= 0.0, ">= 0")

    # Refuse rows that list nothing that fails
    for key in sorted(set(pending) - tally.used):
        number, reason = pending[key]
        tally.failed += 1
        print(f"route-check: {args.pending} line {number} lists {key}, which does not fail; remove the row")

    print(f"route-check: {tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
