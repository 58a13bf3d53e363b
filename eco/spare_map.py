#!/usr/bin/env python3
# Spare assignment of an ECO cone

import argparse
import re
import sys

# Ways to build each cone gate from the spare kinds
# Each way is a list of cells: the spare kind, and for each of its input pins
# the cone pin, an inner net of the way, or a tie. The last cell drives Y.
WAYS = {
    "INVx2": [(0, [("INVx2", {"A": "A"})]),
              (4, [("NAND2x1", {"A": "A", "B": "A"})]),
              (4, [("NOR2x1", {"A": "A", "B": "A"})]),
              (6, [("XNOR2x1", {"A": "A", "B": "low"})]),
              (6, [("AOI21x1", {"A1": "low", "A2": "low", "B": "A"})])],
    "BUFx2": [(0, [("BUFx2", {"A": "A"})]),
              (6, [("XOR2x1", {"A": "A", "B": "low"})]),
              (6, [("AO22x1", {"A1": "A", "A2": "A", "B1": "low", "B2": "low"})])],
    "NAND2x1": [(0, [("NAND2x1", {"A": "A", "B": "B"})]),
                (4, [("AOI21x1", {"A1": "A", "A2": "B", "B": "low"})]),
                (4, [("OAI21x1", {"A1": "A", "A2": "low", "B": "B"})])],
    "NOR2x1": [(0, [("NOR2x1", {"A": "A", "B": "B"})]),
               (4, [("AOI21x1", {"A1": "A", "A2": "A", "B": "B"})]),
               (6, [("OAI21x1", {"A1": "A", "A2": "B", "B": "high"})])],
    "AOI21x1": [(0, [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"})])],
    "OAI21x1": [(0, [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"})])],
    "AO22x1": [(0, [("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})])],
    "XOR2x1": [(0, [("XOR2x1", {"A": "A", "B": "B"})]),
               (8, [("NOR2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "B", "B": "inner"})])],
    "XNOR2x1": [(0, [("XNOR2x1", {"A": "A", "B": "B"})]),
                (8, [("NAND2x1", {"A": "A", "B": "B"}), ("OAI21x1", {"A1": "A", "A2": "B", "B": "inner"})])],
}


def read_cone(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    gates = []
    for master, name, body in re.findall(r"^\s*(\w+)_ASAP7_75t_R\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if master not in WAYS:
            sys.exit(f"spare map: FAIL cone gate {name} is a {master}, which no spare kind builds")
        gates.append({"name": name, "master": master, "pins": pins})
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("spare map: FAIL the cone netlist has an assign, which the map does not follow")
    if not gates:
        sys.exit(f"spare map: FAIL no gates in {path}")
    return ports, gates


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                          text[start:end], re.M):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    pin_net = {}
    for block in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        header = block.split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header):
            pin_net[(inst.replace("\\", ""), pin)] = net
    return places, pin_net


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        heads = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(heads):
            body = text[start:heads[index + 1][0] if index + 1 < len(heads) else len(text)]
            marks = [(m.start(), m.group(1)) for m in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
            pins = {}
            for number, (at, pin) in enumerate(marks):
                span = body[at:marks[number + 1][0] if number + 1 < len(marks) else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", span)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", span)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = pins
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return bool(eval(expression))


def select_nets(registers, places, pin_net, cells):
    # Nets that are a function of the registers alone, within three cells
    driver = {}
    loads = {}
    for (inst, pin), net in pin_net.items():
        master = places.get(inst, ("",))[0]
        direction = cells.get(master, {}).get(pin, ("", None))[0]
        if direction == "output":
            driver[net] = (inst, pin)
        elif direction == "input":
            loads.setdefault(net, []).append((inst, pin))
    inputs = {}
    for inst, pin in pin_net:
        inputs.setdefault(inst, []).append(pin)
    sources = {pin_net[(register, "QN")]: index for index, register in enumerate(registers)}

    def value(net, state, depth):
        if net in sources:
            return not state[sources[net]]
        if depth == 0 or net not in driver:
            raise ValueError(net)
        inst, pin = driver[net]
        pins = cells[places[inst][0]]
        known = {name: value(pin_net[(inst, name)], state, depth - 1)
                 for name in inputs[inst] if pins.get(name, ("",))[0] == "input"}
        return evaluate(pins[pin][1], known)

    found = {}
    frontier = set(sources)
    for _ in range(3):
        reached = set()
        for net in frontier:
            for inst, pin in loads.get(net, []):
                for out_pin, (direction, function) in cells.get(places[inst][0], {}).items():
                    if direction == "output" and function and (inst, out_pin) in pin_net:
                        reached.add(pin_net[(inst, out_pin)])
        for net in reached:
            try:
                table = tuple(value(net, state, 3) for state in
                              [(a, b) for a in (False, True) for b in (False, True)])
            except (ValueError, KeyError):
                continue
            found[net] = table
        frontier = reached
    return found, loads


def main():
    parser = argparse.ArgumentParser(description="Assign the gates of an ECO cone to free spare cells")
    parser.add_argument("--cone", required=True, help="the cone's netlist on the spare kinds")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's DEF")
    parser.add_argument("--bind", required=True, help="cone port, register instance and pin, one a line")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the layout")
    parser.add_argument("--arrival", nargs="*", default=[], help="PORT=PS, arrivals after the registers' outputs")
    parser.add_argument("--budget", type=float, default=770.0, help="ps from the registers' outputs to the cone's output")
    parser.add_argument("--longest", type=float, default=60.0, help="um of a cone net's bounding box, beyond which it costs steeply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.arrival = {item.split("=")[0]: float(item.split("=")[1]) for item in args.arrival}
    ports, gates = read_cone(args.cone)
    print(f"spare map: {len(gates)} cone gates, {len(ports)} port bits")
    places, pin_net = read_def(args.def_path)
    print(f"spare map: {len(places)} cells and {len(pin_net)} pin connections in the layout")

    # Bind the cone's ports to the layout
    # An input is the net on a register's output; the output goes to an input
    # pin that the change script picks on the named cell.
    binding = {}
    selects = {}
    cells = None

    def net_driver_inst(net, pin_net, places, cells):
        for (inst, pin), name in pin_net.items():
            if name == net and cells.get(places.get(inst, ("",))[0], {}).get(pin, ("",))[0] == "output":
                return inst
        sys.exit(f"spare map: FAIL net {net} has no driver")

    for line in open(args.bind):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"spare map: FAIL unparsed binding line: {line.rstrip()}")
        port, inst, pin = fields
        if pin in ("any", "none"):
            registers = sorted(name for name in places if name.startswith(inst + "["))
            if not registers:
                sys.exit(f"spare map: FAIL {port} names {inst}, which the layout has not")
            if cells is None:
                cells = read_liberty(args.liberty)
            found, loads = select_nets(registers, places, pin_net, cells)
            width = len(registers)
            states = [(a, b) for a in (False, True) for b in (False, True)] if width == 2 else None
            if states is None:
                sys.exit(f"spare map: FAIL {port} needs two registers, {inst} has {width}")
            wanted = tuple(any(state) if pin == "any" else not any(state) for state in states)
            matches = sorted((len(loads.get(net, [])), net) for net, table in found.items() if table == wanted)
            if not matches:
                sys.exit(f"spare map: FAIL no net gives {pin} of {inst}")
            count, net = matches[-1]
            print(f"spare map: {port} is net {net}, {pin} of {inst}, with {count} loads")
            selects[port] = net
            binding[port] = (net_driver_inst(net, pin_net, places, cells), None)
            continue
        expanded = [port] if port in ports else [p for p in ports if p.startswith(port + "[")]
        if not expanded:
            sys.exit(f"spare map: FAIL binding of {port}, which the cone has not")
        for bit_port in expanded:
            bit = re.search(r"\[(\d+)\]$", bit_port)
            name = inst.replace("{bit}", bit.group(1)) if bit else inst
            if "{" in name:
                name = re.sub(r"\{bit\+(\d+)\}", lambda m: str(int(bit.group(1)) + int(m.group(1))), name)
            if name not in places:
                sys.exit(f"spare map: FAIL {bit_port} names {name}, which the layout has not")
            binding[bit_port] = (name, pin)
    unbound = [p for p in ports if p not in binding]
    if unbound:
        sys.exit(f"spare map: FAIL unbound cone ports: {' '.join(sorted(unbound)[:8])}")

    # Nets of the cone, with their fixed ends
    fixed = {}
    for port, (inst, pin) in binding.items():
        fixed[port] = (places[inst][1], places[inst][2])
    nets = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            nets.setdefault(net, []).append(gate["name"])
    gate_by_name = {gate["name"]: gate for gate in gates}

    # Free spares by cluster and kind
    clusters = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\d+_\d+)_([a-z]+)(?:_(\d+))?$", name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        entry = clusters.setdefault(cluster, {"cells": {}, "x": [], "y": []})
        entry["x"].append(x)
        entry["y"].append(y)
        if kind in ("tielo", "gate") or kind.endswith("flop"):
            continue
        base = master.replace("_ASAP7_75t_R", "")
        if (name, "H" if base == "TIEHIx1" else "Y") in pin_net:
            continue
        entry["cells"].setdefault(base, []).append(name)
    for entry in clusters.values():
        entry["centre"] = (sum(entry["x"]) / len(entry["x"]), sum(entry["y"]) / len(entry["y"]))
        for names in entry["cells"].values():
            names.sort()
    print(f"spare map: {len(clusters)} clusters, {sum(len(n) for e in clusters.values() for n in e['cells'].values())} free logic spares")

    # Place the gates where their nets pull them
    position = {}
    for gate in gates:
        ends = [fixed[net] for net in gate["pins"].values() if net in fixed]
        position[gate["name"]] = tuple(sum(c) / len(ends) for c in zip(*ends)) if ends else (0.0, 0.0)
    def pull(name):
        points = []
        for net in gate_by_name[name]["pins"].values():
            if net in fixed:
                points.append(fixed[net])
            for other in nets.get(net, []):
                if other != name:
                    points.append(position[other])
        return tuple(sum(c) / len(points) for c in zip(*points))
    for _ in range(200):
        for gate in gates:
            position[gate["name"]] = pull(gate["name"])

    # Take the nearest cluster that can build each gate, from the output back
    level = {}
    def depth(name):
        if name not in level:
            level[name] = 0
            gate = gate_by_name[name]
            for pin, net in gate["pins"].items():
                if pin == "Y":
                    continue
                for other in nets.get(net, []):
                    if gate_by_name[other]["pins"].get("Y") == net:
                        level[name] = max(level[name], depth(other) + 1)
        return level[name]
    order = sorted(gates, key=lambda g: (-depth(g["name"]), g["name"]))

    def fits(entry, way):
        need = {}
        for kind, _ in way:
            need[kind] = need.get(kind, 0) + 1
        if any(len(entry["cells"].get(kind, [])) < count for kind, count in need.items()):
            return False
        return not any("high" in pins.values() for _, pins in way) or entry["cells"].get("TIEHIx1") or entry.get("high")

    def take(name, cluster, way):
        entry = clusters[cluster]
        cells = [(entry["cells"][kind].pop(0), kind, pins) for kind, pins in way]
        if any("high" in pins.values() for _, _, pins in cells) and not entry.get("high"):
            entry["high"] = entry["cells"]["TIEHIx1"].pop(0)
        chosen[name] = (cluster, cells, way)
        position[name] = entry["centre"]

    def give_back(name):
        cluster, cells, way = chosen.pop(name)
        for spare, kind, _ in cells:
            clusters[cluster]["cells"][kind].append(spare)
            clusters[cluster]["cells"][kind].sort()

    def net_length(net):
        points = [fixed[net]] if net in fixed else []
        points += [position[other] for other in nets.get(net, [])]
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Weigh each net by how little slack its paths have, by a delay of about
    # 30 ps a gate and 1.2 ps an um of its output net for the unit-drive
    # spares at the slow corner, and the cone's budget of 770 ps
    start = {port: args.arrival.get(port.split("[")[0], 0.0) for port in ports if ports[port] == "input"}
    weight = {net: 1.0 for net in nets}
    def weigh():
        arrival = dict(start)
        for gate in sorted(gates, key=lambda g: depth(g["name"])):
            pins = gate["pins"]
            delay = 30.0 + 1.2 * net_length(pins["Y"]) + (30.0 if len(chosen[gate["name"]][1]) > 1 else 0.0)
            arrival[pins["Y"]] = max(arrival.get(net, 0.0) for pin, net in pins.items() if pin != "Y") + delay
        required = {port: args.budget for port in ports if ports[port] == "output"}
        for gate in sorted(gates, key=lambda g: -depth(g["name"])):
            pins = gate["pins"]
            delay = arrival[pins["Y"]] - max(arrival.get(net, 0.0) for pin, net in pins.items() if pin != "Y")
            for pin, net in pins.items():
                if pin != "Y":
                    required[net] = min(required.get(net, 1e9), required.get(pins["Y"], 1e9) - delay)
        # weights only grow, so that the sweeps settle instead of swinging
        # between two placements
        for net in weight:
            slack = required.get(net, 1e9) - arrival.get(net, 0.0)
            weight[net] = max(weight[net], 1.0 + 8.0 * max(0.0, 1.0 - slack / 200.0))
        return min(required.get(net, 1e9) - arrival.get(net, 0.0) for net in nets)

    # A net longer than the limit takes a steep cost, because a spare of unit
    # drive or a register output on it passes the 320 ps slew limit at the
    # slow corner (E1's first layout: nets of 100 to 123 um from register
    # outputs gave 325 to 331 ps)
    def gate_cost(name, penalty):
        cost = penalty
        for net in set(gate_by_name[name]["pins"].values()):
            length = net_length(net)
            cost += weight[net] * length + (0.0 if net in selects else 20.0 * max(0.0, length - args.longest))
        return cost

    chosen = {}
    penalties = {}
    for gate in order:
        target = pull(gate["name"])
        best = None
        for cluster, entry in clusters.items():
            distance = abs(entry["centre"][0] - target[0]) + abs(entry["centre"][1] - target[1])
            for penalty, way in WAYS[gate["master"]]:
                if fits(entry, way) and (best is None or distance + penalty < best[0]):
                    best = (distance + penalty, cluster, way, penalty)
        if best is None:
            sys.exit(f"spare map: FAIL no free spares build {gate['name']} ({gate['master']})")
        take(gate["name"], best[1], best[2])
        penalties[gate["name"]] = best[3]

    # Move each gate where its weighed nets are shortest, until nothing improves
    for sweep in range(12):
        worst = weigh()
        moved = 0
        for gate in order:
            name = gate["name"]
            here = gate_cost(name, penalties[name])
            home = chosen[name]
            give_back(name)
            best = (here, home[0], home[2], penalties[name])
            for cluster, entry in clusters.items():
                for penalty, way in WAYS[gate["master"]]:
                    if not fits(entry, way):
                        continue
                    position[name] = entry["centre"]
                    cost = gate_cost(name, penalty)
                    if cost < best[0] - 0.5:
                        best = (cost, cluster, way, penalty)
            take(name, best[1], best[2])
            penalties[name] = best[3]
            if best[1] != home[0] or best[2] is not home[2]:
                moved += 1
        total = sum(net_length(net) for net in nets)
        longest = max(net_length(net) for net in nets if net not in selects)
        print(f"spare map: sweep {sweep + 1}, {moved} gates moved, {total:.0f} um of cone nets, "
              f"longest {longest:.0f} um, estimated worst slack {worst:.0f} ps before it")

        # Swap gates of the same build between clusters where both gain
        swapped = 0
        for first in order:
            for second in order:
                one, two = first["name"], second["name"]
                (home_one, cells_one, way_one), (home_two, cells_two, way_two) = chosen[one], chosen[two]
                if one >= two or home_one == home_two or [k for k, _ in way_one] != [k for k, _ in way_two]:
                    continue
                if any("high" in pins.values() for _, pins in way_one + way_two):
                    continue
                before = gate_cost(one, 0.0) + gate_cost(two, 0.0)
                position[one], position[two] = position[two], position[one]
                if gate_cost(one, 0.0) + gate_cost(two, 0.0) < before - 0.5:
                    # each gate keeps its own wiring of the cells it takes over
                    chosen[one] = (home_two, [(spare, kind, pins) for (spare, kind, _), (_, pins) in
                                              zip(cells_two, way_one)], way_one)
                    chosen[two] = (home_one, [(spare, kind, pins) for (spare, kind, _), (_, pins) in
                                              zip(cells_one, way_two)], way_two)
                    swapped += 1
                else:
                    position[one], position[two] = position[two], position[one]
        if swapped:
            print(f"spare map: sweep {sweep + 1}, {swapped} pairs of gates swapped")
            moved += swapped
        if not moved:
            break
    print(f"spare map: estimated worst slack of the cone {weigh():.0f} ps")

    # Write the plan
    def net_name(net):
        if net in binding:
            return f"@{net}"
        return f"border{net}" if net.startswith("_") else f"border_{net}"
    with open(args.out, "w") as out:
        out.write(f"# generated by eco/spare_map.py from {args.cone} and {args.def_path}\n")
        for port, (inst, pin) in sorted(binding.items()):
            if port in selects:
                out.write(f"net\t@{port}\t{ports[port]}\t{selects[port]}\t{inst}\n")
            else:
                out.write(f"bind\t@{port}\t{ports[port]}\t{inst}\t{pin}\n")
        highs = {}
        for gate in gates:
            cluster, cells, way = chosen[gate["name"]]
            inner = f"border{gate['name']}_inner"
            for index, (spare, kind, pins) in enumerate(cells):
                out.write(f"take\t{spare}\t{gate['name']}\t{gate['master']}\t{kind}\n")
                for spare_pin, source in pins.items():
                    if source == "low":
                        net = f"spare_{cluster}_low"
                    elif source == "high":
                        net = f"spare_{cluster}_high"
                        highs[cluster] = clusters[cluster]["high"]
                    elif source == "inner":
                        net = inner
                    else:
                        net = net_name(gate["pins"][source])
                    out.write(f"pin\t{spare}\t{spare_pin}\t{net}\n")
                last = index == len(cells) - 1
                out.write(f"pin\t{spare}\tY\t{net_name(gate['pins']['Y']) if last else inner}\n")
        for cluster, spare in sorted(highs.items()):
            out.write(f"take\t{spare}\thigh\tTIEHIx1\tTIEHIx1\n")
            out.write(f"pin\t{spare}\tH\tspare_{cluster}_high\n")

    # Report the spares used
    used = {}
    for cluster, cells, way in chosen.values():
        for spare, kind, _ in cells:
            used.setdefault(cluster, {}).setdefault(kind, 0)
            used[cluster][kind] += 1
    total = sum(sum(kinds.values()) for kinds in used.values())
    print(f"spare map: {total} spares in {len(used)} clusters for {len(gates)} gates")
    for cluster in sorted(used, key=lambda c: clusters[c]["centre"]):
        centre = clusters[cluster]["centre"]
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(used[cluster].items()))
        print(f"spare map: cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}): {kinds}")
    ways = sum(1 for name, (cluster, cells, way) in chosen.items()
               if [kind for _, kind, _ in cells] != [gate_by_name[name]["master"]])
    print(f"spare map: {ways} gates built from another kind")
    print(f"spare map: written {args.out}")


if __name__ == "__main__":
    main()
