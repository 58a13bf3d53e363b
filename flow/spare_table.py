#!/usr/bin/env python3
# Spare cell table

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
STATUS = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b")
CELL_HEAD = re.compile(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TURNED = {"E", "W", "FE", "FW"}
TO_NW = {"f": 1e-6, "p": 1e-3, "n": 1.0, "u": 1e3, "m": 1e6, "": 1e9}
CHAIN_HEADER = ["chain", "position", "clock", "scan_in", "scan_out", "instance"]
BUCKET_UM = 5.0

Placed = namedtuple("Placed", "name master status x y area")
Spare = namedtuple("Spare", "kind column row name master status x y area")


def fail(text):
    print(f"spare table: FAIL {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"spare table: {text}", flush=True)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_text(path):
    with open_text(path) as text:
        try:
            return text.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_settings(path, array):
    """Return {key: value} of every 'set array(key) value' in a Tcl file, with outer braces removed."""
    text = read_text(path)
    settings = {}
    for match in re.finditer(rf"^[ \t]*set[ \t]+{array}\((\w+)\)[ \t]+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                fail(f"{path}: unbalanced braces in {array}({match.group(1)})")
            settings[match.group(1)] = text[start + 1:end]
        else:
            settings[match.group(1)] = text[start:].split(None, 1)[0]
    return settings


def read_spare_plan(path):
    settings = read_settings(path, "spare")
    for key in ("pitch", "logic", "gate", "flop", "flops"):
        if key not in settings:
            fail(f"{path}: no spare({key})")
    logic = settings["logic"].split()
    flops = settings["flops"].split()
    if len(logic) % 3 or len(flops) % 2:
        fail(f"{path}: spare(logic) or spare(flops) is not a list of whole entries")
    try:
        plan = {
            "pitch": float(settings["pitch"]),
            "logic": [(logic[index], logic[index + 1], int(logic[index + 2])) for index in range(0, len(logic), 3)],
            "flops": {flops[index]: int(flops[index + 1]) for index in range(0, len(flops), 2)},
        }
    except ValueError:
        fail(f"{path}: spare(pitch), spare(logic) or spare(flops) holds a figure that is not a number")
    halo = read_settings(path, "floorplan").get("halo")
    if halo is None:
        fail(f"{path}: no floorplan(halo)")
    plan["halo"] = float(halo)
    return plan


def read_sizes(paths):
    """Return {master: (width, height)} in um from the SIZE of every MACRO, and {master: {pin: direction}} of the
    signal pins."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}: unparsed SIZE of {macro}")
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del pins[macro][pin]
                    pin = None
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, pins


def group_end(text, start):
    """Return the index just past the brace that closes the group opened before start."""
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    return -1


def read_leakage(paths, masters):
    """Return {master: leakage in nW}, the state-independent cell leakage_power groups summed over the supplies."""
    leakage = {}
    for path in paths:
        missing = masters - leakage.keys()
        if not missing:
            break
        text = read_text(path)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([fpnum]?)W\b", text)
        heads = {head.group(1): head.end() for head in CELL_HEAD.finditer(text)}
        for master in sorted(missing & heads.keys()):
            if not unit:
                fail(f"{path}: no leakage_power_unit")
            end = group_end(text, heads[master])
            if end < 0:
                fail(f"{path}: cell {master} is not closed")
            body = text[heads[master]:end - 1]

            # Keep the groups at the cell level only
            depth = 0
            opened = None
            values = []
            for token in re.finditer(r"(\w+)\s*\([^()]*\)\s*\{|\{|\}", body):
                if token.group() == "}":
                    depth -= 1
                    if depth == 0 and opened is not None:
                        group = body[opened:token.start()]
                        value = re.search(r"\bvalue\s*:\s*\"?([-+\d.eE]+)", group)
                        if not value:
                            fail(f"{path}: a leakage_power group of {master} has no value")
                        if not re.search(r"\bwhen\s*:", group):
                            values.append(float(value.group(1)))
                        opened = None
                    continue
                if depth == 0 and token.group(1) == "leakage_power":
                    opened = token.end()
                depth += 1
            if not values:
                fail(f"{path}: cell {master} has no leakage_power group without a when condition")
            leakage[master] = sum(values) * float(unit.group(1)) * TO_NW[unit.group(2)]
    missing = masters - leakage.keys()
    if missing:
        fail(f"no leakage for {', '.join(sorted(missing))} in {', '.join(paths)}")
    return leakage


def read_def(path):
    """Return the units, the rows, the components, the hard placement blockages, the net count and the nets on the
    spare pins of a DEF."""
    units = None
    rows = []
    header = None
    components = []
    blockages = []
    net_header = None
    net_count = 0
    spare_nets = {}
    net = None
    section = None
    statement = ""
    start = 0
    done = set()
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if section == "NETS":
                stripped = line.lstrip()
                if net is None and not stripped.startswith("- "):
                    if stripped.startswith("END NETS"):
                        done.add(section)
                        break
                    continue
                words = stripped.split()
                if net is None:
                    net = unescape(words[1])
                    net_count += 1
                    words = words[2:]

                # Take the connections up to the net's first property
                at = 0
                while at < len(words):
                    word = words[at]
                    if word in ("+", ";"):
                        net = None
                        break
                    if word != "(" or at + 3 >= len(words) or words[at + 3] != ")":
                        fail(f"{path}:{number}: unparsed connection in NETS: {line.strip()[:100]}")
                    instance = unescape(words[at + 1])
                    if instance.startswith("spare_"):
                        key = (instance, words[at + 2])
                        if key in spare_nets:
                            fail(f"{path}:{number}: {instance} pin {key[1]} is on both {spare_nets[key]} and {net}")
                        spare_nets[key] = net
                    at += 4
                continue

            words = line.split()
            if not words:
                continue
            if section == "SPECIALNETS":
                if words[:2] == ["END", "SPECIALNETS"]:
                    section = None
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[0] == "ROW":
                    try:
                        x, y, count_x, count_y, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed ROW")
                    rows.append((x, y, count_x, count_y, step_x, step_y))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    try:
                        count = int(words[1])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed {words[0]} header")
                    if words[0] == "COMPONENTS":
                        header = count
                    section = words[0]
                elif words[0] == "NETS":
                    try:
                        net_header = int(words[1])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed NETS header")
                    section = "NETS"
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    fail(f"{path}:{start}: {section} statement without its closing semicolon")
                done.add(section)
                section = None
                continue
            if not statement:
                start = number
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            whole = " ".join(statement.split())
            statement = ""

            if section == "BLOCKAGES":
                placement = whole.startswith("- PLACEMENT")
                if placement and "+ SOFT" not in whole:
                    for rect in RECT.finditer(whole):
                        blockages.append(tuple(int(value) for value in rect.groups()))
                continue

            match = COMPONENT.match(whole)
            if not match:
                fail(f"{path}:{start}: unparsed COMPONENTS line: {whole[:100]}")
            place = PLACEMENT.search(match.group(3))
            status = STATUS.search(match.group(3))
            if place:
                components.append((unescape(match.group(1)), match.group(2), place.group(1),
                                   int(place.group(2)), int(place.group(3)), place.group(4)))
            elif status and status.group(1) != "UNPLACED":
                fail(f"{path}:{start}: unparsed placement in COMPONENTS line: {whole[:100]}")
            else:
                components.append((unescape(match.group(1)), match.group(2), "UNPLACED", 0, 0, "N"))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        fail(f"{path}: no ROW")
    if header is None:
        fail(f"{path}: no COMPONENTS section")
    if "COMPONENTS" not in done:
        fail(f"{path}: no END COMPONENTS")
    if len(components) != header:
        fail(f"{path}: {len(components)} components read, the COMPONENTS header gives {header}")
    if net_header is None:
        fail(f"{path}: no NETS section, so used and free spares cannot be told apart")
    if "NETS" not in done:
        fail(f"{path}: no END NETS")
    if net_count != net_header:
        fail(f"{path}: {net_count} nets read, the NETS header gives {net_header}")
    return units, rows, components, blockages, net_count, spare_nets


def read_fab_registers(path):
    registers = []
    header = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != CHAIN_HEADER:
                    fail(f"{path}:{number}: unexpected header, expected {' '.join(CHAIN_HEADER)}")
                header = fields
                continue
            if len(fields) != len(CHAIN_HEADER):
                fail(f"{path}:{number}: unparsed line")
            if fields[2] == "clk_fab" and not fields[5].startswith("spare_"):
                registers.append(fields[5])
    if header is None:
        fail(f"{path}: no header")
    if not registers:
        fail(f"{path}: no clk_fab register")
    return registers


class Nearest:
    """Manhattan distance from a point to the nearest of a fixed set of targets."""

    def __init__(self, targets):
        self.targets = targets
        self.candidates = {}

    def distance(self, x, y):
        key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
        candidates = self.candidates.get(key)

        # Keep the targets that can be nearest to some point of the bucket
        # Every point lies within BUCKET_UM of the bucket's centre, so no
        # target more than twice that beyond the centre's nearest can win.
        if candidates is None:
            centre_x = (key[0] + 0.5) * BUCKET_UM
            centre_y = (key[1] + 0.5) * BUCKET_UM
            reach = [abs(centre_x - tx) + abs(centre_y - ty) for tx, ty in self.targets]
            limit = min(reach) + 2 * BUCKET_UM + 1e-6
            candidates = [target for target, length in zip(self.targets, reach) if length <= limit]
            self.candidates[key] = candidates
        return min(abs(x - tx) + abs(y - ty) for tx, ty in candidates)


def spare_state(spare, pins, nets):
    """Return "used" or "free" for a spare from the nets on its pins, and stop on a spare that is neither."""
    tie = f"spare_{spare.column}_{spare.row}_low"
    if not pins:
        fail(f"no signal pins in the LEF view of {spare.master} (spare {spare.name})")
    on = {pin: nets.get((spare.name, pin)) for pin in pins}
    inputs = [pin for pin, direction in sorted(pins.items()) if direction == "INPUT"]
    outputs = [pin for pin, direction in sorted(pins.items()) if direction == "OUTPUT"]
    open_inputs = [pin for pin in inputs if on[pin] is None]
    if open_inputs:
        fail(f"spare {spare.name} has {', '.join(open_inputs)} on no net, so it is neither used nor free")
    if spare.kind.endswith("_flop"):
        if "D" not in inputs:
            fail(f"spare flop {spare.name} ({spare.master}) has no input D")
        return "free" if on["D"] == tie else "used"
    if spare.kind == "gate":
        for pin in ("CLK", "ENA", "GCLK"):
            if pin not in pins:
                fail(f"spare clock gate {spare.name} ({spare.master}) has no pin {pin}")
        if on["GCLK"] is not None or on["CLK"] != tie or on["ENA"] != tie:
            return "used"
    elif len(outputs) != 1:
        fail(f"spare {spare.name} ({spare.master}) has {len(outputs)} outputs, expected one")
    elif on[outputs[0]] is not None:
        return "used"

    # Take an open output as free only with every input still on the tie
    # A spare whose output net was dropped but whose inputs were wired is a
    # broken change, not a free spare.
    off = [f"{pin} on {on[pin]}" for pin in inputs if on[pin] != tie]
    if off:
        fail(f"spare {spare.name} has its output on no net but {', '.join(off)}, off the tie {tie}, "
             f"so it is neither used nor free")
    return "free"


def masters_text(counter):
    if len(counter) == 1:
        return f"``{next(iter(counter))}``"
    return ", ".join(f"``{master}`` ({count})" for master, count in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cell table of a placed or routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--config", required=True, help="flow settings that hold spare(...)")
    parser.add_argument("--chains", required=True, help="scan chain listing, for the clk_fab registers")
    parser.add_argument("--run", required=True, help="run name for the table's title line")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    if not args.run.strip():
        fail("--run is empty, give the run's name")

    # Read the settings and the set-up
    plan = read_spare_plan(args.config)
    try:
        setup = json.loads(read_text(args.setup))
    except ValueError as error:
        fail(f"{args.setup}: unreadable JSON ({error})")
    try:
        lefs = setup["cell_lefs"] + setup["macro_lefs"]
        typical = setup["lib"]["typical"]
        corner = setup["corners"]["typical"]
        row_height = float(setup["row_height"])
        site_width = float(setup["site_width"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{args.setup}: missing or malformed entry {error}")
    logic_kinds = [kind for kind, _, _ in plan["logic"]]
    flop_kinds = [f"{domain}_flop" for domain in plan["flops"]]
    kinds = logic_kinds + ["gate"] + flop_kinds
    say(f"spare plan: {plan['pitch']} um pitch, kinds {' '.join(kinds)}")
    fab_registers = read_fab_registers(args.chains)
    say(f"{len(fab_registers)} clk_fab registers read from {args.chains}")

    sizes, pins = read_sizes(lefs)
    say(f"{len(sizes)} cell and macro sizes read from {len(lefs)} LEF files")

    say(f"reading {args.def_path}")
    units, rows, components, blockages, net_count, spare_nets = read_def(args.def_path)
    say(f"{len(components)} components, {len(rows)} rows, {len(blockages)} hard placement blockages, "
        f"{net_count} nets, {len(spare_nets)} spare pins on nets")

    # Derive the core outline from the rows
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + (row[2] - 1) * row[4] + round(site_width * units) for row in rows)
    core_y1 = max(row[1] + (row[3] - 1) * row[5] + round(row_height * units) for row in rows)

    # Sort the components
    # Sizes are checked for every master, because the logic area and the
    # cell centres need them all.
    spares = []
    ties = []
    logic = []
    macros = []
    unplaced_logic = 0
    for name, master, status, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master} (component {name})")
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        centre_x = x / units + width / 2
        centre_y = y / units + height / 2
        record = Placed(name, master, status, centre_x, centre_y, width * height)
        spare = SPARE.match(name)
        if spare:
            column, row, suffix = int(spare.group(1)), int(spare.group(2)), spare.group(3)
            if suffix == "tielo":
                kind = "tie"
            elif suffix == "gate":
                kind = "gate"
            else:
                indexed = re.fullmatch(r"(\w+?)_(\d+)", suffix)
                kind = indexed.group(1) if indexed else None
                if kind not in logic_kinds and kind not in flop_kinds:
                    fail(f"spare {name} names no kind of the plan")
            if status not in ("PLACED", "FIXED"):
                fail(f"spare {name} is {status}, not PLACED or FIXED")
            (ties if kind == "tie" else spares).append(Spare(kind, column, row, *record))
        elif PHYSICAL.match(master) or MACRO.match(master):
            if MACRO.match(master):
                macros.append((x, y, round(width * units), round(height * units)))
        elif status == "UNPLACED":
            unplaced_logic += 1
        else:
            logic.append(record)
    if not spares:
        fail(f"{args.def_path} holds no spare cells (no component named spare_<column>_<row>_<kind>)")
    present = Counter(spare.kind for spare in spares)
    for kind in logic_kinds + ["gate"] + [f"{domain}_flop" for domain, count in plan["flops"].items() if count]:
        if not present[kind]:
            fail(f"no spare of kind {kind} in {args.def_path}")
    if not logic:
        fail(f"{args.def_path} holds no placed logic cells")
    say(f"{len(spares)} spares and {len(ties)} ties, {len(logic)} placed logic cells"
        + (f", {unplaced_logic} unplaced left out" if unplaced_logic else ""))

    # Tell used spares from free ones by their nets
    for tie in ties:
        tie_net = f"spare_{tie.column}_{tie.row}_low"
        outputs = [pin for pin, direction in pins[tie.master].items() if direction == "OUTPUT"]
        if len(outputs) != 1 or spare_nets.get((tie.name, outputs[0])) != tie_net:
            fail(f"tie {tie.name} does not drive its cluster's tie net {tie_net}")
    state = {spare.name: spare_state(spare, pins[spare.master], spare_nets) for spare in spares}
    used = [spare for spare in spares if state[spare.name] == "used"]
    free = [spare for spare in spares if state[spare.name] == "free"]
    used_clusters = Counter((spare.column, spare.row) for spare in used)
    say(f"{len(used)} used and {len(free)} free spares"
        + (f", the used ones in {len(used_clusters)} clusters" if used else ""))
    for kind in kinds:
        taken = sum(1 for spare in used if spare.kind == kind)
        if taken:
            say(f"  {kind}: {taken} used, {present[kind] - taken} free")

    # Place the clusters on the grid
    pitch = round(plan["pitch"] * units)
    columns = (core_x1 - core_x0 - pitch // 2) // pitch + 1
    grid_rows = (core_y1 - core_y0 - pitch // 2) // pitch + 1
    cluster_cells = Counter()
    clusters = set()
    drift = (0.0, "")
    for spare in spares + ties:
        if spare.column >= columns or spare.row >= grid_rows:
            fail(f"spare {spare.name} lies outside the grid of {columns} x {grid_rows} points "
                 f"at a {plan['pitch']} um pitch")
        clusters.add((spare.column, spare.row))
        if spare.kind != "tie":
            cluster_cells[(spare.column, spare.row)] += 1
        point_x = (core_x0 + pitch // 2 + spare.column * pitch) / units
        point_y = (core_y0 + pitch // 2 + spare.row * pitch) / units
        offset = abs(spare.x - point_x) + abs(spare.y - point_y)
        if offset > drift[0]:
            drift = (offset, spare.name)

    # Explain the points without a cluster
    halo = round(plan["halo"] * units)
    keep_out = [(x - halo, y - halo, x + width + halo, y + height + halo) for x, y, width, height in macros]
    keep_out += blockages
    empty = [(column, row) for row in range(grid_rows) for column in range(columns) if (column, row) not in clusters]
    unexplained = []
    for column, row in empty:
        x = core_x0 + pitch // 2 + column * pitch
        y = core_y0 + pitch // 2 + row * pitch
        if not any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in keep_out):
            unexplained.append((column, row))
    say(f"{len(clusters)} clusters on a grid of {columns} x {grid_rows} points, "
        f"{len(empty)} empty, {len(unexplained)} of them clear of macros and blockages")

    # Read the leakage of the spare masters
    masters = {spare.master for spare in spares + ties}
    by_flavour = defaultdict(set)
    for master in masters:
        flavour = FLAVOUR.search(master)
        if not flavour or flavour.group(1) not in typical:
            fail(f"no typical Liberty for the threshold flavour of {master}")
        by_flavour[flavour.group(1)].add(master)
    leakage = {}
    for flavour, names in sorted(by_flavour.items()):
        say(f"reading leakage of {len(names)} master{'s' if len(names) > 1 else ''} from the typical {flavour} Liberty")
        leakage.update(read_leakage(typical[flavour], names))

    # Measure the distances to the nearest spare of each kind
    positions = {placed.name: (placed.x, placed.y) for placed in logic}
    fab_points = []
    for name in fab_registers:
        if name not in positions:
            fail(f"clk_fab register {name} of {args.chains} is not a placed logic cell of {args.def_path}")
        fab_points.append((name, positions[name]))
    logic_points = list(positions.items())
    distances = {}
    for kind in kinds:
        targets = [(spare.x, spare.y) for spare in free if spare.kind == kind]
        if not targets:
            continue
        nearest = Nearest(targets)
        sources = fab_points if kind == "fab_flop" else logic_points
        total = 0.0
        worst = (-1.0, "", 0.0, 0.0)
        for name, (x, y) in sources:
            length = nearest.distance(x, y)
            total += length
            if length > worst[0]:
                worst = (length, name, x, y)
        distances[kind] = (len(sources), total / len(sources), worst)
    say("distances to the free spares measured")

    # Write the spares by kind
    def item(text):
        return f"     - {text}".rstrip()

    logic_area = sum(placed.area for placed in logic)
    lines = [f".. Generated by flow/spare_table.py from {args.def_path} (run {args.run}); do not edit", ""]
    lines += ["Spares by kind", "~~~~~~~~~~~~~~", "",
              f"The spares of run {args.run} are listed by the kind that their names give. Leakage is the "
              f"state-independent figure of the typical Liberty ({corner['voltage']} V, {corner['temperature']} °C).", "",
              "A logic spare is used once its output (``Y``, or ``H`` of a ``TIEHIx1``) is on a net, a spare flop once "
              "its ``D`` is off its cluster's tie net, and the clock gate once its ``GCLK`` is on a net or its ``CLK`` "
              "or ``ENA`` is off the tie. A free spare has its output on no net and its inputs on the tie, a free flop "
              "its ``D`` on the tie. A spare in any other state stops the table.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - kind", item("masters"), item("cells"), item("used"), item("free"), item("area (um2)"),
              item("leakage (nW)")]
    spare_area = 0.0
    spare_leakage = 0.0
    for kind in kinds:
        members = [spare for spare in spares if spare.kind == kind]
        area = sum(spare.area for spare in members)
        power = sum(leakage[spare.master] for spare in members)
        spare_area += area
        spare_leakage += power
        found = Counter(spare.master for spare in members)
        taken = sum(1 for spare in members if state[spare.name] == "used")
        lines += [f"   * - {kind}", item(masters_text(found) if found else "none"), item(f"{len(members):,}"),
                  item(f"{taken:,}"), item(f"{len(members) - taken:,}"), item(f"{area:.2f}"), item(f"{power:.1f}")]
    lines += ["   * - total", item(""), item(f"{len(spares):,}"), item(f"{len(used):,}"), item(f"{len(free):,}"),
              item(f"{spare_area:.2f}"), item(f"{spare_leakage:.1f}")]

    lines += ["", f"Distances are Manhattan, between cell centres, from every placed logic cell ({len(logic):,}) to the "
              f"nearest spare of the kind. The fab_flop spares are measured from the {len(fab_registers)} clk_fab "
              f"registers of the scan chain listing, spares left out.", "",
              (f"Only free spares are measured, and the {len(used):,} used spares of run {args.run} are left out."
               if used else f"Only free spares are measured, and every spare of run {args.run} is free."), "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - kind", item("measured from"), item("mean (um)"), item("worst (um)"), item("worst cell"),
              item("at x, y (um)")]
    for kind in kinds:
        if kind not in distances:
            lines += [f"   * - {kind}", item("none free" if present[kind] else "none placed"), item(""), item(""),
                      item(""), item("")]
            continue
        count, mean, (length, name, x, y) = distances[kind]
        origin = "clk_fab registers" if kind == "fab_flop" else "logic cells"
        lines += [f"   * - {kind}", item(origin), item(f"{mean:.1f}"), item(f"{length:.1f}"),
                  item(f"``{name}``"), item(f"{x:.2f}, {y:.2f}")]

    # Write the map of the clusters
    fab_clusters = {(spare.column, spare.row) for spare in spares if spare.kind == "fab_flop"}
    fab_text = ""
    if fab_clusters:
        fab_text = f" The {len(fab_clusters)} clusters near the clk_fab registers also hold the fab_flop spares."
    lines += ["", "Spares by region", "~~~~~~~~~~~~~~~~", "",
              f"Each cluster stands on a point of a {plan['pitch']:g} um grid over the core, the first at "
              f"({(core_x0 + pitch // 2) / units:.2f}, {(core_y0 + pitch // 2) / units:.2f}) um, or up to half a "
              f"pitch from a point that falls on a macro, its halo or a blockage. The map gives the "
              f"spare cells of each cluster, ties left out, with north at the top. A dash marks a point without a "
              f"cluster.{fab_text}", "", "::", ""]
    width = max(5, len(str(max(cluster_cells.values()))) + 2)
    lines.append("   row " + "".join(f"{column:>{width}}" for column in range(columns)) + f"{'total':>8}")
    for row in reversed(range(grid_rows)):
        counts = [cluster_cells.get((column, row)) for column in range(columns)]
        text = "".join(f"{count if count is not None else '-':>{width}}" for count in counts)
        lines.append(f"   {row:>3} {text}{sum(count or 0 for count in counts):>8}")
    lines.append(f"   {'total':<{4 + width * columns}}{len(spares):>8}")
    lines.append("")
    if unexplained:
        points = ", ".join(f"({column}, {row})" for column, row in unexplained)
        lines += [f"The points without a cluster at (column, row) {points} lie clear of the macros, their "
                  f"{plan['halo']} um halo and the hard placement blockages.", ""]
    else:
        lines += [f"Every point without a cluster lies over a macro, its {plan['halo']} um halo or a hard "
                  f"placement blockage, more than half a pitch from clear rows.", ""]

    # Write the used spares by cluster
    lines += ["Used spares", "~~~~~~~~~~~", ""]
    if not used:
        lines += [f"No spare of run {args.run} is used, so the {len(clusters)} clusters hold only free spares.", ""]
    else:
        lines += [f"The map gives the used spares of each cluster on the grid above, ties left out. A dot marks a "
                  f"cluster whose spares are all free, and a dash a point without a cluster.", "", "::", ""]
        lines.append("   row " + "".join(f"{column:>{width}}" for column in range(columns)) + f"{'total':>8}")
        for row in reversed(range(grid_rows)):
            marks = []
            for column in range(columns):
                point = (column, row)
                marks.append(used_clusters[point] if used_clusters[point] else "." if point in clusters else "-")
            text = "".join(f"{mark:>{width}}" for mark in marks)
            lines.append(f"   {row:>3} {text}{sum(used_clusters[(column, row)] for column in range(columns)):>8}")
        lines.append(f"   {'total':<{4 + width * columns}}{len(used):>8}")
        lines += ["", f"The {len(used_clusters)} clusters that hold used spares are listed by column and row, with "
                  f"the kinds of their used spares.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - cluster", item("used"), item("free"), item("used kinds")]
        for point in sorted(used_clusters):
            taken = Counter(spare.kind for spare in used if (spare.column, spare.row) == point)
            kinds_text = ", ".join(f"{kind} ({taken[kind]})" if taken[kind] > 1 else kind
                                   for kind in kinds if taken[kind])
            lines += [f"   * - ({point[0]}, {point[1]})", item(f"{used_clusters[point]}"),
                      item(f"{cluster_cells[point] - used_clusters[point]}"), item(kinds_text)]
        lines.append("")

    # Write the summary
    tie_area = sum(tie.area for tie in ties)
    tie_masters = Counter(tie.master for tie in ties)
    untied = len(clusters - {(tie.column, tie.row) for tie in ties})
    lines += ["Summary", "~~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - item", item("value"),
              "   * - clusters", item(f"{len(clusters)} of {columns * grid_rows} grid points"),
              "   * - spare cells", item(f"{len(spares):,}"),
              "   * - used spares", item(f"{len(used):,} in {len(used_clusters)} clusters" if used else "none"),
              "   * - free spares", item(f"{len(free):,}"),
              "   * - ties", item(f"{len(ties)} ({masters_text(tie_masters) if ties else 'none'}, "
                                  f"{tie_area:.2f} um2)"),
              "   * - spare area", item(f"{spare_area:.2f} um2, {100 * spare_area / logic_area:.2f}% of the logic "
                                        f"cells' {logic_area:,.2f} um2"),
              "   * - spare cells against logic cells", item(f"{100 * len(spares) / len(logic):.2f}% of {len(logic):,}"),
              "   * - spare leakage", item(f"{spare_leakage:.1f} nW"),
              "   * - farthest spare from its grid point", item(f"{drift[0]:.2f} um (``{drift[1]}``)")]
    if untied:
        lines += ["   * - clusters without a tie", item(f"{untied}")]
    lines.append("")

    try:
        with open(args.out, "w", encoding="utf-8") as text:
            text.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")
    say(f"written {args.out}")


if __name__ == "__main__":
    main()
