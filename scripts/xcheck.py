#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py    Four-state reset simulation of a netlist
# ----------------------------------------------------------------------------
"""Start a netlist from X, assert both resets while the clocks run, release
them and check that no control output is unknown afterwards."""

import argparse
import os
import re
import sys
import time
from collections import defaultdict

from scan_shift import KITS, read_netlist, simulate

CLOCKS = ("clk", "pclk")
CONTROL = ("m_axis_tvalid", "pready", "pslverr")

# Data and scan inputs stay unknown, to show that no control output depends
# on them while the interfaces are idle
KNOWN_INPUTS = ("test_mode", "scan_en", "s_axis_tvalid", "psel", "penable", "pwrite")
RESET_CYCLES = 8
SETTLE_CYCLES = 4
CHECK_CYCLES = 32


def read_periods(text):
    """Clock periods in ns from clk=NS,pclk=NS."""
    periods = {}
    for word in text.split(","):
        name, _, value = word.partition("=")
        try:
            periods[name.strip()] = float(value)
        except ValueError:
            raise argparse.ArgumentTypeError(f"no period in '{word}'")
    if sorted(periods) != sorted(CLOCKS) or min(periods.values()) <= 0:
        raise argparse.ArgumentTypeError(f"'{text}' must give {' and '.join(CLOCKS)} only, each above zero")
    return periods


def write_bench(folder, top, ports, periods):
    widths = defaultdict(int)
    directions = {}
    for direction, bit in ports:
        name = bit.split("[")[0]
        widths[name] += 1
        directions[name] = direction
    declarations = []
    connections = []
    drives = []
    for name, width in widths.items():
        kind = "reg" if directions[name] == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"    {kind} {vector}{name};")
        connections.append(f"        .{name}({name})")
        if directions[name] == "input" and name not in ("clk", "pclk", "rst_n", "presetn"):
            value = "0" if name in KNOWN_INPUTS else "'x"
            drives.append(f"        {name} = {value};")

    checks = []
    for name in CONTROL:
        checks.append(f"""
    integer {name}_unknown = 0;
    integer {name}_samples = 0;
    real {name}_known = -1.0;

    always @(negedge clk or negedge pclk) begin
        if (checking) begin
            {name}_samples = {name}_samples + 1;
            if ($isunknown({name}))
                {name}_unknown = {name}_unknown + 1;
        end
        if ({name}_known < 0 && !$isunknown({name}))
            {name}_known = $realtime;
    end
""")
    summary = "\n".join(
        f'        $display("xcheck {name} %0d of %0d samples unknown, known from %0.3f ns",'
        f" {name}_unknown, {name}_samples, {name}_known);\n"
        f"        if ({name}_unknown != 0 || {name}_known < 0)\n"
        f'            $error("{name} unknown after reset");'
        for name in CONTROL)

    clk_half = periods["clk"] / 2
    pclk_half = periods["pclk"] / 2
    with open(os.path.join(folder, "tb.sv"), "w") as out:
        out.write(f"""`timescale 1ns/1ps

module tb;

{chr(10).join(declarations)}

    reg checking = 0;

    {top} dut (
{("," + chr(10)).join(connections)}
    );

    initial clk = 0;
    always #{clk_half:.4f} clk = !clk;

    initial pclk = 0;
    always #{pclk_half:.4f} pclk = !pclk;
{"".join(checks)}
    // resets go low away from both clocks' edges
    initial begin
        rst_n = 1'bx;
        presetn = 1'bx;
{chr(10).join(drives)}
        #{periods["pclk"] / 4:.4f};
        rst_n = 0;
        presetn = 0;
        #{RESET_CYCLES * periods["pclk"]:.4f};
        rst_n = 1;
        presetn = 1;
        $display("xcheck resets released at %0.3f ns", $realtime);
        #{SETTLE_CYCLES * periods["pclk"]:.4f};
        checking = 1;
        #{CHECK_CYCLES * periods["pclk"]:.4f};
        checking = 0;
{summary}
        $finish;
    end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--top", help="top module, default the level")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--periods", required=True, type=read_periods,
                        help="functional clock periods in ns, as clk=NS,pclk=NS")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim", required=True,
                        help="simulator command, completed by a file list")
    parser.add_argument("--out", required=True, help="folder for the testbench and log")
    args = parser.parse_args()

    started = time.time()
    top = args.top or args.level
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)

    ports, _ = read_netlist(args.netlist, top)
    write_bench(folder, top, ports, args.periods)
    run = simulate(folder, args.kit, args.netlist, args.sim)

    # Verdict
    failed = 0
    released = re.search(r"^xcheck resets released at (\S+) ns", run.stdout, re.M)
    if released:
        print(f"resets released at {released.group(1)} ns")
    for name in CONTROL:
        match = re.search(rf"^xcheck {name} (\d+) of (\d+) samples unknown, known from (\S+) ns",
                          run.stdout, re.M)
        if not match:
            print(f"FAIL  {name:<14} no result")
            failed += 1
            continue
        unknown, samples, known = int(match.group(1)), int(match.group(2)), float(match.group(3))
        ok = unknown == 0 and samples > 0 and known >= 0
        text = f"{unknown} of {samples} samples unknown after reset"
        text += f", known from {known:.3f} ns" if known >= 0 else ", never known"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        failed += not ok
    if run.returncode != 0:
        print(f"FAIL  simulator exit {run.returncode} (see {folder}/sim.log)")
        failed += 1
    print(f"\nsimulation {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
