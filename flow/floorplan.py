#!/usr/bin/env python3
"""Die and core of a level from its synthesized area and macros, for the floorplan stage."""

import argparse
import json
import math
import os
import sys

# 8 sites and 9 M5 tracks, so die edges stay on the site and track grids
GRID = 0.432


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return float(value)


def snap_up(value):
    return math.ceil(value / GRID - 1e-9) * GRID


def macro(macros, name):
    if name not in macros:
        sys.exit(f"floorplan: the netlist has no {name}")
    return macros[name]


def slice_plan(cell_area, macros):
    utilization = setting("TVE_UTILIZATION") / 100
    aspect = setting("TVE_ASPECT")
    margin = setting("TVE_MARGIN")
    band = setting("TVE_PORT_BAND")
    bank_width, bank_height = macro(macros, "fakeram7_256x34")[:2]
    pending_width = macro(macros, "fakeram7_128x64")[0]
    macro_area = sum(width * height * count for width, height, count in macros.values())

    # core at the starting utilization, then the outline that holds it at width:height 1:aspect
    core_area = (cell_area + macro_area) / utilization
    width = (2 * margin * (1 + aspect) + math.sqrt(
        (2 * margin * (1 + aspect)) ** 2 - 4 * aspect * (4 * margin * margin - core_area))) / (2 * aspect)

    # room for three edge banks above the port band, and for the pending banks between the columns
    least_height = band + 3 * bank_height + 2 * margin + 2.16
    least_width = 2 * bank_width + 2 * pending_width + 20 + 2 * margin
    width = snap_up(max(width, least_width, least_height / aspect))
    height = round(width * aspect, 3)
    return width, height, margin


def top_plan(cell_area, macros):
    margin = setting("TVE_MARGIN")
    edge = setting("TVE_EDGE")
    channel = setting("TVE_CHANNEL")
    spine = setting("TVE_SPINE")
    reorder_channel = setting("TVE_REORDER_CHANNEL")
    slice_width, slice_height, slices = macro(macros, "tve_slice")
    bank_width = macro(macros, "fakeram_256x128")[0]
    if slices != 4:
        sys.exit(f"floorplan: {slices} slices in the netlist, 4 planned")

    # slices on the same grid as the die, so channels come out a little over their plan
    pitch = snap_up(slice_width + channel)
    width = 2 * (margin + edge) + 3 * pitch + slice_width + reorder_channel + bank_width
    height = 2 * (margin + edge) + spine + slice_height
    return snap_up(width), snap_up(height), margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["tve_slice", "tve_top"])
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--macro", nargs=3, action="append", default=[],
                        metavar=("MASTER", "WIDTH", "HEIGHT"))
    parser.add_argument("--record")
    args = parser.parse_args()

    macros = {}
    for name, width, height in args.macro:
        count = macros.get(name, (0, 0, 0))[2]
        macros[name] = (float(width), float(height), count + 1)

    plan = slice_plan if args.design == "tve_slice" else top_plan
    width, height, margin = plan(args.cell_area, macros)
    die = [0, 0, width, height]
    core = [margin, margin, round(width - margin, 3), round(height - margin, 3)]
    if args.record:
        with open(args.record, "w") as record:
            json.dump({"design": args.design, "cell_area_um2": round(args.cell_area, 2),
                       "die": die, "core": core,
                       "macros": {name: list(value) for name, value in macros.items()}},
                      record, indent=2)
    print("DIE_AREA", "{" + " ".join(f"{value:g}" for value in die) + "}")
    print("CORE_AREA", "{" + " ".join(f"{value:g}" for value in core) + "}")


if __name__ == "__main__":
    main()
