#!/usr/bin/env python3
"""Plane beat traces of tb/tve_latency_netlist_tb.sv: parse, compare and time the returns."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"(\d+) u_slice([0-3])\.(be|bw)_(up|dn|dn_limit) ([0-9a-f]+)")
DIGITS = {"up": 18, "dn": 5, "dn_limit": 5}
USED_BITS = (1 << 15) | (1 << 43)


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def read_trace(path):
    if not Path(path).is_file():
        fail(f"{path} missing")
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    beats = []
    last_cycle = -1
    for number, line in enumerate(lines, 1):
        match = LINE.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        cycle, index, side, kind, data = match.groups()
        cycle, index = int(cycle), int(index)
        if len(data) != DIGITS[kind]:
            fail(f"{path}:{number}: {len(data)} hex digits for a {kind} beat")
        if (side == "be" and index == 3) or (side == "bw" and index == 0):
            fail(f"{path}:{number}: u_slice{index} has no {side} boundary")
        if cycle < last_cycle:
            fail(f"{path}:{number}: cycle {cycle} after cycle {last_cycle}")
        last_cycle = cycle
        boundary = index if side == "be" else index - 1
        beats.append((cycle, boundary, "west" if side == "be" else "east", kind, int(data, 16)))
    return lines, beats


def compare(reference_path, reference, other_path, other):
    differ = [number for number, (left, right) in enumerate(zip(reference, other), 1) if left != right]
    if not differ and len(reference) == len(other):
        print(f"trace: {other_path} matches {reference_path}, {len(reference)} lines")
        return
    print(f"error: {other_path} has {len(other)} lines, {reference_path} {len(reference)}, "
          f"{len(differ)} of the common lines differ")
    first = differ[0] if differ else min(len(reference), len(other)) + 1
    for path, lines in ((reference_path, reference), (other_path, other)):
        shown = lines[first - 1] if first <= len(lines) else "end of trace"
        print(f"error: {path}:{first}: {shown}")
    sys.exit(1)


def return_delays(beats):
    # data beats waiting for a return, by side and position
    waiting = {(boundary, side): {} for boundary in range(3) for side in ("west", "east")}
    delays = {key: [] for key in waiting}
    for cycle, boundary, side, kind, data in beats:
        position = data & 0x3FF
        sent = waiting[(boundary, side)]
        if kind == "up" and data & USED_BITS:
            if position in sent:
                fail(f"cycle {cycle}: boundary {boundary} {side} sends position {position} again before its return")
            sent[position] = cycle
        elif kind == "dn":
            if position not in sent:
                fail(f"cycle {cycle}: boundary {boundary} {side} gets a return at position {position} that it never sent")
            delays[(boundary, side)].append(cycle - sent.pop(position))
    for (boundary, side), sent in waiting.items():
        if sent:
            fail(f"boundary {boundary} {side}: {len(sent)} data beats never returned, "
                 f"first at position {min(sent, key=sent.get)}")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="trace of the reference run (the RTL)")
    parser.add_argument("other", nargs="?", help="trace that must equal the reference line for line")
    args = parser.parse_args()

    reference, beats = read_trace(args.trace)
    cycles = [beat[0] for beat in beats]
    print(f"trace: {len(reference)} lines, cycles {cycles[0]} to {cycles[-1]}")
    if args.other:
        other, _ = read_trace(args.other)
        compare(args.trace, reference, args.other, other)

    for (boundary, side), values in return_delays(beats).items():
        if not values:
            fail(f"boundary {boundary} {side}: no return")
        name = f"boundary{boundary}_{side}"
        print(f"FIGURE returns_{name} {len(values)}")
        print(f"FIGURE up_to_return_min_{name} {min(values)}")
        print(f"FIGURE up_to_return_max_{name} {max(values)}")


if __name__ == "__main__":
    main()
