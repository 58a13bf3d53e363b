#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import json
import os
import re
import sys

LIMIT = 0.32
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# Fill, decap and tap cells carry supplies alone and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(text):
    print(f"check-vt: FAIL {text}", flush=True)
    sys.exit(1)


def masters_of_def(path):
    with open(path, encoding="utf-8", errors="replace") as text:
        data = text.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", data, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} components, {len(entries)} parsed")
    return [master for _, master in entries]


def masters_of_verilog(path):
    with open(path, encoding="utf-8", errors="replace") as text:
        data = text.read()
    modules = re.findall(r"^\s*module\s+(\w+)", data, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist holds one")
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", data, flags=re.S)
    body = body[body.index(";") + 1:body.rindex("endmodule")]
    masters = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|reg|supply0|supply1)\b", statement):
            continue
        found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts the cells by threshold flavour and bounds the SLVT share.")
    parser.add_argument("design", help="netlist (.v) or DEF of any stage")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up, for the macro names")
    args = parser.parse_args()

    for path in (args.design, args.setup):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    with open(args.setup, encoding="utf-8") as text:
        macros = set(json.load(text)["macros"])
    print(f"check-vt: reading {args.design}", flush=True)
    if args.design.endswith(".def"):
        masters = masters_of_def(args.design)
    elif args.design.endswith(".v"):
        masters = masters_of_verilog(args.design)
    else:
        fail(f"{args.design} is neither a netlist (.v) nor a DEF")

    # Sort every instance into a flavor, or leave it out
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macro_count = 0
    for master in masters:
        if master in macros:
            macro_count += 1
            continue
        found = KIT_CELL.match(master)
        if not found:
            fail(f"cell {master} is neither a kit cell nor a macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[found.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no logic cells in {args.design}")
    print(f"check-vt: {len(masters)} instances; left out {physical} fill, decap and tap cells and {macro_count} macros",
          flush=True)
    for flavour, name in FLAVOURS.items():
        print(f"check-vt: {name:5s} {counts[flavour]:7d} cells  {100 * counts[flavour] / total:5.1f}%", flush=True)

    share = counts["SL"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"check-vt: {verdict} SLVT share {100 * share:.1f}% of {total} cells (at most {100 * LIMIT:.0f}%)", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
