#!/usr/bin/env python3
# Annotation and timing checks of a netlist run

import argparse
import re
import sys
from collections import Counter

SDF_LINE = re.compile(r"^\[sdf\] (.*)$", re.MULTILINE)
NOTE_TIME = re.compile(r"^\[([0-9.]+) us\] (.*)$")
LISTED = 20


def figure(pattern, text):
    match = re.search(pattern, text)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the run")
    parser.add_argument("--violations", required=True, help="violation report of the run")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the testbench")
    parser.add_argument("--allowed", required=True, help="cells whose checks may fail, one a line")
    parser.add_argument("--from-note", required=True, help="testbench note from which violations count")
    args = parser.parse_args()
    failures = []

    with open(args.log) as source:
        log = source.read()

    # Annotation
    lines = SDF_LINE.findall(log)
    if not lines:
        failures.append("no annotation summary in the log")
    for line in lines:
        print(f"gate check: annotation: {line}")
        cells = re.search(r"cells (\d+)/(\d+) matched", line)
        coverage = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated", line)
        missing = {
            "cells not found": figure(r"\((\d+) not found", line),
            "cell type mismatches": figure(r"(\d+) CELLTYPE mismatch", line),
            "interconnects unresolved": figure(r"(\d+) unresolved", line),
            "parse errors": figure(r"parse errors (\d+)", line),
            "skipped constructs": figure(r"skipped constructs (\d+)", line),
        }
        if not cells or not coverage or None in missing.values():
            failures.append("annotation summary not understood")
            continue
        print(f"gate check: {cells.group(1)} of {cells.group(2)} SDF cells matched, "
              f"{coverage.group(1)} of {coverage.group(2)} instances fully annotated")
        for what, count in missing.items():
            if count:
                failures.append(f"{count} {what} in the annotation")

    # Time from which violations count
    start_ps = None
    for line in log.splitlines():
        match = NOTE_TIME.match(line)
        if match and match.group(2) == args.from_note:
            start_ps = round(float(match.group(1)) * 1e6)
            break
    if start_ps is None:
        failures.append(f"no note '{args.from_note}' in the log")
        start_ps = 0

    # Violations
    with open(args.allowed) as source:
        allowed = {line.strip() for line in source if line.strip()}
    prefix = args.scope + "."
    early = 0
    expected = Counter()
    unexpected = Counter()
    with open(args.violations) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:4] != ["t", "instance", "cell", "check"]:
            failures.append(f"violation report {args.violations} has an unknown header")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                continue
            if int(fields[0]) < start_ps:
                early += 1
                continue
            name = fields[1][len(prefix):] if fields[1].startswith(prefix) else fields[1]
            if name in allowed:
                expected[(name, fields[3])] += 1
            else:
                unexpected[(name, fields[3])] += 1
    print(f"gate check: {early} violations before '{args.from_note}' at {start_ps / 1e6:.3f} us, not counted")
    print(f"gate check: {sum(expected.values())} violations on {len({name for name, _ in expected})} "
          f"of {len(allowed)} synchronizer first stages")
    for (name, check), count in sorted(expected.items()):
        print(f"gate check:   first stage {name} {check}: {count}")
    listed = sorted(unexpected.items(), key=lambda item: (-item[1], item[0]))
    for (name, check), count in listed[:LISTED]:
        print(f"gate check:   FAIL: {name} {check}: {count}")
    if len(listed) > LISTED:
        print(f"gate check:   and {len(listed) - LISTED} more cells and checks, in {args.violations}")
    if unexpected:
        failures.append(f"{sum(unexpected.values())} violations on {len({name for name, _ in unexpected})} "
                        f"other cells")

    for failure in failures:
        print(f"gate check: FAIL: {failure}")
    print(f"gate check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
