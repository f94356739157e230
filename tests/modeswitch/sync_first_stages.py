#!/usr/bin/env python3
# Synchronizer first stages of a netlist

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
STAGE = re.compile(r"^(.*)\.sync_q\[\d+\]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Repair and hold buffers may stand between two stages.
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")


def plain(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read every cell with its pins
    with open(args.netlist) as source:
        text = source.read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        reference, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (reference, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    print(f"sync stages: {len(cells)} cells read from {args.netlist}")

    # Group the stage registers by synchronizer
    stages = defaultdict(list)
    for name, (reference, pins) in cells.items():
        match = STAGE.match(name)
        if match and "D" in pins and "CLK" in pins:
            stages[match.group(1)].append(name)

    # Keep the stages whose D is not driven by a stage of the same synchronizer
    firsts = []
    for instance, names in sorted(stages.items()):
        for name in sorted(names):
            source_cell = driver.get(cells[name][1]["D"])
            while source_cell and PASS_CELLS.match(cells[source_cell][0]):
                source_cell = driver.get(cells[source_cell][1].get("A", ""))
            if source_cell not in names:
                firsts.append(name)
        count = sum(name in firsts for name in names)
        if count == 0 or count == len(names):
            print(f"sync stages: FAIL: {instance} has {count} first stages among {len(names)} registers")
            return 1

    with open(args.output, "w") as target:
        target.write("".join(name + "\n" for name in firsts))
    print(f"sync stages: {len(firsts)} first stages in {len(stages)} synchronizers, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
