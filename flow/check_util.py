#!/usr/bin/env python3
# Utilization of the core

import argparse
import json
import os
import re
import sys

TOLERANCE = 0.01
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_")
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(text):
    print(f"check-util: FAIL {text}", flush=True)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        with open(path, encoding="utf-8", errors="replace") as text:
            for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
                sizes[macro] = float(width) * float(height)
    return sizes


def read_config(path, array, key):
    with open(path, encoding="utf-8") as text:
        found = re.search(rf"^set {array}\({key}\) (\S+)", text.read(), re.M)
    if not found:
        fail(f"{path} sets no {array}({key})")
    return float(found.group(1))


def read_def(path):
    """Return the core area in um2, the masters of the components and the masters of the spare cells."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    with open(path, encoding="utf-8", errors="replace") as text:
        data = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", data, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", data, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", data, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", data, re.M | re.S)
    if not (units and die and rows and section):
        fail(f"{path} lacks units, die area, rows or components")
    unit = int(units.group(1))
    # The floorplan leaves the same margin on opposite sides of the core, and
    # rows are cut away next to the macros, so the lowest row corner gives the
    # margins and the die the rest.
    die_lx, die_ly, die_ux, die_uy = (int(v) for v in die.groups())
    left = min(int(x) for x, _ in rows) - die_lx
    bottom = min(int(y) for _, y in rows) - die_ly
    core = (die_ux - die_lx - 2 * left) * (die_uy - die_ly - 2 * bottom) / unit / unit
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} components, {len(components)} parsed")
    return core, [m for _, m in components], [m for name, m in components if SPARE.match(name)]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path, encoding="utf-8", errors="replace") as text:
        data = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
    if len(re.findall(r"^\s*module\s", data, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    masters = []
    for statement in data[data.index(";") + 1:data.rindex("endmodule")].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|reg|supply0|supply1)\b", statement):
            continue
        found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        masters.append(found.group(1))
    return masters


def areas(masters, sizes, macros):
    total = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for master in masters:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kind = "macros" if master in macros else "taps" if TAP.match(master) else "fill" if FILL.match(master) else "cells"
        total[kind] += sizes[master]
    return total


def main():
    parser = argparse.ArgumentParser(description="Reports the utilization of the core and holds the start to its target.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, on which the floorplan sized the core")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--config", required=True, help="flow/config.tcl")
    args = parser.parse_args()

    for path in (args.setup, args.config):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    with open(args.setup, encoding="utf-8") as text:
        setup = json.load(text)
    sizes = read_sizes(setup["cell_lefs"] + setup["macro_lefs"])
    macros = set(setup["macros"])
    target = read_config(args.config, "floorplan", "utilization")

    # Placed design
    print(f"check-util: reading {args.def_file}", flush=True)
    core, placed_masters, spare_masters = read_def(args.def_file)
    placed = areas(placed_masters, sizes, macros)
    spares = areas(spare_masters, sizes, macros)

    # Start: the synthesized cells and the macros, before scan flops, taps and repair
    print(f"check-util: reading {args.netlist}", flush=True)
    start = areas(read_netlist(args.netlist), sizes, macros)
    if start["macros"] != placed["macros"]:
        fail(f"macro area differs: {start['macros']:.1f} um2 in the netlist, {placed['macros']:.1f} um2 placed")

    # Report
    print(f"check-util: core {core:.1f} um2; fill and decap cells left out ({placed['fill']:.1f} um2 placed)", flush=True)
    print(f"check-util: {'':22s} {'cells':>9s} {'taps':>7s} {'macros':>9s} {'utilization':>11s}", flush=True)
    figures = {}
    for label, figure in (("start (synthesis)", start), ("placed", placed)):
        used = (figure["cells"] + figure["taps"] + figure["macros"]) / core
        figures[label] = used
        print(f"check-util: {label:22s} {figure['cells']:9.1f} {figure['taps']:7.1f} {figure['macros']:9.1f} {100 * used:10.1f}%",
              flush=True)
    growth = placed["cells"] / start["cells"] - 1
    print(f"check-util: cell area grew {100 * growth:.1f}% from synthesis to placement, by the scan flops, repair and "
          f"{len(spare_masters)} spare cells ({spares['cells']:.1f} um2, {100 * spares['cells'] / core:.1f}% of the core)", flush=True)

    used = figures["start (synthesis)"]
    verdict = "PASS" if abs(used - target) <= TOLERANCE else "FAIL"
    print(f"check-util: {verdict} starting utilization {100 * used:.1f}% (target {100 * target:.0f}% within "
          f"{100 * TOLERANCE:.0f} point), placed {100 * figures['placed']:.1f}%", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
