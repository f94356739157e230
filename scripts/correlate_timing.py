#!/usr/bin/env python3
# Compare the flow's endpoint slacks with those of a sign-off run
import argparse
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_signoff(path, delay):
    # Take the worst slack of each endpoint pin from the timer's table
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 6:
            raise ValueError(f"{path}: unread slack row '{line}'")
        pin, value = fields[5], float(fields[4])
        slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise ValueError(f"{path}: no {delay} slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare flow and sign-off endpoint slacks")
    parser.add_argument("--flow", required=True, type=Path, help="slack file of scripts/correlate_timing.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    args = parser.parse_args()

    flow = {}
    for line in args.flow.read_text().splitlines():
        scene, delay, slack, pin = line.split("\t")
        flow.setdefault((scene, delay), {})[pin] = float(slack)

    # A negative difference means that the flow is the more pessimistic of the two
    print(f"{'scene':<14}{'check':<7}{'ends':>6}{'flow worst':>12}{'sign-off':>10}{'mean diff':>11}{'lowest':>9}{'highest':>9}")
    for (scene, delay), slacks in sorted(flow.items()):
        mode, corner = scene.rsplit("_", 1)
        table = args.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv"
        signoff = read_signoff(table, delay)
        # Compare the endpoints that sign-off finds within 0.5 ns, which the flow's list
        # holds to 1.5 ns, so that neither side chooses the endpoints it is harder on
        pairs = []
        for pin, signoff_slack in signoff.items():
            if signoff_slack < 0.5:
                if pin not in slacks:
                    raise ValueError(f"{scene}: {pin} is at {signoff_slack:.3f} ns in sign-off, beyond 1.5 ns in the flow")
                pairs.append((slacks[pin], signoff_slack))
        if not pairs:
            print(f"{scene:<14}{delay:<7}{0:>6}  no endpoint within 0.5 ns")
            continue
        differences = [flow_slack - signoff_slack for flow_slack, signoff_slack in pairs]
        worst_flow = min(flow_slack for flow_slack, _ in pairs)
        worst_signoff = min(signoff.values())
        print(f"{scene:<14}{delay:<7}{len(pairs):>6}{worst_flow:>12.3f}{worst_signoff:>10.3f}"
              f"{statistics.mean(differences):>+11.3f}{min(differences):>+9.3f}{max(differences):>+9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
