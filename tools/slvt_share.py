#!/usr/bin/env python3
"""Share of SLVT standard cells in ASAP7 Verilog netlists, at most 32 percent."""

import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = ("L", "R", "SL", "SRAM")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(tap|fill|decap)", re.IGNORECASE)
NAME = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")

TOKEN = re.compile(
    r"""
    (?P<escaped>\\\S+)
    |(?P<string>"(?:\\.|[^"\\])*")
    |(?P<comment>//[^\n]*|/\*.*?\*/)
    |(?P<attribute>\(\*.*?\*\))
    |(?P<directive>`[^\n]*)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<symbol>\S)
    """,
    re.DOTALL | re.VERBOSE,
)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specparam",
}


class NetlistError(Exception):
    pass


def statements(path, text):
    tokens = []
    start = line = 1
    offset = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", offset, match.start())
        offset = match.start()
        value = match.group()
        if match.lastgroup in ("comment", "attribute", "directive", "string"):
            continue
        if value == "endmodule":
            if tokens:
                raise NetlistError(f"{path}:{start}: statement without a semicolon")
            continue
        if not tokens:
            start = line
        if value == ";":
            if tokens:
                yield start, tokens
            tokens = []
        else:
            tokens.append(value)
    if tokens:
        raise NetlistError(f"{path}:{start}: statement without a semicolon")


def parse(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    modules = {}
    current = None
    for line, tokens in statements(path, text):
        head = tokens[0]
        if head in ("module", "macromodule"):
            if len(tokens) < 2:
                raise NetlistError(f"{path}:{line}: module without a name")
            current = collections.Counter()
            modules[tokens[1].lstrip("\\")] = current
            continue
        if head in DECLARATIONS:
            continue
        if current is None:
            raise NetlistError(f"{path}:{line}: statement outside a module: {' '.join(tokens[:4])}")
        instances = instance_count(tokens)
        if instances == 0:
            raise NetlistError(f"{path}:{line}: unparsed statement: {' '.join(tokens[:4])}")
        current[head.lstrip("\\")] += instances
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def instance_count(tokens):
    # a cell statement names one or more instances, anything else counts none
    if not NAME.match(tokens[0]):
        return 0
    index = 1
    if index < len(tokens) and tokens[index] == "#":
        depth = 0
        index += 1
        while index < len(tokens):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    count = 0
    depth = 0
    expect_name = True
    for token in tokens[index:]:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif depth == 0 and token == ",":
            expect_name = True
        elif depth == 0 and expect_name:
            if not NAME.match(token):
                return 0
            count += 1
            expect_name = False
    return count


def leaf_cells(path, modules):
    used = {name for counts in modules.values() for name in counts if name in modules}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise NetlistError(f"{path}: no top module")
    totals = collections.Counter()

    def expand(name, factor, above):
        if name in above:
            raise NetlistError(f"{path}: module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, factor * count, above | {name})
            else:
                totals[cell] += factor * count

    for top in tops:
        expand(top, 1, frozenset())
    return tops, totals


def share(path):
    tops, totals = leaf_cells(path, parse(path))
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for cell, count in totals.items():
        if PHYSICAL.match(cell):
            physical += count
            continue
        match = CELL.search(cell)
        if match:
            flavours[match.group(1)] += count
        else:
            others[cell] += count
    cells = sum(flavours.values())

    print(f"netlist {path} (top {', '.join(tops)})")
    print(f"  {'flavour':<8} {'cells':>9} {'share':>8}")
    for flavour in FLAVOURS:
        percent = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"  {flavour:<8} {flavours[flavour]:>9} {percent:>7.2f}%")
    print(f"  {'total':<8} {cells:>9}")
    print(f"  not counted: {physical} physical-only cells, {sum(others.values())} macros and other cells"
          + (f" ({', '.join(sorted(others))})" if others else ""))
    if cells == 0:
        return None
    value = 100.0 * flavours["SL"] / cells
    print(f"FIGURE slvt_share_pct {value:.2f}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.netlists:
        try:
            value = share(path)
        except NetlistError as error:
            failures.append(str(error))
            continue
        if value is None:
            failures.append(f"{path}: no standard cell")
        elif value > LIMIT_PCT:
            failures.append(f"{path}: SLVT share {value:.2f}% above {LIMIT_PCT:.0f}%")

    if failures:
        print(f"SLVT SHARE FAIL {'; '.join(failures)}")
        return 1
    print("SLVT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
