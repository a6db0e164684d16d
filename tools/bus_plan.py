"""Generated tables of doc/bus_plan.rst, from a flat timing run, the routed databases and the latency benches.

    openroad -python -exit tools/bus_plan.py --run NAME --rtl COMMIT
"""
import argparse
import collections
import re
import sys
from pathlib import Path

import odb

BEGIN = ".. begin generated tables"
END = ".. end generated tables"
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
SLICES = [f"u_slice{index}" for index in range(4)]
STAGES = ["port register", "station 1", "station 2", "station 3"]
STATIONS = ["west station"] + SLICES + ["east station"]
LONG_NET_UM = 20.0


def fail(message):
    print(f"BUS PLAN FAIL: {message}")
    sys.exit(1)


def expected_segments():
    names = []
    for lane in range(4):
        for stage in range(lane):
            names.append(f"lane {lane}, {STAGES[stage]} to {STAGES[stage + 1]}")
            names.append(f"lane {lane}, ready, {STAGES[stage + 1]} to {STAGES[stage]}")
        names.append(f"lane {lane}, {STAGES[lane]} to slice {lane}")
        names.append(f"lane {lane}, ready, slice {lane} to {STAGES[lane]}")
    for boundary in range(3):
        west, east = SLICES[boundary], SLICES[boundary + 1]
        names += [f"boundary {boundary}, {west} up to merge", f"boundary {boundary}, {east} up to merge",
                  f"boundary {boundary}, merge down to {west}", f"boundary {boundary}, merge down to {east}"]
    for index, name in enumerate(SLICES):
        names += [f"records {index}, {name} to reorder", f"records {index}, ready, reorder to {name}"]
    names += ["egress, reorder to egress register", "egress, ready, egress to reorder",
              "egress, register to east port", "egress, east port ready to register"]
    names.append("ring, west port to west station")
    for hop in range(5):
        names.append(f"ring, {STATIONS[hop]} to {STATIONS[hop + 1]}")
        names.append(f"ring, ready, {STATIONS[hop + 1]} to {STATIONS[hop]}")
    names.append("ring, east station to east port")
    for name in SLICES:
        names += [f"reset, pipeline to {name}", f"ring reset, pipeline to {name}"]
    names.append("scan, into u_slice0")
    names += [f"scan, {SLICES[index - 1]} to {SLICES[index]}" for index in range(1, 4)]
    names.append("scan, out of u_slice3")
    return names


def read_segments(path):
    if not path.is_file():
        fail(f"{path} missing")
    results = {}
    nets = collections.defaultdict(list)
    count = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if fields[0] == "segment" and len(fields) == 4 and fields[2] == "untimed":
            results[(fields[1], "max")] = results[(fields[1], "min")] = None
        elif fields[0] == "segment" and len(fields) == 8 and fields[2] in ("max", "min"):
            name, check, slack, _, start, end, levels = fields[1:]
            delays = {}
            for item in filter(None, levels.split(",")):
                level, delay = item.split("=")
                delays[level] = float(delay)
            results[(name, check)] = {"slack": float(slack), "start": start, "end": end, "levels": delays}
        elif fields[0] == "nets" and len(fields) == 4:
            nets[fields[1]].append(fields[3].split())
        elif re.fullmatch(r"end \d+ segments", line):
            count = int(line.split()[1])
        else:
            fail(f"{path}:{number}: line not understood: {line[:100]}")
    if count is None:
        fail(f"{path} has no end line, the session stopped early")
    names = {name for name, _ in results}
    if len(names) != count:
        fail(f"{path} ends with {count} segments and holds {len(names)}")
    return results, nets


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_net(block, name):
    net = block.findNet(name) or block.findNet(escaped(name))
    if net is None:
        fail(f"net {name} not in the database of {block.getName()}")
    return net


def layer_lengths(net, unit):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
            last = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
    return lengths


class Routes:
    def __init__(self, top_path, slice_path):
        for path in (top_path, slice_path):
            if not Path(path).is_file():
                fail(f"{path} missing")
        self.blocks = {}
        for level, path in (("top", top_path), ("slice", slice_path)):
            database = odb.dbDatabase.create()
            odb.read_db(database, str(path))
            if database.getChip() is None:
                fail(f"{path} holds no design")
            self.blocks[level] = database.getChip().getBlock()
        self.unit = self.blocks["top"].getDbUnitsPerMicron()
        self.pins = {}
        for name in SLICES:
            instance = self.blocks["top"].findInst(name)
            if instance is None:
                fail(f"{name} not in {top_path}")
            for iterm in instance.getITerms():
                if iterm.getNet() is not None:
                    self.pins[(name, iterm.getMTerm().getName())] = iterm.getNet().getName()
        self.cache = {}
        self.names = {}

    def lengths(self, level, name):
        return self.cache[(level, name)]

    def net(self, level, name):
        # the database's own name of a net, whose brackets may be escaped
        key = (level, name)
        if key not in self.names:
            net = find_net(self.blocks[level], name)
            self.names[key] = net.getName()
            if (level, net.getName()) not in self.cache:
                self.cache[(level, net.getName())] = layer_lengths(net, self.unit)
        return self.names[key]

    def split(self, path_nets):
        # top nets of a path, with a slice pin's net looked up on the top's side, and slice nets by slice
        top = []
        inside = collections.defaultdict(list)
        for name in path_nets:
            match = re.fullmatch(r"(u_slice[0-3])/(.+)", name)
            if match is None:
                top.append(self.net("top", name))
                continue
            inside[match.group(1)].append(self.net("slice", match.group(2)))
            outer = self.pins.get((match.group(1), match.group(2)))
            if outer is not None:
                top.append(self.net("top", outer))
        return list(dict.fromkeys(top)), inside


def share(lengths):
    total = sum(lengths.values())
    if total == 0:
        return "none"
    ordered = sorted(lengths.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in ordered
                     if 100 * length / total >= 1)


def route_row(routes, level, path_sets):
    union = collections.Counter()
    long_union = collections.Counter()
    names = set()
    long_nets = 0
    longest = 0.0
    for nets in path_sets:
        length = 0.0
        for name in nets:
            lengths = routes.lengths(level, name)
            length += sum(lengths.values())
            if name not in names:
                names.add(name)
                union.update(lengths)
                if sum(lengths.values()) >= LONG_NET_UM:
                    long_nets += 1
                    long_union.update(lengths)
        longest = max(longest, length)
    return {"nets": len(names), "wire": sum(union.values()), "longest": longest, "long_nets": long_nets,
            "long_layers": share(long_union), "layers": share(union)}


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def slack_text(result):
    return "constant" if result is None else f"{result['slack']:.1f}"


def read_figures(path, pattern, count, last, label):
    """the FIGURE lines of a log that match pattern; unless last is None, the log's last line
    that is not a FIGURE line must be that verdict (the latency bench prints the lane input's
    reset figures after its verdict)"""
    if not Path(path).is_file():
        fail(f"{path} missing")
    lines = Path(path).read_text().splitlines()
    figures = {}
    for line in lines:
        match = re.fullmatch(rf"FIGURE ({pattern}) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if len(figures) != count:
        fail(f"{path}: {len(figures)} of {count} {label} figures")
    verdicts = [line for line in lines if not line.startswith("FIGURE ")]
    if last is not None and (not verdicts or verdicts[-1] != last):
        fail(f"{path}: the {label} log does not end on {last}")
    return figures


def read_latency_rtl(path):
    """tools/latency.sh: ingress by lane and the round trip of completing beats by boundary"""
    figures = read_figures(path, r"ingress_latency_lane[0-3]|round_trip_max_boundary[0-2]", 7,
                           "ROUND TRIP PASS", "RTL latency")
    if "LATENCY PASS" not in Path(path).read_text().splitlines():
        fail(f"{path}: the RTL ingress bench did not pass")
    return figures


def read_latency_netlist(folder):
    """tools/latency_netlist.sh: ingress on the final netlists, and the plane beat trace against the RTL's"""
    figures = read_figures(Path(folder) / "netlist" / "log.txt", r"ingress_latency_lane[0-3]", 4,
                           "LATENCY PASS", "netlist ingress")
    trace = Path(folder) / "trace.log"
    if not trace.is_file():
        fail(f"{trace} missing")
    lines = trace.read_text().splitlines()
    matches = [line for line in lines if re.fullmatch(r"trace: \S+/netlist/trace\.txt matches \S+/rtl/trace\.txt, \d+ lines", line)]
    if len(matches) != 1:
        fail(f"{trace}: no line says that the netlist trace matches the RTL's")
    figures["trace_lines"] = int(matches[0].split()[-2])
    figures.update(read_figures(trace, r"up_to_return_max_boundary[0-2]_(?:west|east)", 6,
                                None, "netlist return"))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the build, as runs/runs.rst gives it")
    parser.add_argument("--rtl", required=True, help="RTL commit of the simulation")
    parser.add_argument("--flat", default="build/flat_timing")
    parser.add_argument("--top-odb", default="build/tve_top/final.odb")
    parser.add_argument("--slice-odb", default="build/tve_slice/final.odb")
    parser.add_argument("--latency-rtl", default="build/latency/log.txt")
    parser.add_argument("--latency-netlist", default="build/latency_netlist")
    parser.add_argument("--doc", default="doc/bus_plan.rst")
    parser.add_argument("--note", help="a sentence on how the run's inputs differ from the committed ones")
    args = parser.parse_args()

    sessions = {}
    for mode, corner in SESSIONS:
        sessions[(mode, corner)] = read_segments(Path(args.flat) / f"{mode}.{corner}.segments")
    names = expected_segments()
    for session, (results, _) in sessions.items():
        found = {name for name, _ in results}
        for name in names:
            if name not in found:
                fail(f"segment {name} missing from the {' '.join(session)} session")
        for name in sorted(found - set(names)):
            fail(f"segment {name} of the {' '.join(session)} session has no place in the tables")
    for name in names:
        if sessions[("func", "slow")][0][(name, "max")] is None:
            fail(f"segment {name} is not timed in func")
        if not sessions[("func", "slow")][1].get(name):
            fail(f"segment {name} has no nets in the func slow session")

    def result(name, mode, check):
        corner = "slow" if check == "max" else "fast"
        return sessions[(mode, corner)][0][(name, check)]

    rtl = read_latency_rtl(args.latency_rtl)
    netlist = read_latency_netlist(args.latency_netlist)
    routes = Routes(args.top_odb, args.slice_odb)

    text = [BEGIN, "",
            "The tables from here to the end of this section are generated by ``tools/bus_plan.py``",
            f"from {args.run}, and the RTL of ``{args.rtl}``. They are not edited by hand.",
            "Slack is in ps. Setup is at SS and hold at FF, with both levels' parasitics",
            "(``tools/flat_timing.sh``); each figure is the worst path between the segment's two",
            "register groups."]
    if args.note:
        text.append(args.note)
    text.append("")

    rows = []
    misses = []
    for name in names:
        row = [name]
        for mode in ("func", "shift"):
            for check in ("max", "min"):
                found = result(name, mode, check)
                row.append(slack_text(found))
                if found is not None and found["slack"] < 0:
                    misses.append(f"{name} ({mode} {'setup' if check == 'max' else 'hold'}, {found['slack']:.1f} ps)")
        rows.append(row)
    text += ["Flat slack per segment", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    text += table(["segment", "func setup", "func hold", "shift setup", "shift hold"], rows, [40, 15, 15, 15, 15])
    text.append("")
    if misses:
        text += ["Segments with negative slack: " + "; ".join(misses) + ".", ""]
    else:
        text += ["No segment has negative slack.", ""]

    # ring feedthrough in each slice
    legs = {}
    rows = []
    for index, name in enumerate(SLICES):
        into = f"ring, {STATIONS[index]} to {name}"
        out = f"ring, {name} to {STATIONS[index + 2]}"
        row = [name]
        for segment in (into, out):
            worst = result(segment, "func", "max")
            if name not in worst["levels"]:
                fail(f"the worst path of {segment} does not pass through {name}")
            slice_nets = [routes.split(nets)[1].get(name, []) for nets in sessions[("func", "slow")][1][segment]]
            route = route_row(routes, "slice", slice_nets)
            legs.setdefault(segment == out, []).append(route["layers"])
            row += [slack_text(result(segment, "func", "min")), slack_text(result(segment, "shift", "min")),
                    f"{worst['levels'][name]:.1f}", f"{route['longest']:.1f}"]
        rows.append(row)
    text += ["Ring feedthrough in each slice", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
             "The ring enters each slice on the west edge and leaves on the east edge.",
             "Each leg is given with the hold slack of its hop, the delay of the worst setup path",
             "(func, SS) spent inside the slice, and the longest wire inside the slice on one path.", ""]
    text += table(["slice", "in: func hold", "in: shift hold", "in: delay in slice (ps)", "in: wire (um)",
                   "out: func hold", "out: shift hold", "out: delay in slice (ps)", "out: wire (um)"], rows)
    text.append("")
    for out, layers in sorted(legs.items()):
        text.append(f"Layers of the {'east' if out else 'west'} leg inside the slices: "
                    + "; ".join(f"{name} {share}" for name, share in zip(SLICES, layers)) + ".")
    text.append("")

    # routed layers at the top
    rows = []
    for name in names:
        top_nets = [routes.split(nets)[0] for nets in sessions[("func", "slow")][1][name]]
        route = route_row(routes, "top", top_nets)
        rows.append([name, str(route["nets"]), f"{route['wire']:.0f}", f"{route['longest']:.0f}",
                     str(route["long_nets"]), route["long_layers"]])
    text += ["Routed layers at the top", "~~~~~~~~~~~~~~~~~~~~~~~~", "",
             "Top nets are those on the worst func setup path to each endpoint of the segment, with",
             "the top's net at each slice pin. Wire lengths are from the routed top database, and the",
             "longest path adds up the top nets of one path. Layers are shares of the wire of the nets",
             f"of at least {LONG_NET_UM:.0f} um, which leaves out the local wiring at the registers.", ""]
    text += table(["segment", "top nets", "wire (um)", "longest path (um)",
                   f"nets of {LONG_NET_UM:.0f} um or more", "their layers by length"], rows, [30, 8, 8, 10, 10, 34])
    text.append("")

    # latency
    rtl_run = f"``tools/latency.sh``, RTL ``{args.rtl}``"
    netlist_run = f"``tools/latency_netlist.sh``, {args.run}"
    rows = []
    for label, figures, run in (("RTL", rtl, rtl_run), ("final netlists", netlist, netlist_run)):
        rows.append([f"ingress latency, {label}"] + [str(figures[f"ingress_latency_lane{lane}"]) for lane in range(4)]
                    + ["4", run])
    rows.append(["round trip of a completing beat, RTL"]
                + [str(rtl[f"round_trip_max_boundary{boundary}"]) for boundary in range(3)] + ["", "9", rtl_run])
    for side in ("west", "east"):
        rows.append([f"up beat to return, {side} side, final netlists"]
                    + [str(netlist[f"up_to_return_max_boundary{boundary}_{side}"]) for boundary in range(3)]
                    + ["", "none", netlist_run])
    text += ["Latency", "~~~~~~~", "",
             "Latencies are in ``clk`` cycles, by lane or by boundary, and each is the largest measured.",
             "The round trip of a completing beat is bound on the RTL; on the final netlists the plane",
             f"beat trace at the slice ports equals the RTL's ({netlist['trace_lines']:,} lines), which",
             "carries the bound to them. A return may also follow a released completion, which waits",
             "longer and has no bound, so the netlists' largest wait from an up beat to its return",
             "is given without one.", ""]
    text += table(["figure", "0", "1", "2", "3", "bound", "run"], rows)
    text += ["", END]

    doc = Path(args.doc)
    if not doc.is_file():
        fail(f"{doc} missing")
    lines = doc.read_text().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{doc} must hold one '{BEGIN}' and one '{END}' line")
    first, last = lines.index(BEGIN), lines.index(END)
    if last < first:
        fail(f"{doc}: the end marker comes before the begin marker")
    doc.write_text("\n".join(lines[:first] + text + lines[last + 1:]) + "\n")
    print(f"{doc}: {len(names)} segments, {len(misses)} with negative slack, tables from {args.run}")


if __name__ == "__main__":
    main()
