#!/usr/bin/env python3
# Merge one pin's arcs into a timing view
import re
import sys

USAGE = "usage: merge_pin_arcs.py VIEW.lib ARCS.lib PIN"


def group_end(text, start):
    # Find the brace that closes the group opened at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def pin_group(text, pin, path):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        sys.exit("merge_pin_arcs: no pin %s in %s" % (pin, path))
    return start, group_end(text, start)


def timing_groups(text):
    # List the timing groups at the top level of a pin group
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if groups and match.start() < groups[-1][1]:
            continue
        groups.append((match.start(), group_end(text, match.start()) + 1))
    return [text[begin:end] for begin, end in groups]


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    view_path, arcs_path, pin = sys.argv[1:]
    with open(view_path) as handle:
        view = handle.read()
    with open(arcs_path) as handle:
        arcs = handle.read()

    # Take the arcs of the pin
    begin, end = pin_group(arcs, pin, arcs_path)
    groups = timing_groups(arcs[begin:end])
    if not groups:
        sys.exit("merge_pin_arcs: %s has no arc at %s" % (arcs_path, pin))
    view_begin, view_end = pin_group(view, pin, view_path)
    if timing_groups(view[view_begin:view_end]):
        sys.exit("merge_pin_arcs: %s already has arcs at %s" % (view_path, pin))

    # Copy their table templates under names of their own
    # Template numbers are counted afresh in each written file, so a name from the other
    # file may stand for other axes here.
    templates = {}
    for name in sorted(set(re.findall(r"\(\s*(template_\d+)\s*\)", "".join(groups)))):
        match = re.search(r"lu_table_template\(%s\)\s*\{" % name, arcs)
        if not match:
            sys.exit("merge_pin_arcs: no template %s in %s" % (name, arcs_path))
        body = arcs[match.start():group_end(arcs, match.start()) + 1]
        templates[name] = "%s_%s" % (pin, name)
        if "lu_table_template(%s)" % templates[name] in view:
            sys.exit("merge_pin_arcs: %s already has template %s" % (view_path, templates[name]))
        templates[name] = (templates[name], body.replace("(%s)" % name, "(%s)" % templates[name], 1))
    renamed = []
    for group in groups:
        for name, (new_name, _) in templates.items():
            group = re.sub(r"\(\s*%s\s*\)" % name, "(%s)" % new_name, group)
        renamed.append(group)

    # Put the templates after the view's last one and the arcs at the end of the pin
    view = view[:view_end] + "  " + "\n      ".join(renamed) + "\n    " + view[view_end:]
    last = max(match.start() for match in re.finditer(r"lu_table_template\(", view))
    last_end = group_end(view, last) + 1
    view = view[:last_end] + "".join("\n  " + body for _, body in templates.values()) + view[last_end:]
    with open(view_path, "w") as handle:
        handle.write(view)
    print("merge_pin_arcs: %d arcs at %s and %d templates from %s into %s" % (
        len(renamed), pin, len(templates), arcs_path, view_path))


if __name__ == "__main__":
    main()
