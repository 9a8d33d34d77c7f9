#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_cases.py    Edited abstracts that the layout check must fail
# ----------------------------------------------------------------------------
"""Write edited copies of a level's LEF abstract and run the layout check on
each, which must fail with the expected line."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))

from check_floorplan import KITS, Verdict  # noqa: E402

CHECK = os.path.join(REPOSITORY, "scripts", "check_layout.py")
WORKERS = 4


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no pin {name} in the abstract")
    return match


def edit_pin(text, name, change):
    match = pin_block(text, name)
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def move_rects(block, change):
    def moved(match):
        values = [float(v) for v in match.group(1).split()]
        return "RECT  " + " ".join(f"{v:.4f}".rstrip("0").rstrip(".") for v in change(*values)) + " ;"
    return re.sub(r"RECT\s+([-\d.\s]+?)\s*;", moved, block)


def obs_layer(text, layer):
    """Span of one layer's statements in the OBS section."""
    start = text.index("\n  OBS\n")
    match = re.compile(rf"^\s*LAYER {re.escape(layer)} ;\n(?:\s*RECT [^\n]*\n)+", re.M).search(text, start)
    if not match:
        raise ValueError(f"no obstruction on {layer}")
    return match


def size_of(text):
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        raise ValueError("no SIZE in the abstract")
    return float(match.group(1)), float(match.group(2))


def resize(text):
    width, _ = size_of(text)
    return re.sub(r"SIZE \S+ BY", f"SIZE {width + 1:g} BY", text)


def relayer(text, name, layer):
    return edit_pin(text, name, lambda block: re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", block))


def shift(text, name, step):
    return edit_pin(text, name, lambda block: move_rects(block, lambda x0, y0, x1, y1: (x0, y0 + step, x1, y1 + step)))


def to_north(text, name):
    _, height = size_of(text)
    return edit_pin(text, name, lambda block: move_rects(
        block, lambda x0, y0, x1, y1: (x0, height - y1, x1, height - y0)))


def remove_obs(text, layer):
    match = obs_layer(text, layer)
    return text[:match.start()] + text[match.end():]


def open_top(text, layer):
    match = obs_layer(text, layer)
    lowered = move_rects(match.group(0), lambda x0, y0, x1, y1: (x0, y0, x1, y1 - 1))
    return text[:match.start()] + lowered + text[match.end():]


def shrink_obs(text, layer, step):
    match = obs_layer(text, layer)
    lines = []
    for line in match.group(0).splitlines(keepends=True):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            if x1 - x0 <= 2 * step or y1 - y0 <= 2 * step:
                continue
            line = move_rects(line, lambda x0, y0, x1, y1: (x0 + step, y0 + step, x1 - step, y1 - step))
        lines.append(line)
    return text[:match.start()] + "".join(lines) + text[match.end():]


def add_obs(text, layer, line):
    match = obs_layer(text, layer)
    return text[:match.end()] + f"     {line} ;\n" + text[match.end():]


def blanket(text, layer):
    width, height = size_of(text)
    return add_obs(text, layer, f"RECT  0 0 {width:g} {height:g}")


def cut_around(text, name, margin):
    """The obstruction on the pin's layer, one rectangle over the macro in
    the built abstract, redrawn with a hole of the pin grown by the margin."""
    width, height = size_of(text)
    block = pin_block(text, name).group(0)
    layer = re.search(r"LAYER (\S+) ;", block).group(1)
    x0, y0, x1, y1 = (float(v) for v in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block).groups())
    x0, y0 = max(x0 - margin, 0), max(y0 - margin, 0)
    x1, y1 = min(x1 + margin, width), min(y1 + margin, height)
    pieces = [(0, 0, x0, height), (x1, 0, width, height), (x0, 0, x1, y0), (x0, y1, x1, height)]
    rects = "".join(f"     RECT  {a:g} {b:g} {c:g} {d:g} ;\n" for a, b, c, d in pieces if a < c and b < d)
    match = obs_layer(text, layer)
    return text[:match.start()] + f"    LAYER {layer} ;\n" + rects + text[match.end():]


def cases(config, fill):
    """Name, edit and expected line of every case, and the lines of other
    checks that may fail with it. The clk pin is on the south edge and on a
    closed layer in both levels."""
    layers = config["layers"]
    closed = layers[:layers.index(config["signal_top"]) + 1]
    banded = layers[len(closed)]
    free = config["free_layer"]

    # An obstruction that a case opens can uncover fill as well
    uncovers = [r"^FAIL  fill clear of openings "] if fill else []
    yield "size", resize, r"^FAIL  LEF size "
    yield ("pin_layer", lambda text: relayer(text, "clk", closed[0]),
           rf"^FAIL  LEF pin layers .*first clk: \['\w+'\] in the DEF, \['{closed[0]}'\] in the LEF")
    yield ("pin_offset", lambda text: shift(text, "s_axis_tdata[0]", 0.002),
           r"^FAIL  LEF pin offsets .*first s_axis_tdata\[0\]: [\d.]+ um along the west edge in the DEF")
    yield ("pin_side", lambda text: to_north(text, "clk"),
           r"^FAIL  LEF pin sides .*first clk: \['south'\] in the DEF, \['north'\] in the LEF")
    yield ("pin_renamed", lambda text: edit_pin(text, "pclk", lambda block: block.replace("pclk", "pclk_spare")),
           r"^FAIL  LEF pin set .*missing: \['pclk'\], not in the DEF: \['pclk_spare'\]")
    yield ("supply_use", lambda text: edit_pin(text, "VSS", lambda block: block.replace("USE GROUND", "USE POWER")),
           r"^FAIL  LEF supply .*VSS USE POWER")
    yield ("obs_removed", lambda text: remove_obs(text, closed[2]),
           rf"^FAIL  {closed[2]} closed +0.00% of the macro under 0 rectangles", *uncovers)
    yield "obs_gap", lambda text: open_top(text, closed[1]), rf"^FAIL  {closed[1]} closed .*um2 open", *uncovers
    yield ("cutout", lambda text: cut_around(text, "clk", 1.0),
           r"^FAIL  \S+ +closed .*um2 away from pins, first from", *uncovers)
    if free:
        yield "blanket", lambda text: blanket(text, free), rf"^FAIL  {free} open .*\(100\.00% of the macro\)"
    yield ("unread", lambda text: add_obs(text, closed[0], "POLYGON  0 0 1 0 1 1 0 1"),
           r"^FAIL  LEF parse .*not read: 1 statements, first at line \d+: POLYGON")
    yield "missing", None, r"^FAIL  input .*is missing", *([r"^FAIL  fill "] if fill else [])
    if fill:
        yield ("fill_bands", lambda text: shrink_obs(text, banded, 1.0),
               rf"^FAIL  fill bands .*outside the obstructions, first on {banded} ")
        yield ("fill_opening", lambda text: cut_around(text, "clk", 5.0),
               r"^FAIL  fill clear of openings .*first on \S+ from", r"^FAIL  \S+ +closed ")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_name(line):
    return line[6:22].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--top", help="top module, default the level")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--lef", help="built abstract, default build/LEVEL/views/LEVEL.lef")
    parser.add_argument("--def", dest="def_file", help="final DEF, default build/LEVEL/6_final.def")
    parser.add_argument("--netlist", help="synthesized netlist, default build/LEVEL/synth/netlist.v")
    parser.add_argument("--gds", help="final GDS, default build/LEVEL/6_final.gds")
    parser.add_argument("--out", help="folder of the cases, default build/LEVEL/checks/lef_cases")
    parser.add_argument("--release-lef", help="abstract of the release that an ECO changes")
    parser.add_argument("--fill", action="store_true", help="the layout carries density fill")
    parser.add_argument("--spares", help="spare cells that the layout holds, passed to the check")
    args = parser.parse_args()

    build = os.path.join("build", args.level)
    lef = args.lef or os.path.join(build, "views", f"{args.level}.lef")
    out = args.out or os.path.join(build, "checks", "lef_cases")
    inputs = ["--def", args.def_file or os.path.join(build, "6_final.def"),
              "--netlist", args.netlist or os.path.join(build, "synth", "netlist.v"),
              "--gds", args.gds or os.path.join(build, "6_final.gds"),
              "--top", args.top or args.level, "--kit", args.kit] + ["--fill"] * args.fill \
        + (["--spares", args.spares] if args.spares else [])
    verdict = Verdict()
    if not os.path.exists(lef):
        verdict(False, "input", f"{lef} is missing")
        print(f"{args.level}: {verdict.failed} cases failed")
        return 1

    with open(lef) as handle:
        text = handle.read()
    os.makedirs(out, exist_ok=True)
    runs = [("base", lef, None, [], [])]
    for name, edit, expected, *allowed in cases(KITS[args.kit], args.fill):
        path = os.path.join(out, f"{name}.lef")
        if os.path.exists(path):
            os.remove(path)
        if edit is not None:
            try:
                edited = edit(text)
            except ValueError as error:
                verdict(False, f"case {name}", f"not made: {error}")
                continue
            with open(path, "w") as handle:
                handle.write(edited)
        runs.append((name, path, expected, allowed, []))

    # An ECO's abstract against a release abstract with one pin moved
    if args.release_lef:
        with open(args.release_lef) as handle:
            release = handle.read()
        path = os.path.join(out, "release_moved.lef")
        try:
            with open(path, "w") as handle:
                handle.write(shift(release, "s_axis_tdata[0]", 0.096))
            runs.append(("release_moved", lef, r"^FAIL  release pins .*s_axis_tdata\[0\] drawn otherwise",
                         [], ["--release-lef", path]))
        except ValueError as error:
            verdict(False, "case release_moved", f"not made: {error}")

        # and with the obstruction of its lowest layer shrunk, where the
        # obstructions are compared: fill adds some on purpose
        lowest = KITS[args.kit]["layers"][0]
        path = os.path.join(out, "release_obstruction.lef")
        if args.fill:
            print("case release_obstruction not run: the filled layout's obstructions are not compared")
        else:
            try:
                with open(path, "w") as handle:
                    handle.write(shrink_obs(release, lowest, 0.5))
                runs.append(("release_obstruction", lef, rf"^FAIL  release obstructions .*{lowest} ",
                             [], ["--release-lef", path]))
            except ValueError as error:
                verdict(False, "case release_obstruction", f"not made: {error}")

    def run(case):
        name, path, _, _, extra = case
        result = subprocess.run([sys.executable, CHECK, args.level, *inputs, "--lef", path, *extra],
                                capture_output=True, text=True)
        with open(os.path.join(out, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        return result.returncode, result.stdout.splitlines()

    with ThreadPoolExecutor(WORKERS) as pool:
        results = list(pool.map(run, runs))

    # The base abstract is judged by own_checks. Here it only tells which
    # checks fail already, and each case must make its expected line and
    # fail no other check.
    _, base_lines = results[0]
    failing = [check_name(line) for line in base_lines if line.startswith("FAIL")]
    print(f"base  {os.path.basename(lef)} fails {', '.join(failing) or 'nothing'}")
    for (name, _, expected, allowed, _), (code, lines) in zip(runs[1:], results[1:]):
        found = [line for line in lines if re.search(expected, line) and line not in base_lines]
        others = {check_name(line) for line in lines if line.startswith("FAIL")} - set(failing) \
            - {check_name(line) for line in found} \
            - {check_name(line) for line in lines if any(re.search(pattern, line) for pattern in allowed)}
        text = found[0] if found else f"no line like '{expected}', exit {code}"
        if others:
            text += f", and other checks failed: {sorted(others)}"
        verdict(code != 0 and bool(found) and not others, f"case {name}", text)
    print(f"{args.level}: {verdict.failed} cases failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
