#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_insertion.py    Clock insertion of two timing views
# ----------------------------------------------------------------------------
"""Compares the clock insertion arcs of two Liberty views of one macro.

Each clock pin's min_clock_tree_path and max_clock_tree_path tables, rise
and fall, must exist in both views and differ by no more than the tolerance
at every index slew of either that both tables cover, read linearly
between their points.
"""

import argparse
import re
import sys

ARCS = ("min_clock_tree_path", "max_clock_tree_path")


def braced(text, start):
    """The text between the brace at start and the one that closes it."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return None


def pin_block(text, pin):
    """The text of pin(PIN) { ... } at the first level of the cell."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    return braced(text, match.end() - 1) if match else None


def templates(text):
    """Index values of each lookup table template."""
    found = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        found[name] = [float(value) for value in index.group(1).split(",")] if index else None
    return found


def insertion_arcs(path, pin):
    """{(arc, edge): (slews, values)} of one clock pin, in the view's time unit."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "ns":
        raise SystemExit(f"{path}: time unit is not 1ns")
    block = pin_block(text, pin)
    if block is None:
        return None
    known = templates(text)
    arcs = {}
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        timing = braced(block, match.end() - 1) or ""
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not kind or kind.group(1) not in ARCS:
            continue
        for edge, template, values in re.findall(
                r"(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", timing):
            slews = known.get(template)
            if slews is None:
                raise SystemExit(f"{path}: template {template} of {pin} has no index")
            arcs[(kind.group(1), edge)] = (slews, [float(value) for value in values.split(",")])
    return arcs


def interpolate(slews, values, slew):
    """The table's value at a slew inside its index, linear between points."""
    for index in range(len(slews) - 1):
        if slews[index] <= slew <= slews[index + 1]:
            span = slews[index + 1] - slews[index]
            share = (slew - slews[index]) / span if span else 0.0
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", action="append", required=True, metavar="CORNER=VIEW,RELEASE",
                        help="a corner and its two Liberty files")
    parser.add_argument("--pins", default="clk pclk")
    parser.add_argument("--tolerance-ps", type=float, default=30.0)
    args = parser.parse_args()

    failed = 0
    for pair in args.pair:
        corner, files = pair.split("=", 1)
        view, release = files.split(",", 1)
        for pin in args.pins.split():
            new = insertion_arcs(view, pin)
            old = insertion_arcs(release, pin)
            if not new or not old:
                print(f"FAIL {corner} {pin}: no insertion arcs in {view if not new else release}")
                failed += 1
                continue
            worst = 0.0
            problems = []
            for key in sorted(set(new) | set(old)):
                if key not in new or key not in old:
                    problems.append(f"{key[0]} {key[1]} missing in {view if key not in new else release}")
                    continue
                (new_slews, new_values), (old_slews, old_values) = new[key], old[key]
                if len(new_slews) != len(new_values) or len(old_slews) != len(old_values):
                    problems.append(f"{key[0]} {key[1]} has a table of another size than its index")
                    continue
                low = max(new_slews[0], old_slews[0])
                high = min(new_slews[-1], old_slews[-1])
                for slew in sorted(set(new_slews + old_slews)):
                    if low <= slew <= high:
                        difference = interpolate(new_slews, new_values, slew) - \
                            interpolate(old_slews, old_values, slew)
                        worst = max(worst, abs(difference) * 1000.0)
            if len(new) < 4:
                problems.append(f"{len(new)} of 4 arcs")
            ok = not problems and worst <= args.tolerance_ps
            failed += not ok
            detail = "; ".join(problems) if problems else f"largest difference {worst:.1f} ps"
            print(f"{'PASS' if ok else 'FAIL'} {corner} {pin}: {detail}, at most {args.tolerance_ps:g} ps")
    print(f"{failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
