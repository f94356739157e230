# Hand-off view check

import os
import re
import sys

import pya

views = views_dir
modes = ["func_a", "func_b", "scan"]
corners = ["slow", "typical", "fast"]
faults = []


def report(text):
    print(f"integration: {text}", flush=True)


def expand(ports):
    names = set()
    for width, name in ports:
        if width:
            high, low = (int(value) for value in width.split(":"))
            names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.add(name)
    return names


def compare(label, names, reference):
    missing = sorted(reference - names)
    extra = sorted(names - reference)
    if missing or extra:
        faults.append(f"{label}: {len(missing)} pins missing {missing[:5]}, {len(extra)} extra {extra[:5]}")
    else:
        report(f"{label}: {len(names)} pins match the abstract")


# Read the abstract
with open(os.path.join(views, "obv.lef")) as lef:
    text = lef.read()
size = re.search(r"MACRO obv\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
width, height = float(size.group(1)), float(size.group(2))
lef_pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.S | re.M):
    lef_pins[name] = re.search(r"USE (\S+)", body).group(1)
signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
supply_pins = set(lef_pins) - signal_pins
report(f"obv.lef: {width} x {height} um, {len(signal_pins)} signal pins, supplies {sorted(supply_pins)}")

# Compare the netlists' ports with the abstract
for netlist, reference in (("obv.v", signal_pins), ("obv_pg.v", set(lef_pins))):
    with open(os.path.join(views, netlist)) as source:
        head = source.read(2000000)
    module = re.search(r"\bmodule obv\s*\((.*?)\);(.*?)(?=\n\s*(?:wire|sg13g2_|RM_IHP|assign)\b)", head, re.S)
    if not module:
        faults.append(f"{netlist}: no module obv")
        continue
    ports = re.findall(r"\b(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+:\d+)\]\s*)?(\w+)\s*;", module.group(2))
    compare(netlist, expand(ports), reference)

# Compare each timing view's pins with the abstract
for mode in modes:
    for corner in corners:
        name = f"obv_{mode}_{corner}.lib"
        with open(os.path.join(views, "lib", name)) as source:
            text = source.read()
        if not re.search(r"\bcell\s*\(\s*\"?obv\"?\s*\)", text):
            faults.append(f"{name}: no cell obv")
            continue
        pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
        compare(name, pins, signal_pins)

# Check that the constraints name only pins of the block
for mode in modes:
    name = f"obv_{mode}.sdc"
    with open(os.path.join(views, "sdc", name)) as source:
        text = source.read()
    ports = set(re.findall(r"get_ports \{([^}]+)\}", text))
    unknown = sorted(ports - signal_pins)
    clocks = sorted(set(re.findall(r"create_(?:generated_)?clock -name (\S+)", text)))
    if unknown:
        faults.append(f"{name}: {len(unknown)} ports not in the abstract {unknown[:5]}")
    else:
        report(f"{name}: {len(ports)} ports, clocks {' '.join(clocks)}")

# Check the parasitics' headers
for corner in corners:
    name = f"obv_{corner}.spef"
    with open(os.path.join(views, "spef", name)) as source:
        header = source.read(4000)
    if not re.search(r'^\*DESIGN "obv"', header, re.M):
        faults.append(f"{name}: no *DESIGN \"obv\" line")
    else:
        unit = re.search(r"^\*C_UNIT (.*)$", header, re.M)
        report(f"{name}: design obv, C_UNIT {unit.group(1) if unit else 'missing'}")

# Read the layout and compare its extent with the abstract
layout = pya.Layout()
layout.read(os.path.join(views, "obv.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["obv"]:
    faults.append(f"obv.gds: top cells {tops}, expected obv alone")
else:
    box = layout.top_cells()[0].dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    if not inside or box.width() < 0.99 * width or box.height() < 0.99 * height:
        faults.append(f"obv.gds: extent {box} does not match the abstract's {width} x {height} um")
    else:
        report(f"obv.gds: top cell obv, extent {box.width():.2f} x {box.height():.2f} um")

# Report and stop on faults
for fault in faults:
    report(f"FAULT {fault}")
if faults:
    report(f"view check failed with {len(faults)} faults")
    sys.exit(1)
report("view check passed")
