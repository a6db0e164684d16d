#!/usr/bin/env python3
"""Check a level's scan chains file against its netlist and write the bench include and the extra cell models."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 4
SLICES = 4
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
HEADER = re.compile(r"^chain (\d+) stages (\d+)(?: start (\S+) end (\S+))?$")


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def read_netlist(path):
    modules = {}
    module = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
        if start:
            module = {"ports": [], "cells": {}}
            modules[start.group(1)] = module
            continue
        if module is None:
            continue
        port = PORT.match(line)
        if port:
            width = None if port.group(2) is None else (int(port.group(2)), int(port.group(3)))
            module["ports"].append((port.group(1), port.group(4), width))
            continue
        cell = INSTANCE.match(line)
        if cell and cell.group(1) not in KEYWORDS:
            module["cells"][cell.group(2).lstrip("\\")] = cell.group(1)
    return modules


def read_chains(path, level, module):
    chains = {}
    current = None
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path}: first line is not a comment")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            index, stages = int(header.group(1)), int(header.group(2))
            start, end = header.group(3), header.group(4)
            if index in chains:
                fail(f"{path}:{number}: chain {index} given twice")
            if stages > 0 and end is None:
                fail(f"{path}:{number}: chain {index} has stages but no start and end")
            current = chains[index] = {"stages": stages, "start": start, "end": end, "names": []}
            continue
        if line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["names"].append(line.strip().replace("\\", ""))
            continue
        fail(f"{path}:{number}: line not understood: {line[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} found, 0 to {CHAINS - 1} expected")

    cells = module["cells"]
    scan_flops = {name for name, master in cells.items() if master.startswith("SDFH")}
    listed = set()
    for index, chain in sorted(chains.items()):
        names = chain["names"]
        if len(names) != chain["stages"]:
            fail(f"{path}: chain {index} says {chain['stages']} stages and lists {len(names)}")
        # the top's own stages follow the four slices
        expected_start = f"scan_in[{index}]" if level == "tve_slice" else f"u_slice{SLICES - 1}/scan_out[{index}]"
        expected_end = f"scan_out[{index}]"
        if chain["stages"] > 0 and (chain["start"], chain["end"]) != (expected_start, expected_end):
            fail(f"{path}: chain {index} runs from {chain['start']} to {chain['end']},"
                 f" {expected_start} to {expected_end} expected")
        for name in names:
            if name in listed:
                fail(f"{path}: {name} is listed twice")
            if name not in scan_flops:
                found = cells.get(name)
                fail(f"{path}: chain {index} stage {name} is " + (f"a {found}" if found else "not in the netlist"))
            listed.add(name)
    loose = sorted(scan_flops - listed)
    if loose:
        fail(f"{path}: {len(loose)} scan flops of {level} are in no chain, first {loose[0]}")
    return {index: chain["stages"] for index, chain in chains.items()}


def bench_include(level, ports, depths):
    names = {name for _, name, _ in ports}
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in names:
            fail(f"{level} has no port {port}")
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out") and width not in ((CHAINS - 1, 0),):
            fail(f"{level} port {name} is not [{CHAINS - 1}:0]")
    if "scan_clk" in names:
        clocks = {"scan_clk": "scan_clock", "scan_mode": "1'b1", "clk": "1'b0", "ring_clk": "1'b0"}
    else:
        clocks = {"clk": "scan_clock", "ring_clk": "scan_clock"}
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            signal = clocks[name]
        elif name == "scan_en":
            signal = "scan_enable"
        elif name in ("scan_in", "scan_out"):
            signal = name
        elif name.endswith("rst_n"):
            signal = "reset_n"
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    text = [f'localparam string LEVEL = "{level}";']
    text += [f"localparam int DEPTH_{index} = {depth};" for index, depth in sorted(depths.items())]
    text += ["", f"{level} dut (", ",\n".join(connections), ");", ""]
    return "\n".join(text)


def extra_models(masters, known):
    text = []
    for master in sorted(masters - known):
        if master.startswith("ICG"):
            # latch open while CLK is low, so the enable settles before the rising edge
            text += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                     "  reg open;",
                     "  always @(CLK or ENA or SE)",
                     "    if (!CLK)",
                     "      open = ENA | SE;",
                     "  assign GCLK = CLK & open;",
                     "endmodule", ""]
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            text += [f"module {master};", "endmodule", ""]
        else:
            fail(f"no model for cell {master}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("tve_slice", "tve_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--cells", required=True, help="verilog cell models made from the Liberty files")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.level not in modules:
        fail(f"{args.netlist} has no module {args.level}")
    level = modules[args.level]
    stages = read_chains(args.chains, args.level, level)
    depths = dict(stages)

    if args.level == "tve_top":
        slice_modules = read_netlist(args.slice_netlist)
        if "tve_slice" not in slice_modules:
            fail(f"{args.slice_netlist} has no module tve_slice")
        slice_stages = read_chains(args.slice_chains, "tve_slice", slice_modules["tve_slice"])
        slices = sorted(name for name, master in level["cells"].items() if master == "tve_slice")
        if slices != [f"u_slice{k}" for k in range(SLICES)]:
            fail(f"tve_top holds slices {slices}, u_slice0 to u_slice{SLICES - 1} expected")
        for index in depths:
            depths[index] = stages[index] + SLICES * slice_stages[index]
            print(f"chain {index}: {stages[index]} top stages + {SLICES} x {slice_stages[index]} slice stages"
                  f" = {depths[index]}")
        modules.update({name: module for name, module in slice_modules.items() if name not in modules})
    else:
        for index in depths:
            print(f"chain {index}: {depths[index]} stages")
    for index, depth in depths.items():
        if depth == 0:
            fail(f"chain {index} has no stage at any level")

    masters = set()
    for module in modules.values():
        masters |= set(module["cells"].values())
    masters -= set(modules)
    known = set(re.findall(r"^module\s+(\S+?)\s*\(", Path(args.cells).read_text(), re.M))
    for path in args.macros:
        known |= set(re.findall(r"^module\s+(\S+)", Path(path).read_text(), re.M))
    out = Path(args.out)
    (out / "extra_cells.v").write_text(extra_models(masters, known))
    (out / "scan_shift_dut.svh").write_text(bench_include(args.level, level["ports"], depths))
    print(f"{len(masters)} cell types, {len(masters - known)} modelled by hand")


if __name__ == "__main__":
    main()
