#!/usr/bin/env python3
"""Check every [[retimed]] entry of the sign-off configurations against the synthesised netlist."""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIGS = ["signoff/tve_slice.toml", "signoff/tve_top.toml"]

RTL_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
             "$aldff", "$aldffe"}
NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
NETLIST_SRC = re.compile(r'^\s*\(\*\s*src\s*=\s*"([^"]*)"')


class Undecided(Exception):
    pass


def load_config(path):
    config = tomllib.loads(path.read_text())
    entries = list(config.get("retimed", []))
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        entries += tomllib.loads((ROOT / name).read_text()).get("retimed", [])
    return config, entries


def wildcard(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part)
                              for part in re.split(r"(\*)", pattern)) + r"\Z")


# rtl model

def model_script(design, macros, models, folder):
    files = " ".join(design["files"] + models)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in macros)
    top = design["top"]
    return "; ".join([
        f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions {files} --top {top} {blackboxes}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"write_json {folder}/before.json",
        f"synth -top {top} -flatten -noabc -run coarse:fine",
        f"synth -top {top} -noabc -run fine:check",
        "opt",
        "setundef -zero",
        "opt",
        f"write_json {folder}/after.json",
    ])


def bit_names(netname, wire):
    bits = wire["bits"]
    if len(bits) == 1:
        return [(bits[0], netname)]
    offset = wire.get("offset", 0)
    if wire.get("upto"):
        indices = range(offset + len(bits) - 1, offset - 1, -1)
    else:
        indices = range(offset, offset + len(bits))
    return [(bit, f"{netname}[{index}]") for bit, index in zip(bits, indices)]


class Model:
    """One flattened module: the public names of every net, with $buf outputs joined to their inputs."""

    def __init__(self, path, top):
        module = json.loads(path.read_text())["modules"][top]
        self.parent = {}
        for cell in module["cells"].values():
            if cell["type"] in ("$buf", "$_BUF_"):
                for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.join(a, y)

        self.names = collections.defaultdict(set)
        self.net_of = {}
        self.wires = collections.defaultdict(list)
        own = collections.defaultdict(list)
        for netname, wire in module["netnames"].items():
            if wire.get("hide_name"):
                continue
            for bit, name in bit_names(netname, wire):
                net = self.find(bit)
                self.net_of[name] = net
                self.wires[netname].append(name)
                if isinstance(net, int):
                    self.names[net].add(name)
                    own[bit].append(name)

        # a register bit is named by the variable on its output, before any assign or port
        self.registers = {}
        self.flop_of = {}
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in RTL_FLOPS or (kind.startswith("$_") and "DFF" in kind):
                for bit in cell["connections"]["Q"]:
                    net = self.find(bit)
                    self.flop_of[net] = cell_name
                    names = own[bit] or sorted(self.names[net])
                    if names:
                        self.registers[min(names, key=lambda name: (-name.count("."), name))] = net

    def find(self, bit):
        if not isinstance(bit, int):
            return bit
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b and isinstance(a, int) and isinstance(b, int):
            self.parent[max(a, b)] = min(a, b)

    def net_after(self, names):
        return {self.net_of[name] for name in names if name in self.net_of}


# synthesised netlist

def read_netlist(path):
    flops = {}
    unnamed = []
    source = ""
    for line in path.read_text().splitlines():
        found = NETLIST_SRC.match(line)
        if found:
            source = found.group(1)
            continue
        found = NETLIST_INSTANCE.match(line)
        if not found:
            continue
        kind, instance = found.groups()
        if "DFF" in kind or kind.startswith("SDF"):
            instance = instance.lstrip("\\")
            if "$_" in instance:
                flops[instance.rsplit("$_", 1)[0]] = (kind, source.split("|")[0].split("/")[-1])
            else:
                unnamed.append(instance)
        source = ""
    if not flops:
        raise Undecided(f"{path}: no flip-flop instance found")
    return flops, unnamed


# one entry

VERDICTS = ("undecided", "merged", "renamed", "constant", "unused", "kept")


def judge_register(name, before, after, flops, members):
    """Return the verdict and evidence for one RTL register bit."""
    if name in flops:
        return "kept", ""

    nets = after.net_after(before.names[before.registers[name]])
    if not nets:
        return "unused", "no load left after the synthesis passes"
    if len(nets) > 1:
        return "undecided", f"its names lie on {len(nets)} nets after the synthesis passes"
    net = nets.pop()
    if not isinstance(net, int):
        return "constant", f"tied to {net}"
    if net not in after.flop_of:
        return "undecided", "driven by logic after the synthesis passes, not by a flip-flop"

    survivors = sorted(after.names[net] & flops.keys())
    if not survivors:
        return "undecided", "no name of its flip-flop is in synth.v"
    kind, source = flops[survivors[0]]
    verdict = "merged" if len(members[net]) > 1 else "renamed"
    return verdict, f"{survivors[0]} ({kind}, {source})"


def judge_entry(pattern, before, after, flops, members):
    match = wildcard(pattern)
    named = {name for name in before.net_of if match.match(name)}
    for netname, bits in before.wires.items():
        if match.match(netname):
            named.update(bits)
    nets = {before.net_of[name] for name in named}
    registers = sorted(name for name, net in before.registers.items()
                       if net in nets or match.match(name))
    if not registers:
        return "stale", f"names no register of the RTL ({len(named)} net bits match)", {}

    results = collections.defaultdict(list)
    for name in registers:
        verdict, evidence = judge_register(name, before, after, flops, members)
        results[verdict].append((name, evidence))

    counts = ", ".join(f"{len(results[verdict])} {verdict}" for verdict in VERDICTS if results[verdict])
    examples = "; ".join(f"{name} -> {evidence}" if evidence else f"{name} in synth.v"
                         for verdict in VERDICTS for name, evidence in results[verdict][:1])
    summary = f"{len(registers)} register bit{'s' * (len(registers) != 1)}: {counts}; e.g. {examples}"
    if results["undecided"]:
        return "undecided", summary, results
    if len(results["kept"]) == len(registers):
        return "stale", summary, results
    # registers that synthesis kept lose their own proof when listed
    if results["kept"]:
        return "wide", summary, results
    return "needed", summary, results


def check_config(config_path, build, folder, verbose):
    config, entries = load_config(config_path)
    design = json.loads((ROOT / config["design"]).read_text())
    level = design["top"]
    label = config_path.stem
    if not entries:
        print(f"{label}: no [[retimed]] entry")
        return []

    synth = pathlib.PurePosixPath(config["files"]["synth"])
    if synth.parts[0] == "build":
        synth = pathlib.Path(build, *synth.parts[1:])
    synth = ROOT / synth
    log = ROOT / build / level / "logs" / "asap7" / level / "base" / "1_2_yosys.log"
    for path in (synth, log):
        if not path.is_file():
            raise Undecided(f"{path} is missing")

    # the model is trusted only from the Yosys that wrote the netlist
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout.strip()
    logged = log.read_text().splitlines()[0].strip()
    if logged != version:
        raise Undecided(f"synthesis ran {logged!r}, the model {version!r}")

    macros = [macro["name"] for macro in config.get("macro", [])]
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    work = folder / level
    work.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "model.log"), "-p",
                             model_script(design, macros, models, work)],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        errors = [line for line in (work / "model.log").read_text().splitlines() if "error" in line.lower()]
        raise Undecided("yosys model failed: " + " | ".join(errors[-3:] or [result.stderr.strip()[-300:]]))

    before = Model(work / "before.json", level)
    after = Model(work / "after.json", level)
    flops, unnamed = read_netlist(synth)

    members = collections.defaultdict(set)
    for name, net in before.registers.items():
        for later in after.net_after(before.names[net]):
            members[later].add(name)
    agreed = sum(1 for net in set(after.registers.values()) if len(after.names[net] & flops.keys()) == 1)
    print(f"{label}: {len(before.registers)} RTL register bits; {len(after.registers)} flip-flops after "
          f"the synthesis passes, {agreed} of them found by one name among the {len(flops) + len(unnamed)} "
          f"of {synth.relative_to(ROOT) if synth.is_relative_to(ROOT) else synth}")
    if unnamed:
        print(f"{label}: note: {len(unnamed)} flip-flops of synth.v carry no RTL name, e.g. {unnamed[0]}")

    verdicts = []
    for entry in entries:
        for pattern in entry.get("registers", []):
            verdict, summary, results = judge_entry(pattern, before, after, flops, members)
            print(f"{label}  {pattern}  {verdict}  {summary}")
            if verbose:
                for kind in VERDICTS:
                    for name, evidence in results.get(kind, []):
                        print(f"    {kind:9} {name}  {evidence}")
            verdicts.append(verdict)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="build folder (default: build)")
    parser.add_argument("--config", action="append", help="sign-off configuration (default: both levels)")
    parser.add_argument("--work", help="folder for the yosys model (default: a temporary one)")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every register bit")
    arguments = parser.parse_args()

    verdicts = []
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(arguments.work or scratch).resolve()
        for name in arguments.config or CONFIGS:
            try:
                verdicts += check_config(ROOT / name, arguments.build, folder, arguments.verbose)
            except (Undecided, OSError, KeyError, IndexError, ValueError,
                    tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
                print(f"{pathlib.Path(name).stem}: undecided: {error}")
                failed = True

    tally = collections.Counter(verdicts)
    print(f"{len(verdicts)} entries: " + ", ".join(f"{tally[verdict]} {verdict}" for verdict in
                                                  ("needed", "wide", "stale", "undecided"))
          + (", a configuration undecided" if failed else ""))
    sys.exit(1 if failed or len(verdicts) != tally["needed"] else 0)


if __name__ == "__main__":
    main()
