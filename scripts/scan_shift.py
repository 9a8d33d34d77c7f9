#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------------
"""Trace the scan chains of a netlist, shift patterns through them in the
simulator and compare every scan output with the stream the trace predicts."""

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

ASAP7_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
IHP_MODELS = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "verilog", "sg13g2_stdcell.v")

KITS = {
    "asap7": {
        "shift_period": 10.0,
        "scan_flop": r"^SDFH",
        "scan_pins": ("SI", "SE", "QN"),
        "lockup": r"^DLLx",
        "lockup_pins": ("D", "Q"),
    },
    "ihp": {
        "shift_period": 40.0,
        "scan_flop": r"^sg13g2_sdfrbp",
        "scan_pins": ("SCD", "SCE", "Q"),
        "lockup": r"^sg13g2_dllrq",
        "lockup_pins": ("D", "Q"),
    },
}

CHAINS = 8
EXTRA_BITS = 64


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pin directions and functions, and the ff or latch group of each cell."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            state = None
            group = re.search(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.M | re.S)
            if group:
                kind, true_name, false_name, inner = group.groups()
                key = "next_state" if kind == "ff" else "data_in"
                formula = re.search(rf'{key}\s*:\s*"([^"]*)"', inner)
                state = (kind, true_name, false_name, formula.group(1) if formula else None)
            cells[match.group(1)] = {"pins": pins, "state": state}
    return cells


def evaluate(formula, values):
    """Value of a Liberty boolean function, where space and * are AND."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", formula)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return expression()


def single_input_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
               if direction == "output"]
    if cell["state"] or len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
        return None
    low = evaluate(outputs[0][1], {inputs[0]: 0})
    high = evaluate(outputs[0][1], {inputs[0]: 1})
    if low == high:
        return None
    return 0 if high else 1


def storage_polarity(cell, data_pin, enable_pin, output_pin):
    """1 where the output shows the complement of the bit taken at data_pin."""
    kind, true_name, false_name, formula = cell["state"]
    function = cell["pins"][output_pin][1]
    results = set()
    for other in (0, 1):
        for bit in (0, 1):
            inputs = defaultdict(lambda: other)
            inputs[data_pin] = bit
            if enable_pin:
                inputs[enable_pin] = 1
            state = evaluate(formula, inputs)
            shown = evaluate(function, {true_name: state, false_name: not state})
            results.add(int(shown != bit))
    if len(results) != 1:
        raise SystemExit(f"cannot tell the polarity of {output_pin} from the Liberty")
    return results.pop()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    """Ports and instances (cell, name, {pin: net}) of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    instances = []
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)")
    for statement in body.split(";")[1:]:
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            name = statement.split()[-1]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            ports += [(words[0], bit) for bit in bits]
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1") or len(words) < 2:
            continue
        cell = words[0]
        rest = statement.strip()[len(cell):].strip()
        if rest.startswith("\\"):
            name, rest = rest.split(" ", 1)
        else:
            name, rest = rest.split("(", 1)
            rest = "(" + rest
        pins = {pin: net.strip() for pin, net in connection.findall(rest)}
        instances.append((cell, name.strip(), pins))
    return ports, instances


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(instances, cells, kit):
    """Follow each scan_in through buffers, inverters, scan flops and lockup
    latches to its scan_out. Each chain gives its flops, lockup latches and
    inversions, or the reason it could not be followed."""
    setup = KITS[kit]
    scan_in_pin, enable_pin, scan_out_pin = setup["scan_pins"]
    latch_in, latch_out = setup["lockup_pins"]

    loads = defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            direction = cells.get(cell, {"pins": {}})["pins"].get(pin, (None,))[0]
            if direction == "input":
                loads[net].append((index, pin))

    passing = {}
    storage = {}
    for cell in {cell for cell, _, _ in instances}:
        if cell not in cells:
            continue
        if re.match(setup["scan_flop"], cell):
            storage[cell] = ("flop", scan_in_pin, scan_out_pin,
                             storage_polarity(cells[cell], scan_in_pin, enable_pin, scan_out_pin))
        elif re.match(setup["lockup"], cell):
            storage[cell] = ("lockup", latch_in, latch_out,
                             storage_polarity(cells[cell], latch_in, None, latch_out))
        else:
            polarity = single_input_polarity(cells[cell])
            if polarity is not None:
                pins = cells[cell]["pins"]
                output = next(p for p, (d, _) in pins.items() if d == "output")
                passing[cell] = (output, polarity)

    def next_element(net, ending):
        """Chain elements and the scan output reachable from net through
        buffers and inverters, each with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == ending:
                found.append(("port", None, inversions))
            for index, pin in loads.get(current, []):
                cell, _, pins = instances[index]
                if cell in storage and pin == storage[cell][1]:
                    found.append((storage[cell][0], index, inversions))
                elif cell in passing:
                    output, polarity = passing[cell]
                    if output in pins:
                        stack.append((pins[output], inversions + polarity))
        return found

    chains = []
    for chain in range(CHAINS):
        ending = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        elements = []
        inversions = 0
        visited = set()
        problem = None
        while True:
            found = next_element(net, ending)
            if len(found) != 1:
                where = instances[elements[-1][0]][1] if elements else f"scan_in[{chain}]"
                problem = (f"{len(found)} successors after {where}" if found
                           else f"no scan element or scan_out after {where}")
                break
            kind, index, steps = found[0]
            inversions += steps
            if kind == "port":
                break
            if index in visited:
                problem = f"loop at {instances[index][1]}"
                break
            visited.add(index)
            cell, name, pins = instances[index]
            _, _, output, polarity = storage[cell]
            inversions += polarity
            elements.append((index, kind))
            net = pins.get(output)
            if net is None:
                problem = f"{name} has no {output}"
                break
        flops = sum(1 for _, kind in elements if kind == "flop")
        lockups = len(elements) - flops
        chains.append({"chain": chain, "flops": flops, "lockups": lockups,
                       "inversions": inversions, "problem": problem,
                       "names": [instances[index][1] for index, _ in elements],
                       "first": instances[elements[0][0]][1] if elements else None,
                       "last": instances[elements[-1][0]][1] if elements else None})
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def asap7_models(folder):
    """One file with the kit's RVT models and physical-only cells, copied for
    LVT and SLVT under the names that the netlist uses. Each primitive is
    written once. The platform's dff.v is left out, because it is two-state."""
    primitives = {}
    modules = []
    for name in sorted(os.listdir(ASAP7_MODELS)):
        if not re.match(r"(asap7sc7p5t_\w+_RVT_\w+|empty)\.v$", name):
            continue
        with open(os.path.join(ASAP7_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        out.write("`celldefine\n")
        for flavour in ("R", "L", "SL"):
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n\n")
        out.write("`endcelldefine\n")
    return [path]


def cell_models(kit, folder):
    if kit == "asap7":
        return asap7_models(folder)
    if kit == "ihp":
        return [IHP_MODELS]
    raise SystemExit(f"no cell models for kit {kit}")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def make_streams(length, seed):
    """Per chain: alternating bits, a walking one at a place of its own, then
    random bits."""
    generator = random.Random(seed)
    streams = []
    for chain in range(CHAINS):
        alternating = [(i + chain) % 2 for i in range(16)]
        walking = [0] * (8 + 3 * chain) + [1] + [0] * (32 - 3 * chain)
        remaining = length - len(alternating) - len(walking)
        streams.append(alternating + walking + [generator.randint(0, 1) for _ in range(remaining)])
    return streams


def write_bench(folder, top, ports, streams, period):
    cycles = len(streams[0])
    with open(os.path.join(folder, "pattern.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[c][cycle]) for c in reversed(range(CHAINS))) + "\n")

    widths = defaultdict(int)
    directions = {}
    for direction, bit in ports:
        name = bit.split("[")[0]
        widths[name] += 1
        directions[name] = direction
    declarations = []
    connections = []
    for name, width in widths.items():
        kind = "reg" if directions[name] == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 or name in ("scan_in", "scan_out") else ""
        declarations.append(f"    {kind} {vector}{name};")
        connections.append(f"        .{name}({name})")

    fixed = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    drives = []
    for name in widths:
        if directions[name] != "input" or name in ("clk", "pclk", "scan_in"):
            continue
        drives.append(f"        {name} = {fixed.get(name, 0)};")

    half = period / 2
    with open(os.path.join(folder, "tb.sv"), "w") as out:
        out.write(f"""`timescale 1ns/1ps

module tb;

{chr(10).join(declarations)}

    reg [7:0] pattern [0:{cycles - 1}];
    integer cycle;

    {top} dut (
{("," + chr(10)).join(connections)}
    );

    initial begin
        $readmemb("pattern.mem", pattern);
        clk = 0;
        pclk = 0;
        scan_in = 0;
{chr(10).join(drives)}

        // both clocks rise together, scan_in changes in the low phase
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            #{half / 2:.3f} scan_in = pattern[cycle];
            #{half / 2:.3f} clk = 1; pclk = 1;
            #{half / 2:.3f} $display("shift %0d %b", cycle, scan_out);
            #{half / 2:.3f} clk = 0; pclk = 0;
        end
        $finish;
    end

endmodule
""")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_observed(text):
    observed = {}
    for match in re.finditer(r"^shift (\d+) ([01xXzZ]{8})\s*$", text, re.M):
        observed[int(match.group(1))] = match.group(2).lower()[::-1]
    return observed


def mismatches(seen, stream, length, flip):
    return [k for k in range(length - 1, len(stream))
            if seen[k] != str(stream[k + 1 - length] ^ flip)]


def compare(chains, streams, observed, reported):
    """Bit k of scan_out after rising edge k is bit k + 1 - L of the stream,
    complemented for an odd number of inversions. A chain that could not be
    traced is held against the length in the chain report, either polarity."""
    cycles = len(streams[0])
    results = []
    for chain in chains:
        index = chain["chain"]
        seen = [observed.get(k, "x" * CHAINS)[index] for k in range(cycles)]
        if chain["problem"]:
            unknown = sum(1 for bit in seen if bit not in "01")
            text = f"trace: {chain['problem']}, scan_out unknown for {unknown} of {cycles} edges"
            if index in reported:
                length = reported[index][0]
                wrong = min(len(mismatches(seen, streams[index], length, flip)) for flip in (0, 1))
                text += f", {wrong} of {cycles - length + 1} bits wrong for the reported {length} flops"
            results.append((chain, False, text))
            continue
        length = chain["flops"]
        flip = chain["inversions"] % 2
        errors = mismatches(seen, streams[index], length, flip)
        text = f"{cycles - length + 1} bits checked, {len(errors)} wrong"
        if errors:
            text += f", first at edge {errors[0]} ({seen[errors[0]]} for " \
                    f"{streams[index][errors[0] + 1 - length] ^ flip})"
        results.append((chain, not errors, text))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def simulate(folder, kit, netlist, simulator):
    """Runs the testbench tb.sv of the folder on the netlist with the kit's cell models."""
    files = cell_models(kit, folder) + [os.path.abspath(netlist), os.path.join(folder, "tb.sv")]
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")

    command = shlex.split(simulator) + [file_list]
    with open(os.path.join(folder, "sim.log"), "w") as log:
        run = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--top", help="top module, default the level")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, space separated")
    parser.add_argument("--sim", required=True,
                        help="simulator command, completed by a file list")
    parser.add_argument("--out", required=True, help="folder for the testbench and log")
    parser.add_argument("--report", help="the placement's chain report, for comparison")
    parser.add_argument("--period", type=float, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    top = args.top or args.level
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)

    cells = read_liberty(args.liberty.split())
    ports, instances = read_netlist(args.netlist, top)
    chains = trace_chains(instances, cells, args.kit)
    traced = time.time()

    # Chain trace
    reported = {}
    if args.report and os.path.exists(args.report):
        with open(args.report) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 5 and words[0] == "chain":
                    reported[int(words[1])] = (int(words[3]), int(words[5]))
    print(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inversions':>11}  {'report':<12} first / last")
    for chain in chains:
        report = reported.get(chain["chain"])
        report_text = f"{report[0]}/{report[1]}" if report else "-"
        if report and report != (chain["flops"], chain["lockups"]) and not chain["problem"]:
            report_text += " differs"
        print(f"{chain['chain']:<6} {chain['flops']:>6} {chain['lockups']:>8} "
              f"{chain['inversions']:>11}  {report_text:<12} {chain['first']} / {chain['last']}")
        if chain["problem"]:
            print(f"       broken: {chain['problem']}")

    # Spare flip-flops have their inputs tied low and are in no chain
    scan_flop = re.compile(KITS[args.kit]["scan_flop"])
    flops = [name for cell, name, _ in instances if scan_flop.match(cell)]
    spares = [name for name in flops if re.match(r"\\?spare_g\d+_dff_\d+$", name)]
    outside = len(flops) - sum(chain["flops"] for chain in chains)
    print(f"{len(flops)} scan flops, {outside} outside the chains, of which "
          f"{len(spares)} are spares and left out of the shift")

    # Simulation
    longest = max(chain["flops"] for chain in chains)
    streams = make_streams(2 * longest + EXTRA_BITS, args.seed)
    period = args.period or KITS[args.kit]["shift_period"]
    write_bench(folder, top, ports, streams, period)
    run = simulate(folder, args.kit, args.netlist, args.sim)
    simulated = time.time()
    observed = read_observed(run.stdout)

    # Verdict
    results = compare(chains, streams, observed, reported)
    failed = 0
    print()
    for chain, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  chain {chain['chain']}  {text}")
        failed += not ok
    if run.returncode != 0 or len(observed) != len(streams[0]):
        print(f"FAIL  simulator exit {run.returncode}, {len(observed)} of {len(streams[0])} "
              f"cycles seen (see {folder}/sim.log)")
        failed += 1
    print(f"\n{len(instances)} instances, {len(streams[0])} shift cycles at {period} ns, "
          f"trace {traced - started:.0f} s, simulation {simulated - traced:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
