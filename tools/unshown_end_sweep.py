#!/usr/bin/env python3
"""Random frames of the unshown frame-end shape, each run on a built top-level bench.

usage: unshown_end_sweep.py BENCH OUT [TRIALS] [SEED]

BENCH is a tve_tb binary built as tools/bench_checks.sh builds it; OUT is an empty folder that
gets the trial cases under tests/cases and one log a trial. Each trial, at N = 16, gives strip 0
180 to 330 nodes of consecutive keys from a random start with 6 points each, strip 1 one to three
nodes, mostly in its west column x = 4, and then an empty frame. It prints one line a trial and
exits non-zero when any trial does not end in BENCH PASS.
"""
import json
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402

model = make_cases.model


def trial(name, rng):
    case = make_cases.Case(name)
    config = model.Config(frame_log2=4, edge_log2=2, threshold=2, vertex_bits=2)
    case.configure(config)
    strip0 = sorted(((x, y, z) for x in range(4) for y in range(16) for z in range(16)),
                    key=lambda position: make_cases.key(*position))
    start = rng.randrange(len(strip0) - 330)
    count = rng.randint(180, 330)
    points = [tuple(4 * position[axis] + 3 for axis in range(3))
              for position in strip0[start:start + count] for _ in range(6)]
    strip1 = set()
    wanted = rng.randint(1, 3)
    while len(strip1) < wanted:
        x = 4 if rng.random() < 0.75 else rng.randint(5, 7)
        strip1.add((x, rng.randrange(16), rng.randrange(16)))
    for position in sorted(strip1):
        offset = tuple(rng.randrange(4) for _ in range(3))
        points += [tuple(4 * position[axis] + offset[axis] for axis in range(3))] * rng.randint(1, 3)
    make_cases.packed_frame(case, points)
    case.point_frame([])
    case.write_files()
    return start, count, sorted(strip1)


def main():
    bench = Path(sys.argv[1]).resolve()
    out = Path(sys.argv[2]).resolve()
    trials = int(sys.argv[3]) if len(sys.argv) > 3 else 48
    rng = random.Random(int(sys.argv[4]) if len(sys.argv) > 4 else 41)
    make_cases.CASE_DIR = out / "tests" / "cases"
    make_cases.CASE_DIR.mkdir(parents=True, exist_ok=True)
    root = Path(__file__).resolve().parent.parent
    period = json.load(open(root / "designs" / "tve_top.json"))["clocks"][0]["period_ns"]
    failed = 0
    for index in range(trials):
        name = f"trial{index:02d}"
        start, count, strip1 = trial(name, rng)
        log = out / f"{name}.log"
        with open(log, "w") as handle:
            try:
                subprocess.run([str(bench), f"+test={name}", f"+period_ns={period}"], cwd=out,
                               stdout=handle, stderr=subprocess.STDOUT, timeout=120, check=False)
            except subprocess.TimeoutExpired:
                pass
        verdicts = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")]
        verdict = verdicts[-1] if verdicts else "BENCH none"
        if verdict != "BENCH PASS":
            failed += 1
        print(f"{name} start {start} nodes {count} strip 1 {strip1}: {verdict}", flush=True)
    print(f"{trials - failed} of {trials} trials pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
