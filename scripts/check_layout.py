#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py    Final layout against the plan's own targets
# ----------------------------------------------------------------------------
"""Check a final layout against the plan's own targets."""

import argparse
import os
import re
import sys

from check_floorplan import (LEVELS, Verdict, check_free_layer, check_outline, check_pins,
                             read_def, read_lef_sizes)

SLVT_SHARE = 0.35
SLVT_SUFFIX = "_SL"
PHYSICAL = r"^(FILLER|DECAP|TAPCELL)"

TOPMETAL2 = (134, 0)
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_vt_mix(design, verdict):
    cells = [master for master, _ in design["components"].values() if not re.search(PHYSICAL, master)]
    slvt = sum(1 for master in cells if master.endswith(SLVT_SUFFIX))
    share = slvt / len(cells) if cells else 1.0
    verdict(bool(cells) and share <= SLVT_SHARE, "SLVT share",
            f"{slvt} of {len(cells)} cells, {100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%")


def check_topmetal2(gds, top_name, verdict):
    """TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 that runs
    beside them for over 50 um."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(top_name)
    index = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if top is None or index is None:
        verdict(False, "TopMetal2 gaps", f"no cell {top_name} or no layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {gds}")
        return

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = round(WIDE_LINE / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    # Shielding stays off, because each wide line is in both inputs and its
    # own edge would otherwise hide it from its neighbour.
    pairs = metal.separation_check(wide, round(WIDE_SPACE / layout.dbu),
                                   metrics=db.Metrics.Projection,
                                   min_projection=round(PARALLEL_RUN / layout.dbu) + 1,
                                   shielded=False)
    places = sorted({(pair.bbox().left, pair.bbox().bottom) for pair in pairs.each()})

    text = (f"{metal.count()} shapes, {wide.count()} wider than {WIDE_LINE:g} um, "
            f"{len(places)} closer than {WIDE_SPACE:g} um along over {PARALLEL_RUN:g} um")
    if places:
        x, y = places[0]
        text += f", first at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}) um"
    verdict(metal.count() > 0 and not places, "TopMetal2 gaps", text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="final DEF, default build/LEVEL/6_final.def")
    parser.add_argument("--netlist", help="synthesized netlist, default build/LEVEL/synth/netlist.v")
    parser.add_argument("--gds", help="final GDS, default build/LEVEL/6_final.gds")
    args = parser.parse_args()

    config = LEVELS[args.level]
    build = os.path.join("build", args.level)
    def_file = args.def_file or os.path.join(build, "6_final.def")
    netlist = args.netlist or os.path.join(build, "synth", "netlist.v")
    gds = args.gds or os.path.join(build, "6_final.gds")

    verdict = Verdict()
    needed = [def_file, netlist] + ([] if config["free_layer"] else [gds])
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        verdict(False, "input", f"{path} is missing")
    if missing:
        print(f"{args.level}: {verdict.failed} checks failed")
        return 1

    design = read_def(def_file)
    check_outline(design, verdict, read_lef_sizes(config["lefs"]), netlist, config["fill"])
    if config["free_layer"]:
        check_vt_mix(design, verdict)
    check_pins(design, verdict)
    if config["free_layer"]:
        check_free_layer(design, verdict, config)
    else:
        check_topmetal2(gds, args.level, verdict)

    print(f"{args.level}: {verdict.failed} checks failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
