#!/usr/bin/env python3
"""Scan chain trace of a netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dl[lh]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Return the cell and pins of every instance, and the loads of every net."""
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y", "A_DOUT", "B_DOUT", "L_HI", "L_LO", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_stage(net, cells, loads):
    """Follow a net through buffers and inverters to the scan inputs it reaches."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", name, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], not inverted))
    return found


def trace(chain, cells, loads):
    """Walk one chain from scan_in to scan_out."""
    flops = []
    lockups = 0
    inverted = False
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    for _ in range(len(cells)):
        found = next_stage(net, cells, loads)
        if len(found) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(name for _, name, _ in found) or "nothing"
            return flops, lockups, inverted, f"after {where} the chain reaches {names}"
        kind, name, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            if name != target:
                return flops, lockups, inverted, f"ends on {name}"
            return flops, lockups, inverted, ""
        if kind == "lockup":
            lockups += 1
        else:
            flops.append(name)
        net = cells[name][1]["Q"]
    return flops, lockups, inverted, "loops"


def read_list(path):
    """Return the polarity and the flops of each chain in a list written by this script."""
    chains = {}
    chain = None
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            header = re.fullmatch(r"# chain (\d+) (inverting|not inverting)", line)
            if header:
                chain = int(header.group(1))
                chains[chain] = (header.group(2) == "inverting", [])
            elif line and chain is not None:
                chains[chain][1].append(line)
    return chains


def compare(chain, inverted, flops, reference):
    """Describe how a chain differs from the same chain of the reference, or return nothing."""
    if chain not in reference:
        return "missing from the reference"
    reference_inverted, reference_flops = reference[chain]
    if inverted != reference_inverted:
        return "inverts where the reference does not" if inverted else "does not invert where the reference does"
    for position, (name, reference_name) in enumerate(zip(flops, reference_flops)):
        if name != reference_name:
            return f"flop {position} is {name}, the reference has {reference_name}"
    if len(flops) != len(reference_flops):
        return f"{len(flops)} flops, the reference has {len(reference_flops)}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--args", required=True, help="plusargs for the testbench")
    parser.add_argument("--list", required=True, help="flops of each chain in shift order")
    parser.add_argument("--reference", help="list of an earlier netlist that every chain must match")
    options = parser.parse_args()

    print(f"trace: reading {options.netlist}", flush=True)
    cells, loads = read_netlist(options.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    print(f"trace: {len(cells)} instances, {len(scan_flops)} scan flops", flush=True)

    plusargs = [f"+chains={options.chains}", f"+scan_flops={len(scan_flops)}"]
    stitched = set()
    synchronizers = 0
    with open(options.list, "w") as listing:
        for chain in range(options.chains):
            flops, lockups, inverted, broken = trace(chain, cells, loads)
            stitched.update(flops)
            chain_synchronizers = sum(1 for name in flops if ".sync_q[" in name)
            synchronizers += chain_synchronizers
            last = flops[-1] if flops else "none"
            print(f"trace: chain {chain}: {len(flops)} flops, {lockups} lockup latches, "
                  f"{chain_synchronizers} synchronizer flops, {'inverting' if inverted else 'not inverting'}, "
                  f"last flop {last}" + (f", BROKEN: {broken}" if broken else ""), flush=True)
            plusargs += [f"+length{chain}={len(flops) if not broken else 0}",
                         f"+invert{chain}={int(inverted)}",
                         f"+synchronizers{chain}={chain_synchronizers}"]
            listing.write(f"# chain {chain} {'inverting' if inverted else 'not inverting'}\n")
            listing.writelines(f"{name}\n" for name in flops)

    all_synchronizers = sum(1 for name in scan_flops if ".sync_q[" in name)
    plusargs += [f"+stitched={len(stitched)}", f"+synchronizers={all_synchronizers}",
                 f"+synchronizers_stitched={synchronizers}"]
    with open(options.args, "w") as args:
        args.write("\n".join(plusargs) + "\n")
    print(f"trace: {len(stitched)} of {len(scan_flops)} scan flops and {synchronizers} of "
          f"{all_synchronizers} synchronizer flops on the chains", flush=True)
    if not options.reference:
        return 0

    # Compare order and polarity with the reference
    reference = read_list(options.reference)
    traced = read_list(options.list)
    differing = 0
    for chain in range(options.chains):
        inverted, flops = traced[chain]
        difference = compare(chain, inverted, flops, reference)
        if difference:
            differing += 1
            print(f"trace: chain {chain} differs from {options.reference}: {difference}", flush=True)
    if differing:
        print(f"trace: FAIL, {differing} of {options.chains} chains differ from {options.reference}", flush=True)
        return 1
    print(f"trace: every chain holds the flops of {options.reference} in the same order and polarity", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
