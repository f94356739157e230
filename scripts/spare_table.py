#!/usr/bin/env python3
"""Table of the spare groups of a placed or routed DEF."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

COMPONENT = re.compile(r"^\s*-\s+spare_(\d+)_(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def read_groups(path):
    """Return the cells of every spare group, with their masters and places in um."""
    groups = {}
    dbu = None
    with open(path) as layout:
        for line in layout:
            units = UNITS.match(line)
            if units:
                dbu = int(units.group(1))
            match = COMPONENT.match(line)
            if match:
                number, name, master, x, y = match.groups()
                groups.setdefault(int(number), []).append((name, master, int(x), int(y)))
    if dbu is None:
        sys.exit(f"spare_table: no UNITS line in {path}")
    return {number: [(name, master, x / dbu, y / dbu) for name, master, x, y in cells]
            for number, cells in groups.items()}


def commit():
    """Name the checkout's commit, and say whether the work tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return f"{head} (working tree)" if changed else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"spare_table: FAIL, no DEF {args.def_file}")
    print(f"spare_table: reading {args.def_file}")
    groups = read_groups(args.def_file)
    if not groups:
        sys.exit(f"spare_table: FAIL, no spare cells in {args.def_file}")
    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()

    # Say where the table comes from
    source = f"``{os.path.basename(args.def_file)}``"
    if args.run:
        source += f" of run {args.run}"
    revision = commit()
    if revision:
        source += f", at commit {revision}"
    spares = sum(1 for cells in groups.values() for name, master, x, y in cells if not name.startswith("tie_"))
    ties = sum(1 for cells in groups.values() for name, master, x, y in cells if name.startswith("tie_"))
    origin = (f"scripts/spare_table.py wrote this table (``make spare-table``) from {source}. The DEF's "
              f"SHA-256 begins with ``{digest[:16]}``. Write the table again after a layout change rather "
              "than editing it.")
    summary = (f"The layout holds {len(groups)} groups with {spares:,} spare cells and {ties} tie cells. A cell "
               "of a group is named ``spare_<group>_<cell>``, and its tie cells ``spare_<group>_tie_<n>`` drive "
               "the nets ``spare_<group>_low_<n>``. The place of a group is the mean origin of its cells, and "
               "the box is the extent of their origins. The specification (section Spare cells) explains "
               "the groups.")
    lines = ["============", "Spare groups", "============", ""]
    lines += textwrap.wrap(origin, 80) + [""] + textwrap.wrap(summary, 80) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 10 10 12 60",
        "",
        "   * - Group",
        "     - x (um)",
        "     - y (um)",
        "     - Box (um)",
        "     - Cells",
    ]
    for number in sorted(groups):
        cells = groups[number]
        xs = [x for name, master, x, y in cells]
        ys = [y for name, master, x, y in cells]
        kinds = sorted(master.replace("sg13g2_", "") for name, master, x, y in cells if not name.startswith("tie_"))
        tie_count = sum(1 for name, master, x, y in cells if name.startswith("tie_"))
        lines += [
            f"   * - {number}",
            f"     - {sum(xs) / len(xs):.1f}",
            f"     - {sum(ys) / len(ys):.1f}",
            f"     - {max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}",
            f"     - {', '.join(kinds)}; {tie_count} tielo",
        ]
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"spare_table: {len(groups)} groups, {spares} spare cells and {ties} tie cells written to {args.output}")


if __name__ == "__main__":
    main()
