#!/usr/bin/env python3
# Cells of a register's input cone in two netlists

import argparse
import re
import sys
from collections import Counter

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cone count: FAIL cannot read {path}: {error}")
    drivers = {}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name.lstrip("\\")
    return drivers, cells


def cone(path, register, pin):
    drivers, cells = read_netlist(path)
    if register not in cells:
        sys.exit(f"cone count: FAIL {path} has no register {register}")
    seen = set()
    starts = set()
    work = [cells[register][1].get(pin)]
    while work:
        net = work.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        if re.match(r"^(SDF|DFF|ICG|fake)", master):
            starts.add(name)
            continue
        seen.add(name)
        work.extend(net for pin_name, net in pins.items() if pin_name not in OUTPUTS)
    kinds = Counter(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cells[name][0]) for name in seen)
    return kinds, starts


def main():
    parser = argparse.ArgumentParser(description="Counts by kind the cells of a register input's cone")
    parser.add_argument("--register", required=True)
    parser.add_argument("--pin", default="D")
    parser.add_argument("netlists", nargs=2, help="the base netlist and the changed one")
    args = parser.parse_args()

    base, base_starts = cone(args.netlists[0], args.register, args.pin)
    changed, changed_starts = cone(args.netlists[1], args.register, args.pin)
    print(f"cone count: {args.register}/{args.pin}: {sum(base.values())} cells from {len(base_starts)} registers "
          f"in {args.netlists[0]}, {sum(changed.values())} from {len(changed_starts)} in {args.netlists[1]}")
    for kind in sorted(set(base) | set(changed)):
        print(f"cone count: {kind:12s} {base.get(kind, 0):5d} {changed.get(kind, 0):5d} {changed.get(kind, 0) - base.get(kind, 0):+5d}")
    added = sorted(changed_starts - base_starts)
    print(f"cone count: {len(added)} registers read only by the changed cone")
    groups = Counter(re.sub(r"\[\d+\].*", "", name) for name in added)
    for group, count in sorted(groups.items()):
        print(f"cone count:   {group} {count}")


if __name__ == "__main__":
    main()
