#!/usr/bin/env python3
# Ends of the asynchronous inputs against their list

import argparse
import os
import sys

DELAYS = (("max", "late"), ("min", "early"))


def read_list(file_name):
    entries = []
    with open(file_name) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("bound", "check") or fields[3] not in ("check", "cut"):
                raise SystemExit(f"port-ends: {file_name}:{number}: cannot read '{line.strip()}'")
            modes, port, late, early, pins = fields
            entries.append({"modes": modes.split(","), "port": port, "late": late, "early": early,
                            "pins": pins})
    return entries


def read_table(file_name):
    table = {"listed": {}, "end": {}, "reached": {}}
    with open(file_name) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "listed":
                _, port, pattern, pin = fields
                table["listed"].setdefault((port, pattern), [])
                if pin != "-":
                    table["listed"][(port, pattern)].append(pin)
            elif fields[0] == "end":
                _, port, delay, pin, role, bound, clock, slack = fields
                table["end"][(port, delay, pin)] = {"role": role, "bound": bound, "clock": clock,
                                                    "slack": float(slack)}
            elif fields[0] == "reached":
                _, port, pin, kind = fields
                table["reached"][(port, pin)] = kind
    return table


def show(value):
    return "-" if value is None else f"{value:.3f}"


def check_mode(mode, entries, table, faults):
    """Sort every end of the mode into its list entry and collect the faults."""
    mode_entries = [entry for entry in entries if mode in entry["modes"]]
    groups = []
    for entry in mode_entries:
        group = dict(entry, ends={})
        if not entry["pins"].startswith("clock:"):
            pins = table["listed"].get((entry["port"], entry["pins"]))
            if pins is None:
                faults.append(f"{mode} {entry['port']}: {entry['pins']} was not looked up")
                pins = []
            elif not pins:
                faults.append(f"{mode} {entry['port']}: {entry['pins']} matches no pin")
            group["members"] = set(pins)
        groups.append(group)

    def find_group(port, pin, clock):
        for group in groups:
            if group["port"] == port and "members" in group and pin in group["members"]:
                return group
        for group in groups:
            if group["port"] == port and group["pins"] == f"clock:{clock}":
                return group
        return None

    # Sort the timed ends
    outside = []
    for (port, delay, pin), end in sorted(table["end"].items()):
        group = find_group(port, pin, end["clock"])
        if group is None:
            outside.append((port, delay, pin, end))
            faults.append(f"{mode} {port}: {dict(DELAYS)[delay]} end {pin} ({end['role']}, {end['clock']}) "
                          f"is outside the list")
            continue
        group["ends"].setdefault(pin, {})[delay] = end
        expected = group["late"] if delay == "max" else group["early"]
        if expected == "cut":
            faults.append(f"{mode} {port}: {pin} has an early path ({end['role']}) where the list cuts it")
        elif expected != end["bound"]:
            faults.append(f"{mode} {port}: {pin} {end['role']} is timed as a {end['bound']}, "
                          f"listed as a {expected}")

    # Each listed end must be timed as listed
    for group in groups:
        port = group["port"]
        members = group.get("members", set(group["ends"]))
        if "members" not in group and not members:
            faults.append(f"{mode} {port}: no end on {group['pins'][len('clock:'):]}")
        for pin in sorted(members):
            timed = group["ends"].get(pin, {})
            if "max" not in timed:
                faults.append(f"{mode} {port}: listed end {pin} has no late path")
            if group["early"] == "check" and "min" not in timed:
                faults.append(f"{mode} {port}: listed end {pin} has no early path")

    # Registers that a port reaches must be timed
    unchecked = {}
    for (port, pin), kind in sorted(table["reached"].items()):
        if kind == "register":
            faults.append(f"{mode} {port}: reaches {pin} of a register or clock gate, untimed")
        elif kind == "logic":
            unchecked.setdefault(port, []).append(pin)
    return groups, outside, unchecked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--tables", required=True, help="folder with ends_MODE_SESSION.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="the first one is reported in full")
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    entries = read_list(arguments.list)
    faults = []
    lines = []
    slack_heads = " ".join(f"{session[:8]:>8}" for session in arguments.sessions)
    summary = [f"{'mode':<7} {'port':<11} {'pins':<48} {'ends':>5}  {'late':<21} {slack_heads}  "
               f"{'early':<21} {slack_heads}"]
    counted = 0
    for mode in arguments.modes:
        tables = {}
        for session in arguments.sessions:
            file_name = os.path.join(arguments.tables, f"ends_{mode}_{session}.txt")
            if not os.path.isfile(file_name) or os.path.getsize(file_name) == 0:
                faults.append(f"{mode}: no table from the {session} session ({file_name})")
                continue
            tables[session] = read_table(file_name)
        if not tables:
            continue

        # The sessions must time the same ends
        first, table = next(iter(tables.items()))
        for session, other in tables.items():
            if other is table:
                continue
            for key in sorted(set(table["end"]) ^ set(other["end"])):
                side = first if key in table["end"] else session
                faults.append(f"{mode} {key[0]}: {dict(DELAYS)[key[1]]} end {key[2]} is timed by {side} alone")
            if table["listed"] != other["listed"]:
                faults.append(f"{mode}: {first} and {session} expand the listed pins differently")

        # Sort each session's ends into the list
        sorted_ends = {}
        for session, session_table in tables.items():
            session_faults = []
            sorted_ends[session] = check_mode(mode, entries, session_table, session_faults)
            faults.extend(f"{fault} ({session})" for fault in session_faults)

        # Report the ends of the first session with the slack of every session
        groups, outside, unchecked = sorted_ends[first]
        lines.append(f"== {mode}: late and early check of each end, with its clock and the slack in ns "
                     f"from {', '.join(tables)}")
        for index, group in enumerate(groups):
            ends = group["ends"]
            counted += len(ends)
            columns = []
            for delay, _ in DELAYS:
                timed = [end[delay] for end in ends.values() if delay in end]
                kind = ("/".join(sorted({end["role"] for end in timed})) + " "
                        + "/".join(sorted({end["bound"] for end in timed}))) if timed else "cut"
                slacks = []
                for session in arguments.sessions:
                    other = sorted_ends[session][0][index]["ends"] if session in sorted_ends else {}
                    slacks.append(min((end[delay]["slack"] for end in other.values() if delay in end),
                                      default=None))
                columns.append(f"{kind:<21} " + " ".join(f"{show(slack):>8}" for slack in slacks))
            summary.append(f"{mode:<7} {group['port']:<11} {group['pins']:<48} {len(ends):>5}  "
                           f"{columns[0]}  {columns[1]}")
            lines.append(f"-- {mode} {group['port']} {group['pins']}: late {group['late']}, "
                         f"early {group['early']}")
            for pin in sorted(ends):
                fields = []
                for delay, _ in DELAYS:
                    end = ends[pin].get(delay)
                    if end is None:
                        fields.append("-")
                        continue
                    slacks = []
                    for session in tables:
                        other = sorted_ends[session][0][index]["ends"].get(pin, {}).get(delay)
                        slacks.append("-" if other is None else f"{other['slack']:.3f}")
                    fields.append(f"{end['role']} {end['bound']} {end['clock']} {' '.join(slacks)}")
                lines.append(f"   {pin:<70} late {fields[0]:<42} early {fields[1]}")
        for port, delay, pin, end in outside:
            summary.append(f"{mode:<7} {port:<11} {'outside the list: ' + pin:<48} {1:>5}  "
                           f"{end['role'] + ' ' + end['bound']:<21} {end['slack']:>8.3f}")
            lines.append(f"-- {mode} {port} outside the list: {pin} {dict(DELAYS)[delay]} "
                         f"{end['role']} {end['bound']} {end['clock']} {end['slack']:.3f}")
        for port, pins in sorted(unchecked.items()):
            lines.append(f"-- {mode} {port}: {len(pins)} pins reached without a check "
                         f"(inputs that case analysis disables): {' '.join(pins)}")

    verdict = "FAIL" if faults else "PASS"
    closing = (f"{arguments.run}: {verdict}, {len(arguments.modes)} modes, {counted} ends, "
               f"{len(faults)} faults")
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary + [""] + lines + [""]))
        report.write("".join(f"fault: {fault}\n" for fault in faults))
        report.write(closing + "\n")
    for line in summary:
        print(f"port-ends: {line}")
    for fault in faults[:20]:
        print(f"port-ends: fault {fault}")
    if len(faults) > 20:
        print(f"port-ends: {len(faults) - 20} more faults in {arguments.report}")
    print(f"port-ends: {closing}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
