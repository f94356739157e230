#!/usr/bin/env python3
"""Bad input for make equiv-routed: the routed netlist with one NAND2 turned into a NOR2."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+\S+\s*\()", text, flags=re.M)
if not match:
    sys.exit("equivrouted_gate_swap: no sg13g2_nand2_1 in the netlist")
text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
print(f"equivrouted_gate_swap: {match.group(2).strip(' (')} is now a NOR2")
open(target, "w").write(text)
