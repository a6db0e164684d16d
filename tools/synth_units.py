#!/usr/bin/env python3
"""Synthesize tve_slice at a given VERTEX_UNITS with the flow's slice settings and count its cells."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
STAGE = "tve_slice/{}/asap7/tve_slice/base"

KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
    ("macros", re.compile(r"^fake")),
    ("logic", re.compile(r"")),
]


def fail(message):
    sys.exit(f"synth_units: {message}")


def synthesize(build, units, threads):
    # the stage stamp does not see the parameter, so synthesis always runs
    (build / "tve_slice" / "synth.stamp").unlink(missing_ok=True)
    environment = dict(os.environ, VERILOG_TOP_PARAMS=f"VERTEX_UNITS {units}")
    command = ["make", "-C", str(ROOT), "--no-print-directory", "slice-synth",
               f"BUILD={build}", f"NUM_CORES={threads}"]
    if subprocess.run(command, env=environment).returncode:
        fail("slice synthesis failed")


def elaborated_units(build):
    rtlil = build / STAGE.format("results") / "1_1_yosys_canonicalize.rtlil"
    if not rtlil.is_file():
        fail(f"no {rtlil}")
    return len(re.findall(r"^\s*cell \\tve_vertex_unit\$", rtlil.read_text(), flags=re.M))


def liberty_area(name):
    liberty = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
        "platforms/asap7/lib/NLDM" / f"{name}.lib"
    if not liberty.is_file():
        fail(f"no Liberty file for {name}")
    found = re.search(r"^\s*area\s*:\s*([0-9.]+)\s*;", liberty.read_text(), flags=re.M)
    if not found:
        fail(f"no area in {liberty}")
    return float(found.group(1))


def statistics(build):
    report = build / STAGE.format("reports") / "synth_stat.txt"
    if not report.is_file():
        fail(f"no {report}")
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "=== tve_slice ==="]
    if not starts:
        fail(f"no tve_slice statistics in {report}")

    total = None
    chip_area = None
    sequential_area = None
    masters = {}
    for line in lines[starts[-1] + 1:]:
        words = line.split()
        if len(words) == 3 and words[2] == "cells":
            total = int(words[0])
        elif len(words) == 3 and re.match(r"^\d+$", words[0]) and \
                (words[2].startswith("fake") or "_ASAP7_" in words[2]):
            masters[words[2]] = int(words[0])
        elif line.strip().startswith("Chip area for module"):
            chip_area = float(words[-1])
        elif line.strip().startswith("of which used for sequential elements"):
            sequential_area = float(words[6])

    if total is None or chip_area is None or sequential_area is None or not masters:
        fail(f"incomplete statistics in {report}")
    if sum(masters.values()) != total:
        fail(f"{sum(masters.values())} cells listed against {total} in the total")
    return total, chip_area, sequential_area, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", type=int, choices=[1, 2, 3])
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report-only", action="store_true",
                        help="count an earlier synthesis in BUILD without running it again")
    args = parser.parse_args()
    build = args.build.resolve()
    # a synthesis at another U must not stand in the flow's own build
    if build == (ROOT / "build").resolve():
        fail("give a build folder of its own, not the flow's")

    if not args.report_only:
        synthesize(build, args.units, args.threads)

    elaborated = elaborated_units(build)
    if elaborated != args.units:
        fail(f"{elaborated} vertex units elaborated, {args.units} asked for")

    total, chip_area, sequential_area, masters = statistics(build)
    counts = {kind: 0 for kind, _ in KINDS}
    macro_area = 0.0
    for master, count in masters.items():
        kind = next(kind for kind, pattern in KINDS if pattern.match(master))
        counts[kind] += count
        if kind == "macros":
            macro_area += count * liberty_area(master)

    print(f"VERTEX_UNITS {args.units}")
    for kind, _ in KINDS:
        print(f"{kind:12} {counts[kind]:7,}")
    print(f"{'cells':12} {total:7,}")
    # the count that the size check of signoff reads
    print(f"{'sized':12} {total - counts['macros'] - counts['buffers'] - counts['ties']:7,}")
    print(f"standard-cell area {chip_area - macro_area:.2f} um2, "
          f"flops {sequential_area:.2f} um2, macros {macro_area:.2f} um2")


if __name__ == "__main__":
    main()
