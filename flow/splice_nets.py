#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py    Routed nets of one DEF spliced into another
# ----------------------------------------------------------------------------

"""Copies the wiring of the listed nets from the held-route session's DEF into
the stage's DEF, leaving every other line as it was."""

import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Net or via entries of a section as {name: (first, last + 1)}."""
    found = {}
    first = None
    for i in range(start + 1, end + 1):
        if i == end or lines[i].startswith("    - "):
            if first is not None:
                found[lines[first].split()[1]] = (first, i)
            first = i if i < end else None
    return found


def header(lines, span):
    """The connections of a net entry, without its wiring."""
    text = " ".join(lines[span[0]:span[1]])
    return text.split("+ ROUTED")[0].split("+ USE")[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the stage's DEF, nets unrouted")
    parser.add_argument("--routed", required=True, help="the held-route session's DEF")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("splice: no nets listed")

    # vias that the router made in the session go into the stage's list
    via_start, via_end = sections(start, "VIAS")
    start_vias = entries(start, via_start, via_end)
    routed_vias = entries(routed, *sections(routed, "VIAS"))
    new_vias = []
    for name, span in routed_vias.items():
        if name not in start_vias:
            new_vias.extend(routed[span[0]:span[1]])
        elif start[slice(*start_vias[name])] != routed[slice(*span)]:
            sys.exit(f"splice: via {name} differs between the two DEFs")

    net_start, net_end = sections(start, "NETS")
    start_nets = entries(start, net_start, net_end)
    routed_nets = entries(routed, *sections(routed, "NETS"))
    replace = {}
    for name in names:
        if name not in start_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from a DEF")
        if header(start, start_nets[name]) != header(routed, routed_nets[name]):
            sys.exit(f"splice: net {name} connects other pins in the routed DEF")
        wiring = routed[slice(*routed_nets[name])]
        if not any("+ ROUTED" in line for line in wiring):
            sys.exit(f"splice: net {name} has no wiring in the routed DEF")
        replace[start_nets[name][0]] = (start_nets[name][1], wiring)

    out = []
    i = 0
    while i < len(start):
        if i in replace:
            end, wiring = replace[i]
            out.extend(wiring)
            i = end
            continue
        if i == via_end and new_vias:
            out.extend(new_vias)
        if i == via_start and new_vias:
            count = len(start_vias) + sum(1 for line in new_vias if line.startswith("    - "))
            out.append(f"VIAS {count} ;")
            i += 1
            continue
        out.append(start[i])
        i += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(names)} nets, {sum(1 for line in new_vias if line.startswith('    - '))} new vias")


if __name__ == "__main__":
    main()
