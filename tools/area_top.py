#!/usr/bin/env python3
"""Cells of tve_top's own logic by instance and by kind, as a reStructuredText section."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = "results/asap7/tve_top/base"
REPORTS = "reports/asap7/tve_top/base"

INSTANCES = ["u_ingress", "u_merge0", "u_merge1", "u_merge2", "u_reorder", "u_egress",
             "u_west_station", "u_east_station", "u_clock_reset", "glue"]

CELL_KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
    ("other logic", re.compile(r"")),
]

# word-level cells before mapping, counted in bits
OPERATOR_KINDS = [
    ("flops", re.compile(r"^\$(a?l?dff|sdff|dffsr|adff)")),
    ("muxes", re.compile(r"^\$(mux|pmux|bmux|demux|shiftx)$")),
    ("arithmetic", re.compile(r"^\$(alu|add|sub|neg|macc|mul|lcu|shl|shr|sshl|sshr|shift)$")),
    ("compare and decode", re.compile(r"^\$(eq|ne|eqx|nex|lt|le|gt|ge|reduce_\w+|logic_not)$")),
    ("other logic", re.compile(r"")),
]

MACRO = re.compile(r"^(fake|tve_slice$)")


def fail(message):
    sys.exit(f"area_top: {message}")


def synthesize(rtl, work, hierarchy, threads):
    command = ["make", "-C", str(ROOT), "--no-print-directory", "area-synth",
               f"AREA_RTL={rtl}", f"AREA_WORK={work}", f"AREA_HIERARCHY={int(hierarchy)}",
               f"NUM_CORES={threads}"]
    with open(work.parent / f"{work.name}.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"synthesis into {work} failed, see {work.name}.log")


def instance_of(module):
    if module == "tve_top":
        return "glue"
    path = module.split("$tve_top.", 1)
    if len(path) != 2:
        fail(f"module {module} names no instance")
    return path[1].split(".")[0]


def statistics(report):
    """Local cells of each module as {module: {cell: (count, area)}}."""
    modules = {}
    cells = None
    for line in report.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1).lstrip("\\")
            cells = None if name == "design hierarchy" else modules.setdefault(name, {})
            continue
        words = line.split()
        if cells is not None and len(words) == 3 and words[0].isdigit() and words[1] != "-" \
                and re.match(r"^[\w$]+$", words[2]) and words[2] != "cells":
            cells[words[2]] = (int(words[0]), float(words[1]))
    if not modules:
        fail(f"no module statistics in {report}")
    return modules


def kind_of(cell, kinds):
    return next(kind for kind, pattern in kinds if pattern.match(cell))


def mapped(work):
    modules = statistics(work / REPORTS / "synth_stat.txt")
    instances = {instance: collections.Counter() for instance in INSTANCES}
    areas = collections.Counter()
    for module, cells in modules.items():
        instance = instance_of(module)
        for cell, (count, area) in cells.items():
            if MACRO.match(cell):
                continue
            instances[instance][kind_of(cell, CELL_KINDS)] += count
            areas[instance] += area
    return instances, areas


def flat(work):
    modules = statistics(work / REPORTS / "synth_stat.txt")
    kinds = collections.Counter()
    areas = collections.Counter()
    for cell, (count, area) in modules["tve_top"].items():
        if MACRO.match(cell):
            continue
        kind = kind_of(cell, CELL_KINDS)
        kinds[kind] += count
        areas[kind] += area
    flops = collections.Counter()
    netlist = (work / RESULTS / "1_2_yosys.v").read_text()
    for found in re.finditer(r"^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\(", netlist, flags=re.M):
        name = found.group(2).lstrip("\\")
        flops[name.split(".")[0] if "." in name else "glue"] += 1
    return kinds, areas, flops


def operators(work):
    rtlil = work / RESULTS / "1_1_yosys_canonicalize.rtlil"
    report = work / "operators.txt"
    script = f"read_rtlil {rtlil}; hierarchy -top tve_top; synth -top tve_top -run :fine; " \
             f"tee -q -o {report} stat -width"
    if subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.DEVNULL).returncode:
        fail(f"word-level statistics of {rtlil} failed")
    instances = {instance: collections.Counter() for instance in INSTANCES}
    module = None
    for line in report.read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1).lstrip("\\")
            module = None if name == "design hierarchy" else name
            continue
        cell = re.match(r"^\s+(\d+)\s+(\$\w+?)_(\d+)$", line)
        if module and cell:
            bits = int(cell.group(1)) * int(cell.group(3))
            instances[instance_of(module)][kind_of(cell.group(2), OPERATOR_KINDS)] += bits
    return instances


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines)


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="b1e3b4a", help="revision whose RTL is the starting point")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "area_top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report-only", action="store_true",
                        help="read the synthesis runs of an earlier call")
    args = parser.parse_args()
    build = args.build.resolve()

    base = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", args.base],
                          capture_output=True, text=True)
    if base.returncode:
        fail(f"no revision {args.base}")
    base = base.stdout.strip()
    sources = {"base": build / "base" / "rtl", "now": ROOT / "rtl"}
    if not args.report_only:
        subprocess.run(["rm", "-rf", str(build)], check=True)
        (build / "base").mkdir(parents=True)
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", base, "rtl"],
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", str(build / "base")], input=archive, check=True)
        for name, rtl in sources.items():
            for hierarchy in (False, True):
                synthesize(rtl, build / f"{name}_{'hierarchy' if hierarchy else 'flat'}",
                           hierarchy, args.threads)

    flat_kinds, flat_areas, flat_flops = {}, {}, {}
    cells, areas, words = {}, {}, {}
    for name in sources:
        flat_kinds[name], flat_areas[name], flat_flops[name] = flat(build / f"{name}_flat")
        cells[name], areas[name] = mapped(build / f"{name}_hierarchy")
        words[name] = operators(build / f"{name}_hierarchy")

    total = {name: sum(flat_kinds[name].values()) for name in sources}
    kept = {name: sum(sum(counter.values()) for counter in cells[name].values()) for name in sources}
    cell_kinds = [kind for kind, _ in CELL_KINDS]
    operator_kinds = [kind for kind, _ in OPERATOR_KINDS]

    print(f".. generated by tools/area_top.py (make area-top) from the RTL at {base} and the tree")
    print()
    print("Cells of the top")
    print("----------------")
    print()
    print("The top's own logic is counted as every standard cell of its synthesized")
    print("netlist, buffers, inverters and ties included, and without the four slices")
    print("and the five SRAMs.")
    print(f"The RTL at ``{base}`` gives {total['base']:,} cells and the tree gives")
    print(f"{total['now']:,}, against the ceiling of 28,000.")
    print()
    rows = [[kind, number(flat_kinds["base"][kind]), number(flat_areas["base"][kind]),
             number(flat_kinds["now"][kind]), number(flat_areas["now"][kind])] for kind in cell_kinds]
    rows.append(["total", number(total["base"]), number(sum(flat_areas["base"].values())),
                 number(total["now"]), number(sum(flat_areas["now"].values()))])
    print(table(["kind", f"cells ({base})", f"area um2 ({base})", "cells (tree)", "area um2 (tree)"], rows))
    print()
    print("Synthesis flattens the top, and only the registers keep their instance")
    print("names, so the cells by instance come from a second synthesis with the")
    print("same settings that keeps every module (``SYNTH_HIERARCHICAL=1``).")
    print("It cannot optimize across module ports, and gives")
    print(f"{kept['base']:,} cells for ``{base}`` and {kept['now']:,} for the tree.")
    print("The last column counts the registers of the flat netlist by their names.")
    print("The wrappers of the merge tables' register files and of the reorder's")
    print("banks hold no standard cell beyond a tie, and the clock-gate step of the")
    print("synthesis gates no register of the top.")
    print()
    shown = [kind for kind in cell_kinds
             if any(cells[name][instance][kind] for name in sources for instance in INSTANCES)]
    for name, title in (("base", f"``{base}``"), ("now", "the tree")):
        print(f"Cells by instance, {title}:")
        print()
        rows = []
        for instance in INSTANCES:
            counter = cells[name][instance]
            rows.append([f"``{instance}``", number(sum(counter.values())), number(areas[name][instance])]
                        + [number(counter[kind]) for kind in shown]
                        + [number(flat_flops[name][instance])])
        print(table(["instance", "cells", "area um2"] + shown + ["flops, flat netlist"], rows))
        print()
    print(f"Word-level logic by instance before mapping, in bits, for ``{base}``:")
    print()
    rows = [[f"``{instance}``"] + [number(words["base"][instance][kind]) for kind in operator_kinds]
            for instance in INSTANCES]
    print(table(["instance"] + operator_kinds, rows))


if __name__ == "__main__":
    main()
