#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py    Sign-off power by unit and cell role
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Units by the module path in a cell's name, first match wins
UNITS = [
    (r"^u_core/u_(input|cordic|kappa)/", "front end"),
    (r"^u_core/u_ring_terms/", "ring terms"),
    (r"^u_core/g_pair\[(\d)\]\.g_unit\[(\d)\]\.u_unit/", "metric unit"),
    (r"^u_core/g_pair\[(\d)\]\.", "pair issue registers"),
    (r"^u_core/u_maxlog/", "max-log tree"),
    (r"^u_core/u_llr/", "LLR stage"),
    (r"^u_core/u_(apb|config|apb_reset|core_reset|core_ready)/", "APB and tables"),
    (r"^eco_format_", "APB and tables"),
]

ROLE_ORDER = [
    "clock-tree buffers",
    "clock gates",
    "flip-flops and latches",
    "placement repair buffers and inverters",
    "placement repair logic",
    "scan enable tree",
    "tree-stage repair buffers and inverters",
    "tree-stage repair logic",
    "hold buffers",
    "global-route repair buffers and inverters",
    "global-route repair logic",
    "port buffers",
    "ECO cells",
    "logic",
    "ties, diodes and fillers",
]


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"power_breakdown: {path} has no instance table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def def_components(path):
    names = set()
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    sys.exit(f"power_breakdown: {path} has no COMPONENTS section")


def netlist_instances(path):
    """Each instance's cell and pin-to-net map from a flat Verilog netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    if not instances:
        sys.exit(f"power_breakdown: no cell instances read from {path}")
    return instances


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            if unit == "metric unit":
                return f"metric unit {2 * int(match.group(1)) + int(match.group(2))}"
            return unit
    return None


def role_of(name, cell, stage):
    if re.match(r"sg13g2_(s?dfr|dllr)", cell):
        return "flip-flops and latches"
    if "lgcp" in cell:
        return "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock-tree buffers"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        return "ties, diodes and fillers"
    if name.startswith("scan_en_buffer"):
        return "scan enable tree"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("eco_"):
        return "ECO cells"
    kind = "buffers and inverters" if re.match(r"sg13g2_(buf|inv)_", cell) else "logic"
    if stage in ("placement", "tree-stage", "global-route"):
        return f"{stage} repair {kind}"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", help="sign-off report.json, for the figures by class")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stages in order: placement, tree-stage, global-route, ...")
    parser.add_argument("--activity", help="sign-off activity/activity.tcl, for the flip-flops by clock rate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_power(args.power)
    figures = json.load(open(args.report))["figures"] if args.report else None
    final = netlist_instances(args.netlist)
    synthesized = set(netlist_instances(args.synth))

    # Stage that first holds each cell
    born = {}
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        for name in def_components(path):
            if name not in synthesized and name not in born:
                born[name] = stage

    # Driver of each net, for the unit of an added cell
    driver = {}
    for name, (cell, pins) in final.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    def traced_unit(name, depth=0):
        unit = unit_of(name)
        if unit or depth > 64 or name not in final:
            return unit
        cell, pins = final[name]
        for pin, net in pins.items():
            if pin not in OUTPUTS and net in driver:
                unit = traced_unit(driver[net], depth + 1)
                if unit:
                    return unit
        return None

    by_role = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = 0
    for name, (cell, internal, switching, leakage, total) in power.items():
        stage = born.get(name, "synthesis" if name in synthesized else "other")
        role = role_of(name, cell, stage)
        if role in ("clock-tree buffers", "clock gates"):
            unit = "clock network"
        elif role == "scan enable tree":
            unit = "scan enable tree"
        elif role == "ties, diodes and fillers":
            unit = "ties, diodes and fillers"
        else:
            unit = traced_unit(name) or "core glue and ports"
        if name not in final and not cell.startswith("sg13g2_fill"):
            missing += 1
        for table, key in ((by_role, role), (by_unit, unit)):
            row = table[key]
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3

    # Flip-flops by the rate of their clock pin on the workload, and whether
    # their output moved at all
    by_rate = collections.defaultdict(lambda: [0, 0.0])
    if args.activity:
        clock_pins = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) \S+\}')
        with open(args.activity) as activity:
            for line in activity:
                match = pattern.match(line)
                if match:
                    clock_pins[match.group(1).replace("\\", "")] = float(match.group(2))
        if not clock_pins:
            sys.exit(f"power_breakdown: no clock pin activity in {args.activity}")
        fastest = max(clock_pins.values())
        for name, (cell, internal, switching, leakage, total) in power.items():
            if not re.match(r"sg13g2_s?dfr", cell):
                continue
            rate = clock_pins.get(name.replace("/", "."))
            if rate is None:
                sys.exit(f"power_breakdown: no clock activity for {name}")
            share = rate / fastest
            kind = "clocked in 90% of cycles or more" if share >= 0.9 else \
                "clocked in 25% to 90% of cycles" if share >= 0.25 else "clocked in under 25% of cycles"
            if share >= 0.9 and switching == 0.0:
                kind = "clocked in 90% of cycles or more, output never moves"
            unit = unit_of(name) or "core glue and ports"
            for key in (kind, f"{kind}: {unit}"):
                by_rate[key][0] += 1
                by_rate[key][1] += total * 1e3

    total_mw = sum(row[1] + row[2] + row[3] for row in by_role.values())
    with open(args.out, "w") as out:
        if figures:
            out.write("Sign-off power by class (report.json figures, mW)\n")
            for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                        "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
                out.write(f"  {key:28s} {figures[key]:9.3f}\n")
        out.write(f"  {'instance table total':28s} {total_mw:9.3f}\n\n")
        for title, table, order in (("role", by_role, ROLE_ORDER),
                                    ("unit", by_unit, sorted(by_unit, key=lambda k: -sum(by_unit[k][1:])))):
            out.write(f"By {title} (mW)\n")
            out.write(f"  {title:44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}\n")
            for key in order:
                if key not in table:
                    continue
                count, internal, switching, leakage = table[key]
                row_total = internal + switching + leakage
                out.write(f"  {key:44s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} "
                          f"{row_total:8.3f} {100 * row_total / total_mw:5.1f}%\n")
            out.write("\n")
        if by_rate:
            out.write("Flip-flops by clock rate on the workload (mW)\n")
            out.write(f"  {'clocked':56s} {'cells':>7s} {'total':>8s}\n")
            for key in sorted(by_rate, key=lambda k: (k.split(":")[0], -by_rate[k][1])):
                count, row_total = by_rate[key]
                label = key if ":" not in key else "    " + key.split(": ", 1)[1]
                out.write(f"  {label:56s} {count:7d} {row_total:8.3f}\n")
            out.write("\n")
        out.write(f"instances not in the final netlist: {missing}\n")
    print(open(args.out).read())
    if missing:
        sys.exit("power_breakdown: the power table names instances that the netlist lacks")


if __name__ == "__main__":
    main()
