#!/usr/bin/env python3
"""Check the placed tve_slice against its floorplan plan; one line per violation."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the plan of the slice
PLAN_MAX_ROUTING_LAYER = "M5"
PLAN_ASPECT = 2.0
PLAN_ORIENTATIONS = {"R0", "MY"}
PLAN_MACROS = {"fakeram7_256x34": 6, "fakeram7_128x64": 2}
TOLERANCE = 0.005
PLAN_SCAN_CHAINS = 4
PLAN_SCAN_DOMAINS = {0: "clk", 1: "clk", 2: "clk", 3: "ring_clk"}
PLAN_SPARES = {"flop": 42, "logic": 336, "tie": 75}
SPARE_PLACE_TOLERANCE = 0.002


def dump(odb_path, output):
    """Run inside openroad -python: write what the checks need as JSON."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    result = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "instances": [], "pins": [], "rows": [], "wire_layers": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                 "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                 "dont_touch": inst.isDoNotTouch(),
                 "block": master.isBlock(), "fill": master.getType() == "CORE_SPACER",
                 "area": master.getWidth() * master.getHeight() / unit / unit}
        if master.isBlock():
            entry["signal_pins"] = [box(iterm.getBBox()) for iterm in inst.getITerms()
                                    if iterm.getSigType() not in ("POWER", "GROUND")]
        result["instances"].append(entry)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                result["pins"].append({"name": bterm.getName(), "layer": shape.getTechLayer().getName(),
                                       "box": box(shape), "signal": bterm.getSigType() not in ("POWER", "GROUND")})
    for row in block.getRows():
        result["rows"].append(box(row.getBBox()))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                result["wire_layers"].append(decoder.getLayer().getName())
    result["scan"] = scan_dump(block)
    if hasattr(block, "getMaxRoutingLayer"):
        layer = database.getTech().findRoutingLayer(block.getMaxRoutingLayer())
        result["max_routing_layer"] = layer.getName() if layer else None
    pathlib.Path(output).write_text(json.dumps(result))


def scan_dump(block):
    """Each flop's clock ports and the source of each scan input, back through buffers."""

    def source(net, seen=0):
        # the flop or port that drives a net, through buffers and inverters
        if net is None or seen > 64:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port:" + bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if re.match(r"(BUF|INV|HB)", master):
                    return source(inst.findITerm("A").getNet(), seen + 1)
                return "inst:" + inst.getName()
        return None

    def clock_ports(net):
        ports, nets, seen = set(), [net], set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                ports.add(bterm.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    inst = iterm.getInst()
                    if inst.getMaster().getName().startswith("ICG"):
                        nets.append(inst.findITerm("CLK").getNet())
                    else:
                        nets.extend(term.getNet() for term in inst.getITerms() if term.isInputSignal())
        return sorted(ports)

    flops, plain, outputs = {}, [], {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops[inst.getName()] = {"si": source(inst.findITerm("SI").getNet()),
                                     "clock": clock_ports(inst.findITerm("CLK").getNet())}
        elif master.startswith(("DFF", "ASYNC", "SDF")):
            plain.append(inst.getName())
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out"):
            outputs[bterm.getName()] = source(bterm.getNet())
    return {"flops": flops, "plain": plain, "outputs": outputs}


def check_scan(scan, chains, domains):
    """Chains from each scan_in to its scan_out, in one clock domain each."""
    problems = []
    flops = scan["flops"]
    following = {}
    for name, flop in flops.items():
        if flop["si"] is None:
            problems.append(f"scan flop {name} has no driven scan input")
            continue
        if flop["si"] in following:
            problems.append(f"{flop['si']} feeds two scan inputs")
        following[flop["si"]] = name
    reached = set()
    lengths = {}
    for chain in range(chains):
        stage = following.get(f"port:scan_in[{chain}]")
        end = scan["outputs"].get(f"scan_out[{chain}]")
        count = 0
        clock_sets = set()
        while stage is not None and stage not in reached:
            reached.add(stage)
            count += 1
            clock_sets.add(tuple(flops[stage]["clock"]))
            if end == "inst:" + stage:
                break
            stage = following.get("inst:" + stage)
        if end is None or count == 0 or end != "inst:" + (stage or ""):
            problems.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({count} stages traced)")
        wanted = domains.get(chain)
        for clocks in clock_sets:
            if wanted not in clocks:
                problems.append(f"scan chain {chain} holds flops clocked from {list(clocks)}, planned {wanted} alone")
        lengths[chain] = count
    missing = len(flops) - len(reached)
    if missing:
        problems.append(f"{missing} scan flops are in no chain")
    for name in sorted(flops):
        if name.startswith("spare_") and name not in reached:
            problems.append(f"spare flop {name} is on no chain")
    for name in scan["plain"]:
        if "_sync.meta" not in name:
            problems.append(f"flop {name} is not a scan flop")
    same_tree = [lengths[chain] for chain in lengths if domains.get(chain) == "clk"]
    if same_tree and max(same_tree) - min(same_tree) > 1:
        problems.append(f"scan chains on the clk tree differ in length: {same_tree}")
    return problems, lengths, reached


def read_spares(path):
    """Each spare of a spares.txt as name: (master, x, y, domain)."""
    spares = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        spares[fields[0]] = (fields[1], float(fields[3]), float(fields[4]), fields[5] if len(fields) > 5 else None)
    return spares


def check_spares(layout, spares, reached):
    """Spare flops on a chain of their domain, gates and tie cells fixed on their grid places."""
    problems = []
    instances = {inst["name"]: inst for inst in layout["instances"]}
    flops = layout["scan"]["flops"]
    counts = {"flop": 0, "logic": 0, "tie": 0, "on_chain": 0}
    # the clock ports that most of each domain's other flops reach
    usual = {}
    for domain in set(PLAN_SCAN_DOMAINS.values()):
        sets = [tuple(flop["clock"]) for name, flop in flops.items()
                if not name.startswith("spare_") and domain in flop["clock"]]
        usual[domain] = list(max(set(sets), key=sets.count)) if sets else None
    for name, (master, x, y, domain) in sorted(spares.items()):
        inst = instances.get(name)
        if inst is None:
            problems.append(f"spare {name} is not in the database")
            continue
        if domain:
            counts["flop"] += 1
            if name not in flops:
                problems.append(f"spare flop {name} is a {inst['master']}, not a scan flop")
            elif flops[name]["clock"] != usual.get(domain):
                problems.append(f"spare flop {name} is clocked from {flops[name]['clock']},"
                                f" the {domain} flops from {usual.get(domain)}")
            elif name in reached:
                counts["on_chain"] += 1
            if inst["dont_touch"]:
                problems.append(f"spare flop {name} is dont_touch, which stops the clock tree builder")
            continue
        counts["tie" if master.startswith("TIE") else "logic"] += 1
        left, bottom, right, upper = inst["box"]
        off = max(abs((left + right) / 2 - x), abs((bottom + upper) / 2 - y))
        if off > SPARE_PLACE_TOLERANCE:
            problems.append(f"spare {name} is {off:.3f} um off its grid place ({x:.3f}, {y:.3f})")
        if inst["status"] not in ("FIRM", "LOCKED"):
            problems.append(f"spare {name} is {inst['status']}, not fixed")
        if not inst["dont_touch"]:
            problems.append(f"spare {name} is not dont_touch")
    for kind, planned in PLAN_SPARES.items():
        if counts[kind] != planned:
            problems.append(f"{counts[kind]} spare {kind} cells listed, planned {planned}")
    unlisted = [name for name in flops if name.startswith("spare_") and name not in spares]
    if unlisted:
        problems.append(f"{len(unlisted)} spare flops are not in the spares list, first {unlisted[0]}")
    return problems, counts


def settings(path):
    """The literal values of a flow config.mk."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def number(values, name, problems):
    try:
        return float(values[name])
    except (KeyError, ValueError):
        problems.append(f"settings: {name} is missing or not a number")
        return None


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def check(layout, values, spares):
    problems = []
    die, core = layout["die"], layout["core"]

    # routing layers
    layer = values.get("MAX_ROUTING_LAYER")
    if layer != PLAN_MAX_ROUTING_LAYER:
        problems.append(f"settings: MAX_ROUTING_LAYER {layer}, planned {PLAN_MAX_ROUTING_LAYER}")
    if layout.get("max_routing_layer") not in (None, PLAN_MAX_ROUTING_LAYER):
        problems.append(f"database: top routing layer {layout['max_routing_layer']}, planned {PLAN_MAX_ROUTING_LAYER}")
    top = layer_index(PLAN_MAX_ROUTING_LAYER)
    for pin in layout["pins"]:
        if pin["signal"] and layer_index(pin["layer"]) > top:
            problems.append(f"pin {pin['name']} on {pin['layer']}, above {PLAN_MAX_ROUTING_LAYER}")
    for name in sorted(set(layout["wire_layers"])):
        if layer_index(name) > top:
            problems.append(f"signal wiring on {name}, above {PLAN_MAX_ROUTING_LAYER}")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(height / width - PLAN_ASPECT) > PLAN_ASPECT * TOLERANCE:
        problems.append(f"outline {width:.3f} x {height:.3f} um, aspect 1:{height / width:.3f}, planned 1:{PLAN_ASPECT:g}")

    # utilization
    low = number(values, "TVE_UTILIZATION_MIN", problems)
    high = number(values, "TVE_UTILIZATION_MAX", problems)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # fill cells of a routed database are not counted
    used = sum(inst["area"] for inst in layout["instances"] if not inst["fill"])
    utilization = 100 * used / core_area
    if low is not None and high is not None and not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1f}%, planned {low:g} to {high:g}%")

    # macros
    macros = [inst for inst in layout["instances"] if inst["block"]]
    for master, count in PLAN_MACROS.items():
        found = sum(1 for inst in macros if inst["master"] == master)
        if found != count:
            problems.append(f"{found} instances of {master}, planned {count}")
    halo_x = number(values, "MACRO_ROWS_HALO_X", problems) or 0.0
    halo_y = number(values, "MACRO_ROWS_HALO_Y", problems) or 0.0
    middle = (core[0] + core[2]) / 2
    cells = [inst for inst in layout["instances"] if not inst["block"]]
    for inst in macros:
        left, bottom, right, upper = inst["box"]
        name = inst["name"]
        if left < core[0] - 1e-3 or bottom < core[1] - 1e-3 or right > core[2] + 1e-3 or upper > core[3] + 1e-3:
            problems.append(f"macro {name} at {inst['box']} outside the core {core}")
        if inst["orient"] not in PLAN_ORIENTATIONS:
            problems.append(f"macro {name} in {inst['orient']}, planned R0 or MY")
        if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"macro {name} is {inst['status']}, not fixed")
        pins = inst.get("signal_pins", [])
        if not pins:
            problems.append(f"macro {name} has no signal pins to judge")
        else:
            pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
            centre = (left + right) / 2
            if (pin_x - centre) * (middle - centre) <= 0:
                problems.append(f"macro {name} has its pins at x {pin_x:.2f}, away from the logic")
        keep_out = [left - halo_x, bottom - halo_y, right + halo_x, upper + halo_y]
        for cell in cells:
            if overlaps(cell["box"], keep_out):
                problems.append(f"cell {cell['name']} inside the keep-out of {name}")
        for row in layout["rows"]:
            if overlaps(row, keep_out):
                problems.append(f"a row at {row} runs into the keep-out of {name}")
                break
        for other in macros:
            if other["name"] > name and overlaps(other["box"], inst["box"]):
                problems.append(f"macros {name} and {other['name']} overlap")

    # pins: ring feedthrough west and east at equal heights, all others south
    heights = {}
    for pin in layout["pins"]:
        if not pin["signal"]:
            continue
        left, bottom, right, upper = pin["box"]
        edges = [edge for edge, touch in (("west", left <= die[0] + 1e-3), ("east", right >= die[2] - 1e-3),
                                          ("south", bottom <= die[1] + 1e-3), ("north", upper >= die[3] - 1e-3))
                 if touch]
        name = pin["name"]
        planned = "west" if name.startswith("ring_in_") else "east" if name.startswith("ring_out_") else "south"
        if edges != [planned]:
            problems.append(f"pin {name} on the {' and '.join(edges) or 'inside'} edge, planned {planned}")
        if planned != "south":
            heights[name] = (bottom + upper) / 2
    for name, height in sorted(heights.items()):
        if name.startswith("ring_in_"):
            partner = "ring_out_" + name[len("ring_in_"):]
            if partner not in heights:
                problems.append(f"pin {partner} missing opposite {name}")
            elif abs(heights[partner] - height) > 1e-3:
                problems.append(f"pin {partner} at y {heights[partner]:.3f}, {name} at y {height:.3f}")
    if not heights:
        problems.append("no ring feedthrough pins found")

    # scan: chains 0 to 2 on the clk tree, chain 3 on the ring_clk tree
    for name, script in (("POST_FLOORPLAN_TCL", "scan_swap.tcl"), ("POST_GLOBAL_PLACE_SKIP_IO_TCL", "scan_stitch.tcl"),
                         ("POST_GLOBAL_PLACE_TCL", "spares_post_place.tcl")):
        if not values.get(name, "").endswith(script):
            problems.append(f"settings: {name} does not run {script}")
    scan_problems, lengths, reached = check_scan(layout["scan"], PLAN_SCAN_CHAINS, PLAN_SCAN_DOMAINS)
    problems.extend(scan_problems)

    # spares
    spare_problems, counts = check_spares(layout, spares, reached)
    problems.extend(spare_problems)
    return problems, utilization, lengths, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/tve_slice/placed.odb")
    parser.add_argument("--settings", default="flow/tve_slice/config.mk")
    parser.add_argument("--spares", default="build/tve_slice/spares.txt")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args(os.environ.get("FLOORPLAN_CHECK_ARGS", "").split() or None)

    if args.dump:
        dump(args.odb, args.dump)
        return 0

    for path in (args.odb, args.settings, args.spares):
        if not pathlib.Path(path).is_file():
            print(f"floorplan_check: {path} is missing")
            return 1

    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "layout.json"
        environment = dict(os.environ, FLOORPLAN_CHECK_ARGS=f"--odb {pathlib.Path(args.odb).resolve()} --dump {output}")
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", str(pathlib.Path(__file__).resolve())],
                                 env=environment, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"floorplan_check: openroad failed: {error}")
            return 1
        if run.returncode or not output.is_file():
            print(f"floorplan_check: openroad could not read {args.odb}")
            print(run.stdout[-2000:] + run.stderr[-2000:])
            return 1
        layout = json.loads(output.read_text())

    problems, utilization, lengths, counts = check(layout, settings(args.settings), read_spares(args.spares))
    for problem in problems:
        print(problem)
    print(f"floorplan_check: chains {[lengths[chain] for chain in sorted(lengths)]},"
          f" {counts['on_chain']} of {counts['flop']} spare flops on a chain,"
          f" {counts['logic']} gates and {counts['tie']} tie cells listed")
    if problems:
        print(f"floorplan_check: {len(problems)} violations in {args.odb}")
        return 1
    print(f"floorplan_check: {args.odb} matches the plan, utilization {utilization:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
