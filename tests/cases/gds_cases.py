#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_cases.py    Edited GDS copies for the layer comparison
# ----------------------------------------------------------------------------
"""Write edited copies of a GDS and compare each with the original, which
must pass where only allowed layers change and fail naming the layer
otherwise."""

import argparse
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))

import klayout.db as db  # noqa: E402

from check_floorplan import Verdict  # noqa: E402
from compare_gds import KITS, label, layer_names, resolve  # noqa: E402

COMPARE = os.path.join(REPOSITORY, "scripts", "compare_gds.py")
SQUARE = 1.0

LAYERS = {
    "asap7": {"allowed": ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"],
              "metal": "M3", "base": "2/0", "above": ["M7", "V6"]},
    "ihp":   {"allowed": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"],
              "metal": "Metal3", "base": "1/0", "above": ["TopMetal1", "TopVia1"]},
}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def cases(kit, names, described):
    """Name, layer of the added square (None for an unedited copy), expected
    exit code and expected lines of every case."""
    layers = LAYERS[kit]

    def key(token):
        keys, unknown = resolve([token], names, described)
        if unknown:
            raise ValueError(f"no layer {token} in the kit's layer map")
        return keys.pop()

    yield "identical", None, 0, [r"^PASS  gds layers .*, all equal$"]
    metal = key(layers["metal"])
    yield (f"allowed_{layers['metal']}", metal, 0,
           [rf"^PASS  {re.escape(label(metal, names, described))} +differs.*, allowed$",
            rf"^PASS  gds layers .*, allowed layers differ: {re.escape(label(metal, names, described))}$"])
    for token in [layers["base"]] + layers["above"]:
        layer = key(token)
        name = re.escape(label(layer, names, described))
        yield (f"extra_{token.replace('/', '_')}", layer, 1,
               [rf"^FAIL  {name} +differs", rf"^FAIL  gds layers .*, 1 outside the allowed list differ: {name}$"])


def add_square(layout, top, layer):
    """A square in the middle of the top cell, inside the core."""
    half = round(SQUARE / layout.dbu) // 2
    middle = top.bbox().center()
    return top.shapes(layout.layer(*layer)).insert(
        db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--gds", required=True, help="GDS to copy and edit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies and logs")
    args = parser.parse_args()

    verdict = Verdict()
    if not os.path.isfile(args.gds):
        verdict(False, "input", f"{args.gds} is missing")
        print(f"{args.top}: {verdict.failed} cases failed")
        return 1
    os.makedirs(args.out, exist_ok=True)
    names, described = layer_names(args.kit)
    allowed = LAYERS[args.kit]["allowed"]

    # Copies
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        verdict(False, "input", f"no cell {args.top} in {args.gds}")
        print(f"{args.top}: {verdict.failed} cases failed")
        return 1
    runs = []
    try:
        for name, layer, code, expected in cases(args.kit, names, described):
            path = args.gds
            if layer is not None:
                path = os.path.join(args.out, f"{name}.gds")
                shape = add_square(layout, top, layer)
                layout.write(path)
                top.shapes(layout.layer(*layer)).erase(shape)
            runs.append((name, path, args.top, code, expected))
    except ValueError as error:
        verdict(False, "cases", f"not made: {error}")

    # Inputs that stop the comparison
    runs.append(("missing", os.path.join(args.out, "missing.gds"), args.top, 1, [r"^FAIL  input .*is missing"]))
    runs.append(("no_top", args.gds, args.top + "_absent", 1, [r"^FAIL  input .*no cell"]))

    for name, path, top_name, code, expected in runs:
        result = subprocess.run([sys.executable, COMPARE, "--kit", args.kit, "--base", args.gds, "--changed", path,
                                 "--top", top_name, "--allowed", *allowed], capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        missed = [pattern for pattern in expected if not any(re.search(pattern, line) for line in lines)]
        shown = next((line for line in lines if re.search(expected[-1], line)), "")
        text = f"exit {result.returncode}, " + (f"no line like '{missed[0]}'" if missed else shown[:150])
        verdict(result.returncode == code and not missed, f"case {name}", text)
    print(f"{args.top}: {verdict.failed} cases failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
