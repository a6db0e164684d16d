#!/usr/bin/env python3
"""Count, in every run of the top-level bench, where requests met on one address or resource.

The counters of tb/tve_meeting_count.sv are bound inside the RTL, which the signoff bench does
not allow, so the bench is built here. Each meeting that doc/interface.rst assigns to a run must
be reached in that run, and each that cannot occur must count 0 in every run.
"""
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

root = Path(__file__).resolve().parent.parent
out = Path(os.environ.get("MEETING_OUT", Path(os.environ.get("BUILD", root / "build")) / "meeting_count"))
jobs = os.environ.get("JOBS", "2")

# meeting, run, and whether it must be reached there (True) or nowhere (False)
EXPECTED = [
    ("merge_forward", "test=workload", True),
    ("merge_pair", "test=faces", True),
    ("merge_complete_alone", "test=surface", True),
    ("merge_wait", "test=faces", True),
    ("merge_same_address", None, False),
    ("merge_both_sides", None, False),
    ("merge_beat_holds_walker", "test=surface", True),
    ("merge_walker_on_arriving_entry", None, False),
    ("merge_released", "test=faces", True),
    ("merge_released", "test=stalls", True),
    ("merge_released_back_to_back", "test=stalls", True),
    ("merge_return_with_release", None, False),
    ("merge_beat_in_clear", None, False),
    ("merge_limit_after_return", "test=faces", True),
    ("merge_reset_in_exchange", "test=resets", True),
    ("sequencer_limit_held", "test=faces", True),
    ("sequencer_mark_with_return", None, False),
    ("table_update_after_update", "test=surface", True),
    ("table_return_after_update", None, False),
    ("table_update_after_return", None, False),
    ("table_update_of_returned", "test=faces", True),
    ("table_second_reader", "test=large", True),
    ("table_both_returns", "test=faces", True),
    ("table_return_with_update", "test=stalls", True),
    ("reorder_fifo_full", "test=hold", True),
    ("reorder_fifo_full", "test=large", True),
    ("reorder_write_waits", "test=workload", True),
    ("commit_over_unmarked", "test=ring", True),
    ("commit_over_partial", None, False),
    ("commit_with_writes_in_ring", "test=resets", True),
    ("slice_writes_taken_in_rst", "test=resets", True),
    ("reload_marked_held", "test=reload", True),
    ("reload_marked_released", "test=reload", True),
    ("reload_marked_freed_by_ring_reset", "test=reload", True),
]

# handshake cycles, from the first given, that the reset sweeps of a run must each hit, and the
# count that gives the handshake's length; a reset can reach the commit handshake no earlier
# than its third cycle, because the bench starts it after the commit is taken
SWEPT = [("test=resets", "slice_rst_n_asserted_at", "slice_handshake_cycles", 0),
         ("test=resets", "slice_rst_n_released_at", "slice_handshake_cycles", 0),
         ("test=resets", "slice_both_asserted_at", "slice_handshake_cycles", 0),
         ("test=resets", "commit_rst_n_asserted_at", "commit_handshake_cycles", 2),
         ("test=reload", "reload_rst_n_asserted_at", "reload_cycles", 0),
         ("test=reload", "reload_ring_rst_n_asserted_at", "reload_cycles", 0),
         ("test=reload", "reload_both_asserted_at", "reload_cycles", 0),
         ("test=reload", "commit_rst_n_asserted_at", "commit_handshake_cycles", 2)]

# ring writes to u_slice1 in ring_clk cycles from the reload's answer: those that the reload run
# must take, and those that the station's pending handshake leaves to no run
WRITES_REACHED = [-2, -1, 0, 3, 4]
WRITES_BLOCKED = [1, 2]


def fail(reason):
    print(f"MEETING COUNT FAIL {reason}")
    sys.exit(1)


def build():
    sources = subprocess.run([sys.executable, str(root / "tools" / "rtl_files.py"), "tve_top"],
                             capture_output=True, text=True, cwd=root)
    if sources.returncode != 0:
        fail("no source list")
    out.mkdir(parents=True, exist_ok=True)
    # a bound port left on a name that the design no longer has would become an implicit net
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", jobs,
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Werror-IMPLICIT",
               "--top-module", "tve_tb", "-Mdir", str(out / "obj"), "-o", "tve_tb"]
    command += sources.stdout.split() + ["tb/tve_tb.sv", "tb/tve_meeting_count.sv"]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode != 0:
            fail(f"bench does not build, see {out / 'build.log'}")


def run_all():
    design = json.loads((root / "designs" / "tve_top.json").read_text())
    period = design["clocks"][0]["period_ns"]
    counts = {}
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        log = out / f"{name}.log"
        # the seed that signoff gives, so that a random start is the same one
        command = [str(out / "obj" / "tve_tb"), "+verilator+seed+1"] + plusargs.split()
        command.append(f"+period_ns={period}")
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root,
                                        timeout=300).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out")
        lines = log.read_text().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if status != 0 or verdicts != ["BENCH PASS"]:
            fail(f"{name} did not pass (status {status}), see {log}")
        found = defaultdict(int)
        cycles = defaultdict(set)
        for line in lines:
            if not line.startswith("MEETING "):
                continue
            fields = line.split()
            if fields[1].endswith("_at"):
                cycles[fields[1]].update(int(value) for value in fields[2:])
            elif len(fields) == 3 and fields[2].isdigit():
                key = fields[1]
                value = int(fields[2])
                largest = key.endswith(("_largest", "_cycles"))
                found[key] = max(found[key], value) if largest else found[key] + value
            else:
                fail(f"unread line in {log}: {line}")
        if not found:
            fail(f"no counts in {log}")
        counts[name] = (found, cycles)
    return counts


def judge(counts):
    failed = False
    keys = sorted({key for found, _ in counts.values() for key in found})
    columns = [("merge_forward", "forward"), ("merge_pair", "pair"), ("merge_released", "released"),
               ("merge_waiting_largest", "waiting"), ("reorder_fifo_full", "fifo_full")]
    print("run".ljust(56) + "".join(title.ljust(10) for _, title in columns))
    for name, (found, _) in counts.items():
        print(name.ljust(56) + "".join(str(found[key]).ljust(10) for key, _ in columns))
    for key, run, reached in EXPECTED:
        if key not in keys:
            fail(f"counter {key} missing")
        if run is None:
            seen = [name for name, (found, _) in counts.items() if found[key] != 0]
            if seen:
                print(f"FAIL  {key}: counted in {', '.join(seen)}, where it cannot occur")
                failed = True
            else:
                print(f"PASS  {key}: 0 in every run")
            continue
        matches = [name for name in counts if name.startswith(run)]
        if len(matches) != 1:
            fail(f"no single run named {run}")
        value = counts[matches[0]][0][key]
        if (value > 0) != reached:
            print(f"FAIL  {key}: {value} in {matches[0]}")
            failed = True
        else:
            print(f"PASS  {key}: {value} in {matches[0]}")

    def single(run):
        matches = [name for name in counts if name.startswith(run)]
        if len(matches) != 1:
            fail(f"no single run named {run}")
        return matches[0]

    for run, key, length_key, first in SWEPT:
        name = single(run)
        found, cycles = counts[name]
        length = found[length_key]
        missing = sorted(set(range(first, length)) - cycles[key])
        if length == 0 or length >= 64 or missing:
            print(f"FAIL  {key}: {length}-cycle span in {name}, not hit at {missing}")
            failed = True
        else:
            print(f"PASS  {key}: cycles {first} to {length - 1} of the {length}-cycle span "
                  f"in {name}")

    reload = single("test=reload")
    taken = counts[reload][1]["reload_write_at"]
    missing = sorted(set(WRITES_REACHED) - taken)
    if missing:
        print(f"FAIL  reload_write_at: no write at {missing} in {reload}")
        failed = True
    else:
        print(f"PASS  reload_write_at: writes at {WRITES_REACHED} in {reload}")
    blocked = [name for name, (_, cycles) in counts.items()
               if cycles["reload_write_at"] & set(WRITES_BLOCKED)]
    if blocked:
        print(f"FAIL  reload_write_at: a write at {WRITES_BLOCKED} in {', '.join(blocked)}")
        failed = True
    else:
        print(f"PASS  reload_write_at: none at {WRITES_BLOCKED} in any run")

    resets = single("test=resets")
    for key in ("commit_rst_n_released_at", "slice_ring_rst_n_asserted_at"):
        print(f"      {key}: cycles {sorted(counts[resets][1][key])}")
    print(f"      commit_rst_n_released_at in {reload}: cycles "
          f"{sorted(counts[reload][1]['commit_rst_n_released_at'])}")
    print(f"      reload_write_at in {reload}: cycles {sorted(taken)}")
    second = sum(found["reload_second_answers"] for found, _ in counts.values())
    print(f"      reload_second_answers: {second}")
    print(f"      ring_out_valid_in_ring_rst: {counts[resets][0]['ring_out_valid_in_ring_rst']}")
    return failed


def main():
    build()
    if judge(run_all()):
        fail("a meeting was not where doc/interface.rst places it")
    print("MEETING COUNT PASS")


if __name__ == "__main__":
    main()
