#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# insertion_cases.py    Edited views for the insertion comparison
# ----------------------------------------------------------------------------
"""Write edited copies of a Liberty view and compare each with the
original: the copy itself must pass, a copy whose clk insertion moved by
more than the tolerance and one without a clock arc must fail."""

import argparse
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(REPOSITORY, "scripts", "compare_insertion.py")


def shifted(text, pin, picoseconds):
    """The view with every insertion value of one pin later by picoseconds."""
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text).end()
    end = text.index("\n    pin(", start)

    def later(match):
        values = [float(value) + picoseconds / 1000.0 for value in match.group(1).split(",")]
        return 'values("%s")' % ",".join(f"{value:.5f}" for value in values)

    body = re.sub(r'values\("([^"]*)"\)', later, text[start:end])
    return text[:start] + body + text[end:]


def without_arc(text, pin, arc):
    """The view with one timing type of a pin renamed out of the comparison."""
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text).end()
    end = text.index("\n    pin(", start)
    return text[:start] + text[start:end].replace(f"timing_type : {arc};", "timing_type : combinational;") \
        + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="a Liberty view of the macro")
    parser.add_argument("--tolerance-ps", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = open(args.view).read()
    cases = [
        ("unchanged", text, 0),
        ("clk later by 40 ps", shifted(text, "clk", 40.0), 1),
        ("clk earlier by 31 ps", shifted(text, "clk", -31.0), 1),
        ("pclk later by 20 ps", shifted(text, "pclk", 20.0), 0),
        ("clk without its max arc", without_arc(text, "clk", "max_clock_tree_path"), 1),
    ]
    failed = 0
    for number, (name, body, expected) in enumerate(cases):
        path = os.path.join(args.out, f"case_{number}.lib")
        with open(path, "w") as out:
            out.write(body)
        run = subprocess.run([sys.executable, COMPARE, "--pair", f"case={path},{args.view}",
                              "--tolerance-ps", str(args.tolerance_ps)], capture_output=True, text=True)
        ok = run.returncode == expected
        failed += not ok
        lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        print(f"{'PASS' if ok else 'FAIL'} {name}: comparison exit {run.returncode}, expected {expected}"
              + (f" ({lines[0]})" if lines else ""))
    print(f"{failed} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
