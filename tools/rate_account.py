#!/usr/bin/env python3
"""Print the cycle account of tb/tve_rate_probe.sv from a bench log, window by window."""
import re
import sys
from collections import defaultdict

SLICES = 4
LANE = ["accept", "idle", "refill", "refill_held_node", "refill_event_queue", "refill_close_step",
        "close_step", "bank_clear", "store_full", "frame_gate", "end_wait_nodes", "end_wait_plane",
        "event_check", "window_unknown", "sequence_behind", "window_oldest", "window_west",
        "window_east", "bank_return_west", "bank_return_east", "bank_place", "bank_retire",
        "bank_send_west", "bank_send_east", "bank_update", "update_steps", "event_intake",
        "unclassified"]
BANK = ["idle", "init", "update", "retire", "place", "send_west", "send_east", "return_west",
        "return_east", "unclassified"]
SEQUENCER = ["idle", "walk", "behind", "limit", "tail", "check", "window", "flight", "slot", "cap",
             "bank", "grant", "ahead", "unclassified"]
OWED = ["idle", "move", "behind", "unsent", "return"]
COUNTS = ["west_skipped_cells", "east_skipped_cells", "west_progress_beats", "east_progress_beats",
          "west_returns", "east_returns", "west_returns_absent", "east_returns_absent", "points"]
GROUPS = [("lane", LANE), ("bank", BANK), ("west", SEQUENCER), ("east", SEQUENCER),
          ("west_owed", OWED), ("east_owed", OWED), ("count", COUNTS)]
PARTS = dict(GROUPS[:-1])
LINE = re.compile(r"^ACCOUNT \S*u_slice([0-3])\.u_rate_probe window ([0-9]+) (.+) ([0-9]+)$")


def fail(reason):
    print(f"RATE ACCOUNT FAIL {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: rate_account.py LOG WINDOW_NAMES (e.g. surface,isolated)")
    log_path, names = sys.argv[1], sys.argv[2].split(",")
    figures = defaultdict(dict)
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("ACCOUNT"):
                continue
            found = LINE.match(line)
            if not found:
                fail(f"unparsed line: {line}")
            slice_number, window, name, value = found.groups()
            figures[(int(window), int(slice_number))][name] = int(value)

    for window, window_name in enumerate(names):
        table = {}
        for slice_number in range(SLICES):
            counts = figures.get((window, slice_number))
            if counts is None:
                fail(f"no account of u_slice{slice_number} in window {window}")
            for group, keys in GROUPS:
                for key in keys:
                    if f"{group} {key}" not in counts:
                        fail(f"counter '{group} {key}' of u_slice{slice_number} missing")
            if "cycles" not in counts:
                fail(f"cycles of u_slice{slice_number} missing")
            cycles = counts["cycles"]
            if cycles == 0:
                fail(f"u_slice{slice_number} accepted nothing in window {window_name}")
            for group, keys in PARTS.items():
                total = sum(counts[f"{group} {key}"] for key in keys)
                if total != cycles:
                    fail(f"u_slice{slice_number} {group} cycles add up to {total}, not {cycles}")
            for group in ("lane", "bank", "west", "east"):
                if counts[f"{group} unclassified"]:
                    fail(f"u_slice{slice_number} has {counts[f'{group} unclassified']} "
                         f"unclassified {group} cycles in window {window_name}")
            table[slice_number] = counts

        print(f"window {window} ({window_name})")
        header = f"  {'':28}" + "".join(f"{'u_slice' + str(s):>10}" for s in range(SLICES))
        print(header)
        print(f"  {'cycles':28}" + "".join(f"{table[s]['cycles']:>10}" for s in range(SLICES)))
        rate = "".join(f"{table[s]['count points'] / table[s]['cycles']:>10.3f}"
                       for s in range(SLICES))
        print(f"  {'points a cycle':28}{rate}")
        for group, keys in GROUPS:
            for key in keys:
                row = [table[s][f"{group} {key}"] for s in range(SLICES)]
                if group != "count" and not any(row):
                    continue
                print(f"  {group + ' ' + key:28}" + "".join(f"{value:>10}" for value in row))
        print()
    print("RATE ACCOUNT DONE")


if __name__ == "__main__":
    main()
