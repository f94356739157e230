#!/usr/bin/env python3
"""Bad input for make scan-shift-routed: a hold cell ahead of a scan input made an inverter.

A delay cell is taken where one drives a scan input, or else a buffer.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_(?:dlygate\w+|buf_\d+))(\s+(\\\S+\s|\S+)\s*\()(.*?)\);", re.M | re.S)
NET = r"\(\s*(\\\S+\s|[^()\s]+)\s*\)"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scan_inputs = {net.strip() for net in re.findall(r"\.SCD" + NET, text)}

# Find the cells that drive a scan input, delay cells first
candidates = []
for match in INSTANCE.finditer(text):
    output = re.search(r"\.X" + NET, match.group(5))
    if output and output.group(1).strip() in scan_inputs:
        candidates.append((not match.group(2).startswith("sg13g2_dlygate"), match.start(), match, output.group(1).strip()))
if not candidates:
    sys.exit("scanshift_hold_inverter: no delay cell or buffer drives a scan input")

# Turn the first one into an inverter
_, _, match, net = min(candidates, key=lambda candidate: candidate[:2])
body = match.group(5).replace(".X(", ".Y(")
text = text[:match.start()] + match.group(1) + "sg13g2_inv_1" + match.group(3) + body + ");" + text[match.end():]
print(f"scanshift_hold_inverter: {match.group(4).strip()} ({match.group(2)}) into {net} is now an sg13g2_inv_1")
open(target, "w").write(text)
