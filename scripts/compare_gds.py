#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py    Two GDS files compared layer by layer
# ----------------------------------------------------------------------------
"""Compare two GDS files layer by layer under one top cell, and fail where a
layer outside the allowed list differs."""

import argparse
import multiprocessing
import os
import re
import sys
import time
from collections import Counter
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_floorplan import FLOW_HOME, Verdict

PLATFORMS = os.path.join(FLOW_HOME, "platforms")
KITS = {
    "asap7": {"tech": os.path.join(PLATFORMS, "asap7", "KLayout", "asap7.lyt"),
              "properties": os.path.join(PLATFORMS, "asap7", "KLayout", "asap7.lyp")},
    "ihp":   {"tech": os.path.join(PLATFORMS, "ihp-sg13g2", "sg13g2.lyt"),
              "properties": os.path.join(PLATFORMS, "ihp-sg13g2", "sg13g2.lyp")},
}

WORKERS = 8
LAYER_DATATYPE = re.compile(r"^(\d+)/(\d+)$")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
MAP_SUFFIX = {"PIN": ".PIN", "LEFPIN": ".PIN", "FILL": ".FILL", "LEFOBS": ".OBS"}
DRAWN = {"NET", "SPNET", "VIA", "ALL"}


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def read_map_file(path):
    """Names of a LEF/DEF map file's layers. A layer that carries nets or
    vias is named as in the LEF, the others take a suffix by purpose."""
    names, ranks = {}, {}
    with open(path) as lines:
        for line in lines:
            words = line.split("#", 1)[0].split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                continue
            name, purposes, layer, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
            if name == "NAME":
                name, rank = words[1].split("/")[0] + ".LABEL", 2
            elif purposes & DRAWN:
                rank = 0
            else:
                name, rank = name + MAP_SUFFIX.get(sorted(purposes)[0], "." + sorted(purposes)[0]), 1
            if rank < ranks.get((layer, datatype), 3):
                names[layer, datatype], ranks[layer, datatype] = name, rank
    return names


def layer_names(kit):
    """Names of the kit's layers: those that the DEF is streamed to as the
    technology's layer map gives them, then the layer table's own."""
    config = KITS[kit]
    names = {}
    tech = ElementTree.parse(config["tech"]).getroot()
    lefdef = tech.find("reader-options/lefdef")
    if lefdef is not None:
        for name, layer, datatype in MAP_ENTRY.findall(lefdef.findtext("layer-map") or ""):
            names.setdefault((int(layer), int(datatype)), name)
        map_file = lefdef.findtext("map-file")
        if map_file:
            for key, name in read_map_file(os.path.join(os.path.dirname(config["tech"]), map_file)).items():
                names.setdefault(key, name)

    described = {}
    for entry in ElementTree.parse(config["properties"]).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            # ASAP7's table repeats the numbers ahead of the name
            text = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
            described.setdefault((int(source.group(1)), int(source.group(2))), re.sub(r"\s+", " ", text))
    return names, described


def resolve(tokens, names, described):
    """Layer and datatype of each allowed layer, and the tokens not known."""
    by_name = {}
    for table in (described, names):
        by_name.update({name: key for key, name in table.items() if name})
    keys, unknown = set(), []
    for token in tokens:
        number = LAYER_DATATYPE.match(token)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
        elif token in by_name:
            keys.add(by_name[token])
        else:
            unknown.append(token)
    return keys, unknown


def label(key, names, described):
    name = names.get(key) or described.get(key)
    return f"{key[0]}/{key[1]}" + (f" {name}" if name else "")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

LAYOUTS = {}


def read_layout(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise LookupError(f"no cell {top} in {path}")
    return layout, cell


def texts(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return []
    return [(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each()]


def compare_layer(key):
    """Flat shape counts, XOR area and texts of one layer in both files.
    The XOR sees the merged drawing, so a shape that another one covers
    (a cell swapped over continuous fins, say) shows only in the count."""
    regions, found = [], []
    for layout, cell in (LAYOUTS["base"], LAYOUTS["changed"]):
        index = layout.find_layer(*key)
        regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        found.append(texts(layout, cell, key))
    base, changed = regions
    counts = (base.count(), changed.count())
    difference = base ^ changed
    base_texts, changed_texts = (Counter(found_texts) for found_texts in found)
    text_changes = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
    return key, counts, difference.count(), difference.area(), (len(found[0]), len(found[1])), text_changes


def plural(count, noun):
    return f"{count} {noun}" + "s" * (count != 1)


def describe(result, dbu):
    _, counts, pieces, area, text_counts, text_changes = result
    equal = counts[0] == counts[1] and not pieces and not text_changes
    shapes = plural(counts[0], "shape") + ("" if counts[0] == counts[1] else f" against {counts[1]}")
    if equal:
        return True, f"equal, {shapes}" + (f", {plural(text_counts[0], 'text')}" if text_counts[0] else "")
    text = f"differs, {shapes}, XOR {area * dbu * dbu:.4f} um2 in {plural(pieces, 'polygon')}"
    if text_changes:
        text += f", {plural(text_changes, 'text')} differ ({text_counts[0]} against {text_counts[1]})"
    return False, text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--base", required=True, help="GDS that the change starts from")
    parser.add_argument("--changed", required=True, help="GDS with the change")
    parser.add_argument("--top", required=True, help="top cell, compared with all that it holds")
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="layers that may differ: names of the kit's layer map or LAYER/DATATYPE")
    parser.add_argument("--workers", type=int, default=min(WORKERS, os.cpu_count() or 1))
    args = parser.parse_args()

    start = time.time()
    verdict = Verdict()
    names, described = layer_names(args.kit)
    allowed, unknown = resolve(args.allowed, names, described)
    if unknown:
        verdict(False, "allowed layers", f"not in the kit's layer map: {unknown}")

    # Inputs
    for role, path in (("base", args.base), ("changed", args.changed)):
        if not os.path.isfile(path):
            verdict(False, "input", f"{role} {path} is missing")
            continue
        try:
            LAYOUTS[role] = read_layout(path, args.top)
        except (RuntimeError, LookupError) as error:
            verdict(False, "input", f"{role} {path}: {str(error).splitlines()[0]}")
    if len(LAYOUTS) < 2:
        print(f"{args.top}: {verdict.failed} checks failed")
        return 1
    dbu = LAYOUTS["base"][0].dbu
    if LAYOUTS["changed"][0].dbu != dbu:
        verdict(False, "input", f"database units differ: {dbu} against {LAYOUTS['changed'][0].dbu} um")
        print(f"{args.top}: {verdict.failed} checks failed")
        return 1

    keys = set()
    for layout, _ in LAYOUTS.values():
        keys.update((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
    keys = sorted(keys)

    # Layers
    # The workers are forked after the files are read and share the two
    # layouts, which are never written.
    if args.workers > 1:
        with multiprocessing.get_context("fork").Pool(args.workers) as pool:
            results = pool.map(compare_layer, keys, chunksize=1)
    else:
        results = [compare_layer(key) for key in keys]

    differing, forbidden = [], []
    for result in results:
        key = result[0]
        equal, text = describe(result, dbu)
        name = label(key, names, described)
        if not equal:
            differing.append(name)
            if key in allowed:
                text += ", allowed"
            else:
                forbidden.append(name)
        verdict(equal or key in allowed, name, text)

    # Verdict
    seconds = time.time() - start
    text = f"{len(keys)} layers under {args.top} compared in {seconds:.0f} s"
    if forbidden:
        text += f", {len(forbidden)} outside the allowed list differ: {', '.join(forbidden)}"
    allowed_differing = [name for name in differing if name not in forbidden]
    if allowed_differing:
        text += f", allowed layers differ: {', '.join(allowed_differing)}"
    if not differing:
        text += ", all equal"
    verdict(not forbidden and not unknown, "gds layers", text)
    print(f"{args.top}: {verdict.failed} checks failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
