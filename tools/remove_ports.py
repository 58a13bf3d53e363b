#!/usr/bin/env python3
# Port removal from a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports of the top made into wires.")
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("ports", nargs="+", help="output ports to remove, buses by name")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as text:
        netlist = text.read()

    # Find the header of the top module
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if header is None:
        sys.exit(f"remove ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    end = netlist.find("endmodule", header.end())

    # Drop each port from the header and declare it as a wire
    body = netlist[header.end():end]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove ports: {args.top} has no port {port}")
        names.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove ports: {port} is not declared as an output of {args.top}")
        print(f"remove ports: {port} made a wire")

    indent = ",\n    "
    text = netlist[:header.start()] + f"module {args.top} (" + indent.join(names) + ");" + body + netlist[end:]
    with open(args.output, "w", encoding="utf-8") as out:
        out.write(text)


if __name__ == "__main__":
    main()
