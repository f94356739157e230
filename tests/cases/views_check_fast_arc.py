#!/usr/bin/env python3
"""Bad input for make views-check: the slow scan view with the clock-to-output delays of axi_arvalid at 80%."""
import re
import sys

SOURCE = "obv_scan_slow.lib"
PIN = "axi_arvalid"
SCALE = 0.8


def main():
    source_dir, target_dir = sys.argv[1:3]
    with open(f"{source_dir}/{SOURCE}") as source:
        text = source.read()

    # Find the pin's own group
    start = text.index(f'pin("{PIN}")')
    end = text.index("pin(", start + 1)
    group = text[start:end]

    # Scale its delay tables, early and late, and leave the transitions
    tables = re.compile(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^)]*)(\))")
    number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
    group, edited = tables.subn(
        lambda match: match.group(1)
        + number.sub(lambda value: f"{float(value.group(0)) * SCALE:.6g}", match.group(2))
        + match.group(3),
        group)
    if edited == 0:
        sys.exit(f"views_check_fast_arc: no delay table on {PIN} in {SOURCE}")

    with open(f"{target_dir}/{SOURCE}", "w") as target:
        target.write(text[:start] + group + text[end:])
    print(f"views_check_fast_arc: {edited} delay tables of {PIN} scaled by {SCALE} in {target_dir}/{SOURCE}")


if __name__ == "__main__":
    main()
