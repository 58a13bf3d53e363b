#!/usr/bin/env python3
# Power of the workload by group and by unit

import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

SELECT_ENTRIES = 512
SELECT_SHARE = 32
ALIAS = "alias registers"
SELECT_ROW = "512-way select trees"
SHARED_ROW = "clock tree over several units"
PORT_ROW = "output ports"
GROUPS = [
    ("clock_power_mw", "clock network (buffers and clock gates)"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
]
PARTS = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]


def fail(text):
    print(f"power-table: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as text:
        return text.read()


def read_liberty(paths):
    """Return {cell: {pin: (direction, is_clock)}} for every pin and bus."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                clock = re.search(r"\bclock\s*:\s*true", head) is not None
                pins[pin.group(1)] = (direction.group(1), clock)
            cells[name] = pins
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def read_netlist(path):
    """Return ({instance: (master, {pin: [nets]})}, {port: direction})."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)$", statement)
        if head:
            ports[head.group(2)] = head.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "wire", "assign", "input", "output"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            expression = expression.strip().strip("{}")
            nets = [net.strip() for net in expression.split(",") if net.strip()]
            pins[pin] = nets
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed figure")
        rows[fields[0]] = (fields[1], values)
    return rows


def read_duty(path, names):
    """Return {pin: duty} for the macro pins named, from the sign-off's activity script."""
    duty = {}
    wanted = set(names)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        if name in wanted:
            duty[name] = float(match.group(3))
    missing = wanted - set(duty)
    if missing:
        fail(f"{path}: no activity for {sorted(missing)[0]}")
    return duty


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_labeler" and parts[1].startswith(("label_alias", "g_alias[")):
        return ALIAS
    if parts[0] == "u_labeler" and parts[1].startswith("g_table["):
        return "u_labeler merger table"
    if parts[0] == "u_labeler" and parts[1].startswith("u_") and len(parts) > 2:
        return f"u_labeler.{parts[1]}"
    return parts[0]


def array_entry(instance, counts):
    """Return (array, entry) for a register of an array of 512 entries, else None."""
    name = instance.split("$")[0]
    base = re.sub(r"\[\d+\]", "[]", name)
    total = counts.get(base, 0)
    if total < SELECT_ENTRIES or total % SELECT_ENTRIES:
        return None
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", name)]
    return base, indices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run named")

    # Read the sign-off's figures and the limits' macro power
    report = json.loads(read_text(args.report))
    figures = report.get("figures", {})
    for key in [key for key, _ in GROUPS + PARTS] + ["power_mw", "workload_ns", "workload_energy_nj"]:
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    with open(args.limits, "rb") as text:
        limits = tomllib.load(text)
    fixed = {key.split(".", 1)[1] if "." in key else key: value
             for key, value in limits.get("power", {}).get("macro_mw", {}).items()}
    if not fixed:
        fail(f"{args.limits}: no macro power")
    print(f"power-table: sign-off figures read, {figures['power_mw']:.2f} mW", flush=True)

    # Read the instance power and check it against the total
    rows = read_instances(args.instances)
    macro_fixed = {}
    for instance, (cell, _) in rows.items():
        if cell.startswith("fake"):
            if cell not in fixed:
                fail(f"no macro power in the limits for {cell}")
            macro_fixed[instance] = fixed[cell]
    listed = sum(values[3] for _, values in rows.values()) + sum(macro_fixed.values())
    if abs(listed - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances and limits add up to {listed:.3f} mW, the sign-off gives {figures['power_mw']:.3f} mW")
    print(f"power-table: {len(rows)} instances, {listed:.2f} mW with the limits' macro power", flush=True)

    # Read the netlist and the pin directions
    liberty = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    if set(instances) - set(rows):
        fail(f"{sorted(set(instances) - set(rows))[0]} is in the netlist but has no power")
    print(f"power-table: netlist read, {len(instances)} instances", flush=True)

    # Sort the instances by kind
    driver = {}
    loads = defaultdict(list)
    kind = {}
    for instance, (master, pins) in instances.items():
        if master not in liberty:
            fail(f"no Liberty for {master}")
        if master.startswith("fake"):
            kind[instance] = "macro"
        elif master.startswith("ICG"):
            kind[instance] = "gate"
        elif any(clock for _, clock in liberty[master].values()):
            kind[instance] = "register"
        else:
            kind[instance] = "logic"
        for pin, nets in pins.items():
            if pin not in liberty[master]:
                fail(f"{master} has no pin {pin}")
            direction, clock = liberty[master][pin]
            for net in nets:
                if direction == "output":
                    driver[net] = instance
                else:
                    loads[net].append((instance, pin, clock))

    # Find the clock network: buffers, inverters and gates that reach a clock pin
    clock_cells = set()
    queue = deque(net for net, sinks in loads.items() if any(clock for _, _, clock in sinks))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        source = driver.get(net)
        if source is None or kind[source] in ("register", "macro") or source in clock_cells:
            continue
        master, pins = instances[source]
        inputs = [pin for pin, (direction, _) in liberty[master].items() if direction == "input" and pin in pins]
        if kind[source] == "gate":
            inputs = ["CLK"]
        elif len(inputs) != 1:
            continue
        clock_cells.add(source)
        for net_in in pins[inputs[0]]:
            if net_in not in seen:
                seen.add(net_in)
                queue.append(net_in)
    print(f"power-table: {len(clock_cells)} cells in the clock network", flush=True)

    # Give each clock cell the unit of its sinks
    sink_units = {}

    def clock_units(cell):
        if cell in sink_units:
            return sink_units[cell]
        found = set()
        master, pins = instances[cell]
        for pin, nets in pins.items():
            if liberty[master][pin][0] != "output":
                continue
            for net in nets:
                for load, _, _ in loads.get(net, []):
                    if load in clock_cells:
                        found |= clock_units(load)
                    else:
                        found.add(unit_of(load) or "top")
        sink_units[cell] = found
        return found

    sys.setrecursionlimit(100000)
    unit = {}
    for cell in sorted(clock_cells):
        units = clock_units(cell)
        named = unit_of(cell) if kind[cell] == "gate" else None
        unit[cell] = named or (next(iter(units)) if len(units) == 1 else SHARED_ROW)

    # Give registers and macros their unit by name
    for instance in instances:
        if kind[instance] in ("register", "macro", "gate") and instance not in unit:
            unit[instance] = unit_of(instance) or "top"

    # Give logic the unit of the nearest register, macro, gate or port it feeds
    queue = deque()
    for instance in sorted(instances):
        if kind[instance] == "logic" or instance in clock_cells:
            continue
        master, pins = instances[instance]
        for pin, nets in sorted(pins.items()):
            direction, clock = liberty[master][pin]
            if direction == "input" and not clock:
                queue.extend((net, unit[instance]) for net in nets)
    for port, direction in sorted(ports.items()):
        if direction == "output":
            queue.append((port, PORT_ROW))
    while queue:
        net, owner = queue.popleft()
        source = driver.get(net)
        if source is None or source in unit:
            continue
        unit[source] = owner
        master, pins = instances[source]
        for pin, nets in pins.items():
            if liberty[master][pin][0] == "input":
                queue.extend((net_in, owner) for net_in in nets)
    for instance in instances:
        if instance not in unit:
            unit[instance] = "unconnected logic"

    # Mark the logic that reads more than 32 entries of a 512-entry register array
    counts = defaultdict(int)
    for instance in instances:
        if kind[instance] == "register":
            counts[re.sub(r"\[\d+\]", "[]", instance.split("$")[0])] += 1
    arrays = {}
    for instance in instances:
        if kind[instance] == "register":
            found = array_entry(instance, counts)
            if found:
                arrays[instance] = found
    widths = {}
    for base in {base for base, _ in arrays.values()}:
        widths[base] = counts[base] // SELECT_ENTRIES
    entry_bit = {}
    for instance, (base, indices) in arrays.items():
        members = sorted(indices for other, (other_base, indices) in arrays.items() if other_base == base) \
            if base not in entry_bit else None
        if members is not None:
            entry_bit[base] = {tuple(index): number // widths[base] for number, index in enumerate(members)}
    cone = {}

    def reads(net):
        source = driver.get(net)
        if source is None:
            return {}
        if source in arrays:
            base, indices = arrays[source]
            return {base: 1 << entry_bit[base][tuple(indices)]}
        if kind[source] != "logic" or source in clock_cells:
            return {}
        if source not in cone:
            cone[source] = inputs_read(source)
        return cone[source]

    def inputs_read(cell):
        master, pins = instances[cell]
        merged = {}
        for pin, nets in pins.items():
            if liberty[master][pin][0] != "input":
                continue
            for net in nets:
                for base, bits in reads(net).items():
                    merged[base] = merged.get(base, 0) | bits
        return merged

    selected = 0
    for instance in sorted(instances):
        if kind[instance] == "logic" and instance not in clock_cells:
            if any(bin(bits).count("1") > SELECT_SHARE for bits in inputs_read(instance).values()):
                unit[instance] = SELECT_ROW
                selected += 1
    print(f"power-table: {len(arrays)} bits in {len(widths)} arrays of 512 entries, {selected} cells read more than {SELECT_SHARE} entries", flush=True)

    # Add up by unit
    table = defaultdict(lambda: defaultdict(float))
    for instance, (cell, values) in rows.items():
        owner = unit.get(instance, "physical cells" if instance not in instances else "top")
        if instance not in instances:
            column = "logic"
        elif instance in clock_cells:
            column = "clock"
        elif kind[instance] == "gate":
            column = "clock"
        else:
            column = kind[instance]
        table[owner][column] += values[3]
        table[owner]["leakage"] += values[2]
        if kind.get(instance) == "register":
            table[owner]["bits"] += 1
        if instance in macro_fixed:
            table[owner]["fixed"] += macro_fixed[instance]

    # Read the macros' enables on the workload
    enables = {}
    for instance, (master, pins) in instances.items():
        if kind[instance] == "macro":
            for pin in pins:
                if pin in ("ce_in", "ren_in", "wen_in"):
                    enables[f"{instance}.{pin}"] = (instance, master, pin)
    duty = read_duty(args.activity, enables)

    # Write the tables
    total = figures["power_mw"]
    lines = [f".. Generated by flow/power_table.py from the sign-off's power check of run {args.run}; do not edit", ""]
    lines += ["Power by group", "~~~~~~~~~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - group", "     - power (mW)", "     - share"]
    macro_fixed_total = sum(macro_fixed.values())
    for key, label in GROUPS:
        value = figures[key]
        lines += [f"   * - {label}", f"     - {value:.2f}", f"     - {100 * value / total:.1f}%"]
        if key == "macro_power_mw":
            lines += ["   * - macros, from their Liberty", f"     - {value - macro_fixed_total:.2f}",
                      f"     - {100 * (value - macro_fixed_total) / total:.1f}%"]
            lines += ["   * - macros, fixed by the limits", f"     - {macro_fixed_total:.2f}",
                      f"     - {100 * macro_fixed_total / total:.1f}%"]
    lines += ["   * - total", f"     - {total:.2f}", "     - 100.0%"]
    for key, label in PARTS:
        lines += [f"   * - of which {label}", f"     - {figures[key]:.2f}", f"     - {100 * figures[key] / total:.1f}%"]
    lines += ["", f"The workload runs {figures['workload_ns']:,.1f} ns and takes {figures['workload_energy_nj']:,.1f} nJ.", ""]

    lines += ["Power by unit", "~~~~~~~~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - unit", "     - register bits", "     - registers (mW)", "     - clock network (mW)",
              "     - logic (mW)", "     - macros (mW)", "     - leakage (mW)", "     - total (mW)"]
    order = sorted(table, key=lambda name: -(sum(table[name][column] for column in ("register", "clock", "logic", "macro")) + table[name]["fixed"]))
    sums = defaultdict(float)
    for name in order:
        row = table[name]
        macros = row["macro"] + row["fixed"]
        whole = row["register"] + row["clock"] + row["logic"] + macros
        for column, value in (("bits", row["bits"]), ("register", row["register"]), ("clock", row["clock"]),
                              ("logic", row["logic"]), ("macro", macros), ("leakage", row["leakage"]), ("total", whole)):
            sums[column] += value
        lines += [f"   * - ``{name}``" if not name[0].isdigit() and " " not in name else f"   * - {name}",
                  f"     - {int(row['bits']):,}", f"     - {row['register']:.2f}", f"     - {row['clock']:.2f}",
                  f"     - {row['logic']:.2f}", f"     - {macros:.2f}", f"     - {row['leakage']:.3f}", f"     - {whole:.2f}"]
    lines += ["   * - total", f"     - {int(sums['bits']):,}", f"     - {sums['register']:.2f}", f"     - {sums['clock']:.2f}",
              f"     - {sums['logic']:.2f}", f"     - {sums['macro']:.2f}", f"     - {sums['leakage']:.3f}", f"     - {sums['total']:.2f}"]
    if abs(sums["total"] - total) > 0.001 * total:
        fail(f"the units add up to {sums['total']:.3f} mW, the sign-off gives {total:.3f} mW")

    lines += ["", "Macro ports", "~~~~~~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - macro", "     - enable", "     - enabled cycles", "     - Liberty power (mW)", "     - fixed (mW)"]
    for name in sorted(enables):
        instance, master, pin = enables[name]
        lines += [f"   * - ``{instance}``", f"     - ``{pin}``", f"     - {100 * duty[name]:.1f}%",
                  f"     - {rows[instance][1][3]:.2f}", f"     - {macro_fixed[instance]:.1f}"]
    lines.append("")
    with open(args.out, "w", encoding="utf-8") as text:
        text.write("\n".join(lines))
    with open(os.path.splitext(args.out)[0] + ".json", "w", encoding="utf-8") as text:
        json.dump({"run": args.run, "figures": {key: figures[key] for key, _ in GROUPS + PARTS},
                   "power_mw": total, "workload_ns": figures["workload_ns"],
                   "workload_energy_nj": figures["workload_energy_nj"],
                   "units": {name: dict(table[name]) for name in order},
                   "enables": {name: duty[name] for name in sorted(enables)}}, text, indent=1)
    print(f"power-table: written {args.out}", flush=True)


if __name__ == "__main__":
    main()
