#!/usr/bin/env python3
"""Bad input for make scan-shift-routed: the clock pin of one scan flop moved onto a tie-low net."""
import re
import sys

NET = r"\(\s*(\\\S+\s|[^()\s]+)\s*\)"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
tie = re.search(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO" + NET, text, flags=re.M)
flop = re.search(r"^\s*sg13g2_sdfrbp\w*\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, flags=re.M | re.S)
if not tie or not flop:
    sys.exit("scanshift_clock_tied: no tie-low cell or no scan flop in the netlist")

# Move the flop's clock pin
clock = re.search(r"\.CLK" + NET, flop.group(2))
low = tie.group(1).strip()
start = flop.start(2) + clock.start()
end = flop.start(2) + clock.end()
text = text[:start] + f".CLK({low})" + text[end:]
print(f"scanshift_clock_tied: {flop.group(1).strip().lstrip(chr(92))} is clocked from {low} in place of {clock.group(1).strip()}")
open(target, "w").write(text)
