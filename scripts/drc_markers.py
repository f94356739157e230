#!/usr/bin/env python3
# DRC markers by rule
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
EXTRA_DECK = "sg13g2_maximal"
POINT = re.compile(r"(-?\d[\d.eE+-]*),(-?\d[\d.eE+-]*)")


def expected_decks(deck_dir, extra):
    # Name the tables as the kit's runner does, from the file names of its rule decks
    decks = {}
    for folder in TABLE_FOLDERS:
        for deck in sorted((deck_dir / "rule_decks" / folder).glob("*.drc")):
            parts = deck.stem.split("_")
            table = "_".join(parts[2:]) if len(parts) >= 3 else deck.stem
            decks[table] = f"KLayout DRC run for tables '{table}' completed"
    if not decks:
        raise ValueError(f"no rule decks under {deck_dir}/rule_decks")
    if extra:
        decks[EXTRA_DECK] = "KLayout DRC run for maximum ruleSet completed"
    return decks


def unfinished_decks(run_dir, top, decks):
    missing = []
    for name, finished in decks.items():
        logs = sorted(run_dir.glob(f"*_{top}_{name}.log"))
        if not logs or finished not in logs[0].read_text(errors="replace"):
            missing.append(name)
    return missing


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    texts = {}
    for category in root.iterfind(".//categories/category"):
        name = (category.findtext("name") or "").strip("'\"")
        texts[name] = " ".join((category.findtext("description") or "").split())
    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'\"")
        cell = (item.findtext("cell") or "").split(":")[0]
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(shapes)] or [(0.0, 0.0)]
        xs, ys = zip(*points)
        markers.append((rule, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, shapes))
    return texts, markers


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a run of the kit's DRC by rule")
    parser.add_argument("--run-dir", required=True, type=Path)
    parser.add_argument("--deck-dir", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--extra", action="store_true", help="the extra rule deck must have run too")
    parser.add_argument("--table", type=Path, help="write every marker to this TSV file")
    parser.add_argument("--places", type=int, default=3)
    args = parser.parse_args()

    # Check that every deck ran to its end
    # The kit's runner logs a deck that crashed and merges the others' reports, so a deck
    # that never finished would otherwise count as clean.
    decks = expected_decks(args.deck_dir, args.extra)
    missing = unfinished_decks(args.run_dir, args.top, decks)
    print(f"drc-markers: {len(decks) - len(missing)} of {len(decks)} decks finished")
    if missing:
        print(f"drc-markers: FAIL, unfinished or missing: {' '.join(missing)}")
        return 1

    # Read the merged report
    reports = sorted(args.run_dir.glob(f"*_{args.top}_full.lyrdb")) or sorted(args.run_dir.glob(f"*_{args.top}_*.lyrdb"))
    if len(reports) != 1:
        print(f"drc-markers: FAIL, expected one report in {args.run_dir}, found {len(reports)}")
        return 1
    try:
        texts, markers = read_markers(reports[0])
    except (OSError, ElementTree.ParseError) as error:
        print(f"drc-markers: FAIL, {reports[0]} is unreadable: {error}")
        return 1
    if not texts:
        print(f"drc-markers: FAIL, {reports[0]} declares no rule")
        return 1
    print(f"drc-markers: {reports[0].name} declares {len(texts)} rules")

    # Count the markers by rule
    by_rule = collections.defaultdict(list)
    for marker in markers:
        by_rule[marker[0]].append(marker)
    for rule, found in sorted(by_rule.items(), key=lambda entry: (-len(entry[1]), entry[0])):
        cells = collections.Counter(cell for _, cell, _, _, _ in found)
        places = ", ".join(f"({x:.2f}, {y:.2f})" for _, _, x, y, _ in found[:args.places])
        print(f"drc-markers: {rule}: {len(found)} markers, {texts.get(rule, rule)[:100]}")
        print(f"drc-markers:   cells {', '.join(f'{cell} {count}' for cell, count in cells.most_common(4))}; at {places}")

    if args.table:
        with args.table.open("w") as table:
            table.write("rule\tcell\tx_um\ty_um\tshapes\n")
            for rule, cell, x, y, shapes in markers:
                table.write(f"{rule}\t{cell}\t{x:.3f}\t{y:.3f}\t{shapes}\n")

    if markers:
        print(f"drc-markers: FAIL, {len(markers)} markers of {len(by_rule)} rules")
        return 1
    print("drc-markers: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
