#!/usr/bin/env python3
# Reset assertion across clock domains

import argparse
import re
import sys


def fail(text):
    print("check-rdc: FAIL " + text)
    sys.exit(1)


# Liberty pin directions and register kinds
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    async_pattern = re.compile(r'^\s*(clear|preset)\s*:\s*"([^"]*)"')
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = {"pins": {}, "sequential": False, "async": set(), "clock_gate": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r'^\s*(ff|latch|ff_bank|latch_bank|memory)\s*\(', line):
                    cell["sequential"] = True
                if re.match(r'^\s*clock\s*:\s*true', line):
                    cell["sequential"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                    cell["clock_gate"] = True
                match = async_pattern.match(line)
                if match:
                    for name in re.findall(r'[A-Za-z_]\w*', match.group(2)):
                        cell["async"].add(name)
    return cells


# Structural netlist
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r'\bmodule\s+%s\s*\(' % re.escape(top), text)
    if not start:
        fail("module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);', body, re.M):
        for name in names.split(","):
            ports[name.strip()] = kind
    aliases = {}
    for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        aliases[left] = right
    instances = []
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', connections):
            pins[pin] = net.strip()
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return ports, aliases, instances


def base_port(net):
    return re.sub(r'\[\d+\]$', '', net)


def main():
    parser = argparse.ArgumentParser(description="Check that no reset asserts asynchronously into a foreign clock domain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dru")
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET",
                        help="a clock port and the reset pin of its domain")
    parser.add_argument("--static", action="append", default=[], help="a static input such as test_mode")
    args = parser.parse_args()

    domains = dict(item.split("=", 1) for item in args.domain)
    reset_pins = set(domains.values())

    # Read the views and the netlist
    # Give it the synthesized netlist, which keeps the register names of the RTL.
    print("check-rdc: reading %d Liberty files" % len(args.liberty))
    cells = read_liberty(args.liberty)
    print("check-rdc: reading %s" % args.netlist)
    ports, aliases, instances = read_netlist(args.netlist, args.top)
    if not instances:
        fail("no instances read from %s" % args.netlist)
    for clock, reset in domains.items():
        for port in (clock, reset):
            if port not in ports:
                fail("port %s is not in %s" % (port, args.netlist))

    # Drivers of every net
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in cells:
            fail("cell %s of %s has no Liberty view" % (cell, name))
        for pin, net in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                fail("pin %s of cell %s (%s) is not in its Liberty view" % (pin, cell, name))
            if direction == "output":
                drivers[net] = (index, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Sources of a net through logic: input ports and register outputs
    cone_cache = {}

    def cone(net):
        net = resolve(net)
        if net in cone_cache:
            return cone_cache[net]
        cone_cache[net] = (set(), set())
        found_ports, found_registers = set(), set()
        if re.match(r"^\d+'[bh]", net):
            pass
        elif net in drivers:
            index, _ = drivers[net]
            cell, name, pins = instances[index]
            if cells[cell]["sequential"]:
                found_registers.add(index)
            else:
                for pin, input_net in pins.items():
                    if cells[cell]["pins"].get(pin) == "input":
                        more_ports, more_registers = cone(input_net)
                        found_ports |= more_ports
                        found_registers |= more_registers
        elif base_port(net) in ports:
            found_ports.add(base_port(net))
        cone_cache[net] = (found_ports, found_registers)
        return cone_cache[net]

    # Clock domain of each register, through clock gates and buffers
    def clock_domain(net, depth=0):
        net = resolve(net)
        if base_port(net) in ports:
            return base_port(net)
        if net not in drivers or depth > 64:
            return None
        index, _ = drivers[net]
        cell, name, pins = instances[index]
        if cells[cell]["clock_gate"]:
            return clock_domain(pins.get("CLK", ""), depth + 1)
        if cells[cell]["sequential"]:
            return None
        found = {clock_domain(input_net, depth + 1) for pin, input_net in pins.items()
                 if cells[cell]["pins"].get(pin) == "input"}
        found.discard(None)
        return found.pop() if len(found) == 1 else None

    registers = [index for index, (cell, _, _) in enumerate(instances)
                 if cells[cell]["sequential"] and not cells[cell]["clock_gate"] and "CLK" in instances[index][2]]
    domain_of = {index: clock_domain(instances[index][2]["CLK"]) for index in registers}
    asynchronous = [index for index in registers if cells[instances[index][0]]["async"]]
    print("check-rdc: %d registers, %d with an asynchronous clear or preset" % (len(registers), len(asynchronous)))
    if not asynchronous:
        fail("no register with an asynchronous clear or preset, so no reset synchronizer was found")

    faults = []

    # Asynchronous pins take only the reset of their own domain
    # A register with an asynchronous clear or preset changes its output at
    # any phase of its clock when the pin asserts. A reset of another domain
    # would do that while the register's own logic keeps running.
    for index in asynchronous:
        cell, name, pins = instances[index]
        clock = domain_of[index]
        if clock not in domains:
            faults.append("%s: clock %s is none of %s" % (name, clock, ", ".join(domains)))
            continue
        for pin in sorted(cells[cell]["async"]):
            found_ports, found_registers = cone(pins.get(pin, ""))
            for port in sorted(found_ports & reset_pins - {domains[clock]}):
                faults.append("%s (%s): pin %s asserts with %s, the reset of another domain"
                              % (name, clock, pin, port))
            for port in sorted(found_ports - reset_pins - set(args.static)):
                faults.append("%s (%s): pin %s follows input %s" % (name, clock, pin, port))
            if found_registers:
                faults.append("%s (%s): pin %s follows %d registers" % (name, clock, pin, len(found_registers)))
        print("check-rdc: %s on %s is cleared by %s" % (name, clock, domains[clock]))

    # Their outputs reach registers of their own domain only
    # An output that changes at any phase must not reach another domain's
    # register through logic either.
    sources = set(asynchronous)
    for index in registers:
        cell, name, pins = instances[index]
        for pin, net in pins.items():
            if pin == "CLK" or pin in cells[cell]["async"] or cells[cell]["pins"].get(pin) != "input":
                continue
            for source in cone(net)[1] & sources:
                if domain_of.get(source) != domain_of[index]:
                    faults.append("%s (%s): pin %s follows %s of %s" % (name, domain_of[index], pin,
                                  instances[source][1], domain_of.get(source)))

    for fault in faults:
        print("check-rdc: " + fault)
    if faults:
        fail("%d reset crossings assert asynchronously" % len(faults))
    print("check-rdc: PASS %d reset synchronizer registers, each cleared by its own domain's reset"
          % len(asynchronous))


if __name__ == "__main__":
    main()
