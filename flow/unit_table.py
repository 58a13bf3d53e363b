#!/usr/bin/env python3
# Size of the design by unit

import argparse
import json
import os
import re
import sys

MACROS = re.compile(r"^fake")
ALIAS = ("u_labeler.label_alias", "u_labeler.g_alias[")


def fail(text):
    print(f"unit-table: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, encoding="utf-8", errors="replace") as text:
        return text.read()


def read_modules(path):
    """Return {module: (cells, area, macros, {submodule: count})} from a cell usage report by module."""
    modules = {}
    for section in re.split(r"^=== ", read_text(path), flags=re.M)[1:]:
        name, body = section.split(" ===", 1)
        if name == "design hierarchy":
            continue
        total = re.search(r"^\s+(\d+)\s+([\d.]+) cells$", body, re.M)
        if not total:
            fail(f"{path}: module {name} has no cell total")
        macros = {}
        for count, master in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", body, re.M):
            if MACROS.match(master):
                macros[master] = macros.get(master, 0) + int(count)
        children = {}
        listed = re.search(r"^\s+\d+\s+-\s+submodules$(.*?)(?:^\s*$|\Z)", body, re.M | re.S)
        if listed:
            for line in listed.group(1).strip().splitlines():
                found = re.match(r"^\s*(\d+)\s+-\s+(\S+)$", line)
                if not found:
                    fail(f"{path}: module {name}: unparsed submodule line: {line.strip()}")
                children[found.group(2)] = int(found.group(1))
        modules[name] = (int(total.group(1)), float(total.group(2)), macros, children)
    if "dru" not in modules:
        fail(f"{path} has no top module dru")
    return modules


def roll_up(modules, name):
    """Return cells, area and macros of a module with everything below it."""
    if name not in modules:
        fail(f"submodule {name} is not reported")
    cells, area, macros, children = modules[name]
    macros = dict(macros)
    for child, count in children.items():
        child_cells, child_area, child_macros = roll_up(modules, child)
        cells += count * child_cells
        area += count * child_area
        for master, number in child_macros.items():
            macros[master] = macros.get(master, 0) + count * number
    return cells, area, macros


def read_alias(netlist, library_areas):
    """Count the alias flops of the flat netlist and the cells that feed them alone."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(netlist), flags=re.S)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        cells[name.lstrip("\\")] = (master, connections)
    outputs = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
    driver = {}
    readers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs:
                driver[net] = name
            else:
                readers.setdefault(net, set()).add(name)
    alias = {name for name in cells if name.startswith(ALIAS)}
    if not alias:
        fail(f"{netlist} has no flops named {' or '.join(ALIAS)}*")

    # Grow the cone backwards while every reader of a cell lies in it
    cone = set(alias)
    frontier = list(alias)
    while frontier:
        name = frontier.pop()
        for pin, net in cells[name][1].items():
            if pin in outputs or net not in driver:
                continue
            source = driver[net]
            if source in cone or source.startswith("u_") or MACROS.match(cells[source][0]):
                continue
            loads = set()
            for out_pin, out_net in cells[source][1].items():
                if out_pin in outputs:
                    loads |= readers.get(out_net, set())
            if loads and loads <= cone:
                cone.add(source)
                frontier.append(source)
    missing = {cells[name][0] for name in cone if cells[name][0] not in library_areas}
    if missing:
        fail(f"no area for {', '.join(sorted(missing))}")
    flop_area = sum(library_areas[cells[name][0]] for name in alias)
    logic = cone - alias
    return len(alias), flop_area, len(logic), sum(library_areas[cells[name][0]] for name in logic)


def read_library_areas(paths):
    areas = {}
    for path in paths:
        for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?area\s*:\s*([\d.]+)", read_text(path)):
            areas[name] = float(area)
    return areas


def main():
    parser = argparse.ArgumentParser(description="Writes the table of cells and area by unit from synthesis kept by module.")
    parser.add_argument("--report", required=True, help="cell usage by module of the synthesis run that keeps modules")
    parser.add_argument("--netlist", required=True, help="flat netlist of synthesis, for the alias registers")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--flat-cells", type=int, required=True, help="cell count of the flat netlist")
    parser.add_argument("--expand", nargs="*", default=[], help="units to list by submodule as well")
    args = parser.parse_args()

    with open(args.setup, encoding="utf-8") as text:
        setup = json.load(text)
    libraries = [path for paths in setup["lib"]["slow"].values() for path in paths] + setup["macro_libs"]
    library_areas = read_library_areas(libraries)
    macro_sizes = {}
    for path in setup["macro_lefs"]:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            macro_sizes[macro] = float(width) * float(height)

    print(f"unit-table: reading {args.report}", file=sys.stderr, flush=True)
    modules = read_modules(args.report)
    top_cells, top_area, _, units = modules["dru"]
    # Split a rolled-up size into cells and macros
    def split(cells, area, macros):
        missing = [master for master in macros if master not in library_areas or master not in macro_sizes]
        if missing:
            fail(f"no Liberty area or LEF size for {', '.join(missing)}")
        macro_count = sum(macros.values())
        return [cells - macro_count, area - sum(n * library_areas[m] for m, n in macros.items()), macro_count,
                sum(n * macro_sizes[m] for m, n in macros.items())]

    # Add a module's size to the row of its name, joining the variants (name$1, name__hash)
    def add(rows, label, module, count, size):
        name = label + re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)
        row = rows.setdefault(name, [name, 0, 0.0, 0, 0.0])
        for index, value in enumerate(size, 1):
            row[index] += count * value

    rows = {}
    for module in sorted(units):
        add(rows, "", module, units[module], split(*roll_up(modules, module)))
    rows = list(rows.values())

    # Break the expanded units into their own logic and their submodules
    for parent in args.expand:
        if parent not in modules:
            fail(f"no module {parent} to expand")
        cells, area, macros, children = modules[parent]
        parts = {}
        for module, count in children.items():
            add(parts, f"{parent} / ", module, count, split(*roll_up(modules, module)))
        own = [f"{parent} / own logic"] + split(cells, area, macros)
        at = [row[0] for row in rows].index(parent) + 1
        rows[at:at] = [own] + sorted(parts.values())

    print(f"unit-table: reading {args.netlist}", file=sys.stderr, flush=True)
    flops, flop_area, logic, logic_area = read_alias(args.netlist, library_areas)

    units_only = [row for row in rows if " / " not in row[0]]
    total_macros = sum(row[3] for row in units_only)
    total_cells = top_cells + sum(row[1] for row in units_only) + total_macros
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for values in (["unit", "cells", "cell area (um2)", "macros", "macro area (um2)"],):
        print("   * - " + "\n     - ".join(values))
    for module, cells, area, macro_count, macro_area in rows:
        values = [f"``{module}``", f"{cells:,}", f"{area:,.1f}", f"{macro_count}" if macro_count else "",
                  f"{macro_area:,.1f}" if macro_count else ""]
        print("   * - " + "\n     - ".join(values))
    print("   * - " + "\n     - ".join(["top level", f"{top_cells:,}", f"{top_area:,.1f}", "", ""]))
    print("   * - " + "\n     - ".join(["of ``dru_labeler`` own logic, the alias registers", f"{flops + logic:,}",
                                       f"{flop_area + logic_area:,.1f}", "", ""]))
    print("   * - " + "\n     - ".join(["total", f"{total_cells - total_macros:,}",
                                       f"{sum(row[2] for row in units_only) + top_area:,.1f}", f"{total_macros}",
                                       f"{sum(row[4] for row in units_only):,.1f}"]))
    print(f"unit-table: {total_cells:,} cells kept by module against {args.flat_cells:,} flat; "
          f"alias registers {flops:,} flops ({flop_area:.1f} um2) and {logic:,} cells that feed them alone ({logic_area:.1f} um2)",
          file=sys.stderr, flush=True)


if __name__ == "__main__":
    main()
