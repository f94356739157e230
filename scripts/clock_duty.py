#!/usr/bin/env python3
# Duty-cycle distortion along the clock paths

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INVERTING = re.compile(r"^sg13g2_(inv|nand|nor)")
# Input that carries the clock through each kind of cell
CLOCK_INPUT = [(re.compile(r"^sg13g2_\w*gcp_"), "CLK"), (re.compile(r"^sg13g2_\w*df"), "CLK"), (re.compile(r"^sg13g2_mux2_"), "A0")]
REGISTER = re.compile(r"^sg13g2_\w*df")

# Paths from a clock-mux output or port back to their source, per mode A
TARGETS = {
    "clk_core": ("cell", "u_clocks.u_test_core.u_cell"),
    "clk_pix": ("cell", "u_clocks.u_test_pix.u_cell"),
    "clk_cfg": ("cell", "u_clocks.u_test_cfg.u_cell"),
    "clk_cfg_out": ("port", "clk_cfg_out"),
}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        reference, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (reference, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


def read_sdf(path, late):
    text = open(path).read()
    divider = re.search(r"\(DIVIDER\s+(\S)\)", text)
    divider = divider.group(1) if divider else "/"
    iopath = {}
    wire = {}
    value = r"\(([-\d.]*):?([-\d.]*):?([-\d.]*)\)"
    for cell in re.finditer(r"\(CELL\s*\(CELLTYPE\s+\"(\w+)\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)\n\s*\)\s*\n(?=\s*\(CELL|\s*\)\s*$)", text, re.S):
        instance = plain(cell.group(2))
        body = cell.group(3)
        for arc in re.finditer(r"\(IOPATH\s+(\(\w+\s+\w+\)|\S+)\s+(\S+)\s+" + value + r"\s*" + value, body):
            source = arc.group(1)
            edge = re.match(r"\((\w+)\s+(\w+)\)", source)
            if edge:
                source = edge.group(2)
            rise = pick(arc.group(3), arc.group(4), arc.group(5), late)
            fall = pick(arc.group(6), arc.group(7), arc.group(8), late)
            key = (instance, source, arc.group(2))
            if rise is not None and fall is not None and key not in iopath:
                iopath[key] = (rise, fall)
        for arc in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + value + r"\s*" + value, body):
            rise = pick(arc.group(3), arc.group(4), arc.group(5), late)
            fall = pick(arc.group(6), arc.group(7), arc.group(8), late)
            if rise is None or fall is None:
                continue
            wire[(plain(arc.group(1)).replace(divider, "/"), plain(arc.group(2)).replace(divider, "/"))] = (rise, fall)
    return iopath, wire, divider


def pick(early, typical, late_value, late):
    # The simulator takes the late values at the slow corner and the early ones at the fast
    chosen = (late_value if late else early) or typical or early or late_value
    return float(chosen) if chosen else None


def input_pin(reference):
    for pattern, pin in CLOCK_INPUT:
        if pattern.match(reference):
            return pin
    return "A"


def trace(cells, driver, kind, name):
    # Walk back from the target to a port, through the clock input of each cell
    if kind == "port":
        path = [("port_out", name, None)]
        net = name
    else:
        reference, pins = cells[name]
        output = [pin for pin in pins if pin in OUTPUT_PINS][0]
        path = [("cell", name, output)]
        net = pins[input_pin(reference)]
    while net in driver:
        cell, pin = driver[net]
        path.append(("cell", cell, pin))
        reference, pins = cells[cell]
        net = pins[input_pin(reference)]
        if len(path) > 200:
            raise SystemExit(f"clock_duty: no source found behind {name}")
    path.append(("port", net, None))
    path.reverse()
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    cells, driver = read_netlist(args.netlist)
    iopath, wire, divider = read_sdf(args.sdf, args.corner == "slow")
    print(f"clock_duty: {len(cells)} cells from {args.netlist}, {len(iopath)} cell arcs and {len(wire)} wires "
          f"from {args.sdf}, {args.corner} corner")
    if not iopath or not wire:
        print("clock_duty: FAIL, no delays read from the SDF")
        return 1
    missing = 0
    for target, (kind, name) in TARGETS.items():
        path = trace(cells, driver, kind, name)
        # Distortion is the falling output edge's delay minus the rising one's, so a positive
        # figure lengthens the high phase and shortens the low phase by that much. An inverting
        # stage turns the distortion of its input round before it adds its own.
        distortion = 0.0
        print(f"\n{target} from {path[0][1]} ({args.corner})")
        print(f"{'stage':<48} {'cell':<22} {'arc':<10} {'rise ns':>8} {'fall ns':>8} {'step ps':>8} {'total ps':>9}")
        previous_pin = path[0][1]
        for kind_i, name_i, output in path[1:]:
            if kind_i == "port_out":
                delays = wire.get((previous_pin, name_i))
                if delays is None:
                    print(f"clock_duty: FAIL, no wire {previous_pin} -> {name_i}")
                    missing += 1
                    continue
                rise, fall = delays
                step = (fall - rise) * 1000
                distortion += step
                print(f"{'wire to ' + name_i:<48} {'':<22} {'':<10} {rise:8.4f} {fall:8.4f} {step:8.1f} {distortion:9.1f}")
                continue
            reference, pins = cells[name_i]
            pin = input_pin(reference)
            sink = f"{name_i}/{pin}"
            delays = wire.get((previous_pin, sink))
            if delays is None:
                print(f"clock_duty: FAIL, no wire {previous_pin} -> {sink}")
                missing += 1
                delays = (0.0, 0.0)
            wire_rise, wire_fall = delays
            arc = iopath.get((name_i, pin, output))
            if arc is None:
                print(f"clock_duty: FAIL, no arc {name_i} {pin} -> {output}")
                missing += 1
                continue
            cell_rise, cell_fall = arc
            if REGISTER.match(reference):
                # Both edges of a divided clock start at rising edges of its source, so the
                # distortion starts again from the register's two clock-to-output delays.
                distortion = (cell_fall - cell_rise) * 1000
                print(f"{name_i:<48} {reference:<22} {pin + '->' + output:<10} {cell_rise:8.4f} {cell_fall:8.4f} {'':>8} {distortion:9.1f}")
            elif INVERTING.match(reference):
                # The output rises on a falling input
                rise = wire_fall + cell_rise
                fall = wire_rise + cell_fall
                step = (fall - rise) * 1000
                distortion = step - distortion
                print(f"{name_i:<48} {reference:<22} {pin + '->' + output:<10} {rise:8.4f} {fall:8.4f} {step:8.1f} {distortion:9.1f}")
            else:
                rise = wire_rise + cell_rise
                fall = wire_fall + cell_fall
                step = (fall - rise) * 1000
                distortion += step
                print(f"{name_i:<48} {reference:<22} {pin + '->' + output:<10} {rise:8.4f} {fall:8.4f} {step:8.1f} {distortion:9.1f}")
            previous_pin = f"{name_i}/{output}"
        print(f"{target}: distortion {distortion:.1f} ps at the {args.corner} corner (positive: low phase short)")
    if missing:
        print(f"clock_duty: FAIL, {missing} delays missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
