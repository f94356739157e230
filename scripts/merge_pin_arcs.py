#!/usr/bin/env python3
# Merge pin arcs into a timing view
import argparse
import re
import sys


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
    # List the timing groups at the top level of a pin group, with their offsets
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if groups and match.start() < groups[-1][1]:
            continue
        groups.append((match.start(), group_end(text, match.start()) + 1))
    return groups


def arc_key(group):
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "-", kind.group(1) if kind else "combinational")


def selected(group, types, related):
    pin, kind = arc_key(group)
    return (not types or kind in types) and (not related or pin in related)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="view to change in place")
    parser.add_argument("arcs", help="model to take the arcs from")
    parser.add_argument("pins", nargs="+")
    parser.add_argument("--types", default="",
                        help="comma-separated timing types whose arcs are replaced; without it the view "
                             "must have no arc at the pins, and every arc is copied")
    parser.add_argument("--related", default="", help="comma-separated related pins to limit the replaced arcs")
    parser.add_argument("--prefix", help="prefix of the copied table templates (default: the only pin)")
    arguments = parser.parse_args()
    types = set(filter(None, arguments.types.split(",")))
    related = set(filter(None, arguments.related.split(",")))
    prefix = arguments.prefix
    if prefix is None:
        if len(arguments.pins) > 1:
            sys.exit("merge_pin_arcs: --prefix is needed for several pins")
        prefix = arguments.pins[0]
    if not re.fullmatch(r"\w+", prefix):
        sys.exit("merge_pin_arcs: prefix %s is no Liberty name" % prefix)

    with open(arguments.view) as handle:
        view = handle.read()
    with open(arguments.arcs) as handle:
        arcs = handle.read()

    # Take the arcs of each pin and match them with those that they replace
    taken = {}
    for pin in arguments.pins:
        begin, end = pin_group(arcs, pin, arguments.arcs)
        groups = [arcs[begin + start:begin + stop] for start, stop in timing_groups(arcs[begin:end])]
        groups = [group for group in groups if selected(group, types, related)]
        if not groups:
            sys.exit("merge_pin_arcs: %s has no such arc at %s" % (arguments.arcs, pin))
        view_begin, view_end = pin_group(view, pin, arguments.view)
        old = [group for group in timing_groups(view[view_begin:view_end])
               if selected(view[view_begin + group[0]:view_begin + group[1]], types, related)]
        if not types and old:
            sys.exit("merge_pin_arcs: %s already has arcs at %s" % (arguments.view, pin))
        old_keys = sorted(arc_key(view[view_begin + start:view_begin + stop]) for start, stop in old)
        new_keys = sorted(arc_key(group) for group in groups)
        if types and old_keys != new_keys:
            sys.exit("merge_pin_arcs: arcs at %s differ, %s in %s and %s in %s" % (
                pin, old_keys, arguments.view, new_keys, arguments.arcs))
        taken[pin] = groups

    # Copy their table templates under names of their own
    # Template numbers are counted afresh in each written file, so a name from the other
    # file may stand for other axes here.
    templates = {}
    names = set(re.findall(r"\(\s*(template_\d+)\s*\)", "".join("".join(groups) for groups in taken.values())))
    for name in sorted(names, key=lambda name: int(name.split("_")[1])):
        match = re.search(r"lu_table_template\(%s\)\s*\{" % name, arcs)
        if not match:
            sys.exit("merge_pin_arcs: no template %s in %s" % (name, arguments.arcs))
        body = arcs[match.start():group_end(arcs, match.start()) + 1]
        new_name = "%s_%s" % (prefix, name)
        if "lu_table_template(%s)" % new_name in view:
            sys.exit("merge_pin_arcs: %s already has template %s" % (arguments.view, new_name))
        templates[name] = (new_name, body.replace("(%s)" % name, "(%s)" % new_name, 1))

    # Put the arcs at the end of each pin, in place of those they replace
    count = 0
    for pin, groups in taken.items():
        renamed = []
        for group in groups:
            for name, (new_name, _) in templates.items():
                group = re.sub(r"\(\s*%s\s*\)" % name, "(%s)" % new_name, group)
            renamed.append(group)
        view_begin, view_end = pin_group(view, pin, arguments.view)
        pin_text = view[view_begin:view_end]
        for start, stop in reversed(timing_groups(pin_text)):
            if types and selected(pin_text[start:stop], types, related):
                line_start = pin_text.rfind("\n", 0, start)
                pin_text = pin_text[:line_start] + pin_text[stop:]
        pin_text = pin_text.rstrip() + "\n      " + "\n      ".join(renamed) + "\n    "
        view = view[:view_begin] + pin_text + view[view_end:]
        count += len(renamed)

    # Put the templates after the view's last one
    last = max(match.start() for match in re.finditer(r"lu_table_template\(", view))
    last_end = group_end(view, last) + 1
    view = view[:last_end] + "".join("\n  " + body for _, body in templates.values()) + view[last_end:]
    with open(arguments.view, "w") as handle:
        handle.write(view)
    print("merge_pin_arcs: %d arcs at %d pins and %d templates from %s into %s%s" % (
        count, len(taken), len(templates), arguments.arcs, arguments.view,
        ", replacing %s" % ",".join(sorted(types)) if types else ""))


if __name__ == "__main__":
    main()
