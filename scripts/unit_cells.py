#!/usr/bin/env python3
"""Cell count per unit"""

import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), [])
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                current.append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, name, cache):
    if name in cache:
        return cache[name]
    cells = Counter()
    for kind, _ in modules[name]:
        if kind in modules:
            cells.update(leaf_cells(modules, kind, cache))
        else:
            cells["cells"] += 1
            cells["flops"] += bool(SEQUENTIAL.match(kind))
            cells["macros"] += kind.startswith("fakeregfile")
    cache[name] = cells
    return cells


def main():
    hierarchical, flat, report = sys.argv[1:4]
    print(f"unit_cells: reading {hierarchical}")
    modules = read_netlist(hierarchical)
    if "vtx_engine" not in modules:
        sys.exit("unit_cells: no module vtx_engine in the per-unit netlist")

    # Sum each unit below the top
    cache = {}
    units = Counter()
    flops = Counter()
    top = Counter()
    for kind, instance in modules["vtx_engine"]:
        if kind in modules:
            cells = leaf_cells(modules, kind, cache)
            unit = re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
            units[unit] += cells["cells"] - cells["macros"]
            flops[unit] += cells["flops"]
        else:
            top["cells"] += 1
            top["flops"] += bool(SEQUENTIAL.match(kind))
    units["top"] = top["cells"]
    flops["top"] = top["flops"]

    # Count the flat netlist
    print(f"unit_cells: reading {flat}")
    flat_modules = read_netlist(flat)
    flat_cells = Counter()
    for kind, _ in flat_modules["vtx_engine"]:
        if not kind.startswith("fakeregfile"):
            flat_cells["cells"] += 1
            flat_cells["flops"] += bool(SEQUENTIAL.match(kind))

    with open(report, "w") as out:
        out.write(f"{'unit':<20} {'cells':>8} {'flops':>8}\n")
        for unit in sorted(units):
            out.write(f"{unit:<20} {units[unit]:>8} {flops[unit]:>8}\n")
        out.write(f"{'total per unit':<20} {sum(units.values()):>8} {sum(flops.values()):>8}\n")
        out.write(f"{'total flat':<20} {flat_cells['cells']:>8} {flat_cells['flops']:>8}\n")
    with open(report) as written:
        print(written.read(), end="")


if __name__ == "__main__":
    main()
