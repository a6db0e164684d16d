#!/usr/bin/env python3
"""Picture of a level's static drop from signoff's ir/NET.voltage.csv."""
import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy


def fail(message):
    print(f"DROP MAP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="signoff's ir/VDD.voltage.csv or ir/VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    path = Path(args.voltages)
    if not path.is_file():
        fail(f"{path} missing")
    ground = path.name.startswith("VSS")
    points = []
    with path.open() as table:
        for row in csv.DictReader(table):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{path}: row not understood: {row}")
            points.append((x, y, volts if ground else args.supply - volts))
    if not points:
        fail(f"{path} holds no points")

    data = numpy.array(points)
    width = int(data[:, 0].max() / args.bin) + 1
    height = int(data[:, 1].max() / args.bin) + 1
    worst = numpy.zeros((height, width))
    columns = (data[:, 0] / args.bin).astype(int)
    rows = (data[:, 1] / args.bin).astype(int)
    numpy.maximum.at(worst, (rows, columns), data[:, 2])

    # dark blue to yellow up to the limit, red above it, black where no cell pin lies
    limit = args.limit / 100 * args.supply
    share = numpy.clip(worst / limit, 0, 1)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * share).astype(numpy.uint8)
    image[..., 1] = (255 * share).astype(numpy.uint8)
    image[..., 2] = (160 * (1 - share)).astype(numpy.uint8)
    image[worst > limit] = (255, 0, 0)
    image[worst == 0] = (0, 0, 0)
    image = image[::-1]

    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {width} {height} 255\n".encode())
        raw.write(image.tobytes())
        raw.flush()
        scale = max(1, 960 // max(width, height))
        result = subprocess.run(["convert", raw.name, "-scale", f"{scale * 100}%", args.out])
        if result.returncode:
            fail("convert failed")
    print(f"{args.out}: worst {worst.max() * 1000:.2f} mV, limit {limit * 1000:.2f} mV, "
          f"{int((worst > limit).sum())} of {int((worst > 0).sum())} pixels over")


if __name__ == "__main__":
    main()
