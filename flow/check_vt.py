#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and in the whole block.

Run as: python3 flow/check_vt.py TOP.v [BLOCK.v ...]
"""

import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = {"flavors": Counter(), "macros": Counter()}
                continue
            match = CELL.match(line)
            if not match or current is None or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavor = FLAVOR.search(master)
            if flavor:
                modules[current]["flavors"][flavor.group(1)] += 1
            else:
                modules[current]["macros"][master] += 1
    return modules


def flatten(modules, name, done):
    if name in done:
        return done[name]
    counts = Counter(modules[name]["flavors"])
    macros = Counter()
    for master, copies in modules[name]["macros"].items():
        if master in modules:
            inner, inner_macros = flatten(modules, master, done)
            counts.update({flavor: count * copies for flavor, count in inner.items()})
            macros.update({macro: count * copies for macro, count in inner_macros.items()})
        else:
            macros[master] += copies
    done[name] = (counts, macros)
    return done[name]


def main(paths):
    failures = []
    levels = {}
    for path in paths:
        modules = read_netlist(path)
        used = {master for module in modules.values() for master in module["macros"]}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            failures.append(f"{path}: expected one top module, found {len(tops)}")
            continue
        flavors, macros = flatten(modules, tops[0], {})
        if not sum(flavors.values()):
            failures.append(f"{path}: no standard cells found")
            continue
        levels[tops[0]] = {"flavors": flavors, "macros": macros}

    if not levels:
        failures.append("no netlist read")
    totals = Counter()
    for name, counts in levels.items():
        flavors = counts["flavors"]
        cells = sum(flavors.values())
        share = 100.0 * flavors["SL"] / cells
        print(f"{name}: {cells} cells, SLVT {flavors['SL']} ({share:.1f}%), LVT {flavors['L']}, RVT {flavors['R']}")
        if share > LIMIT_PCT:
            failures.append(f"{name}: SLVT share {share:.1f}% above {LIMIT_PCT}%")

    # Hardened blocks count once for each copy that a level places.
    placed = set()
    for name, counts in levels.items():
        for macro, copies in counts["macros"].items():
            if macro in levels:
                placed.add(macro)
                totals.update({flavor: count * copies for flavor, count in levels[macro]["flavors"].items()})
    for name, counts in levels.items():
        if name not in placed:
            totals.update(counts["flavors"])
    if totals:
        cells = sum(totals.values())
        share = 100.0 * totals["SL"] / cells
        print(f"total: {cells} cells, SLVT {totals['SL']} ({share:.1f}%)")
        if share > LIMIT_PCT:
            failures.append(f"total SLVT share {share:.1f}% above {LIMIT_PCT}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_vt: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: check_vt.py TOP.v [BLOCK.v ...]")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
