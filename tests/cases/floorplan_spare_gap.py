#!/usr/bin/env python3
"""Bad input for the floorplan check: the placed DEF without the spare groups of the north-east corner."""
import re
import sys

# Corner east of the north stack, which holds region checker logic only (um)
BOX = (2850.0, 1150.0, 3240.0, 2160.0)

SPARE = re.compile(r"spare_(\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def statements(lines):
    """Join the lines of a section into statements that end with a semicolon."""
    text = ""
    for line in lines:
        text += line
        if line.rstrip().endswith(";"):
            yield text
            text = ""
    if text:
        yield text


def main():
    source, target = sys.argv[1:3]
    with open(source) as placed:
        lines = placed.readlines()
    print(f"floorplan_spare_gap: reading {source}")

    # Find the groups whose mean place lies in the box
    places = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match and SPARE.match(match.group(1)):
            number = SPARE.match(match.group(1)).group(1)
            places.setdefault(number, []).append((int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0))
    if not places:
        sys.exit("floorplan_spare_gap: no spare cells in the DEF")
    removed_groups = set()
    for number, points in places.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if BOX[0] <= x <= BOX[2] and BOX[1] <= y <= BOX[3]:
            removed_groups.add(number)
    if not removed_groups:
        sys.exit(f"floorplan_spare_gap: no spare group inside {BOX}")

    def removed(name):
        match = SPARE.match(name)
        return match is not None and match.group(1) in removed_groups

    # Drop the groups' cells and their tie nets, and the cells from the region groups
    output = []
    section = None
    body = []
    removed_cells = 0
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS", "GROUPS"):
                section = words[0]
                body = []
            else:
                output.append(line)
            continue
        if words[:2] != ["END", section]:
            body.append(line)
            continue
        kept = []
        for statement in statements(body):
            name = statement.split()[1]
            if section == "COMPONENTS":
                if removed(name):
                    removed_cells += 1
                    continue
            elif section == "NETS":
                if removed(name):
                    continue
                if any(removed(cell) for cell in CONNECTION.findall(statement)):
                    statement = CONNECTION.sub(lambda match: "" if removed(match.group(1)) else match.group(0), statement)
            elif section == "GROUPS":
                statement = " ".join(word for word in statement.split() if not removed(word))
                statement = "    " + statement + "\n"
            kept.append(statement)
        output.append(f"{section} {len(kept)} ;\n")
        output.extend(kept)
        output.append(line)
        section = None

    with open(target, "w") as bad:
        bad.writelines(output)
    print(f"floorplan_spare_gap: {len(removed_groups)} groups ({removed_cells} cells) removed inside "
          f"x {BOX[0]:.0f} to {BOX[2]:.0f} um, y {BOX[1]:.0f} to {BOX[3]:.0f} um, wrote {target}")


if __name__ == "__main__":
    main()
