#!/usr/bin/env python3
# Register table by unit

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
ENABLE_KINDS = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
PLAIN_KINDS = {"$dff", "$sdff", "$adff", "$aldff", "$dffsr"}
CLASSES = ("gated", "free+enable", "free")
NETLIST_FLOP = re.compile(r"^\s*((?:ASYNC_)?S?DF\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
COVER_LINE = re.compile(r"^C '(.*)' (\d+)$")
BENCH_CYCLES = re.compile(r"^dru_tb: (\d+) pixel cycles, (\d+) fabric cycles$")
ASSIGN = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\{[^}]*\}|[A-Za-z_]\w*"
                    r"(?:\s*\[(?:[^\[\]]|\[[^\[\]]*\])*\])*(?:\.\w+(?:\s*\[(?:[^\[\]]|\[[^\[\]]*\])*\])*)*)\s*<=")


def fail(text):
    print(f"register-table: FAIL {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"register-table: {text}", flush=True)


def run(command, log_path, timeout):
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            fail(f"no {command[0]} on PATH")


def unit_of(name):
    """Return the unit of a hierarchical name: the instance below dru, or below u_labeler."""
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    if not parts:
        return "dru"
    if parts[0] == "u_labeler":
        for depth in range(1, len(parts)):
            if parts[depth].startswith("u_"):
                return ".".join(parts[:depth + 1])
    return parts[0]


# Yosys structure
def read_structure(args, sources, work):
    stub = os.path.join(work, "src", "gate_cell.sv")
    with open(stub, "w", encoding="utf-8") as text:
        text.write(f"(* blackbox *)\nmodule {GATE_CELL} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    blackboxes = " ".join(f"--blackboxed-module {os.path.basename(path)[:-2]}" for path in args.models)
    blackboxes += f" --blackboxed-module {GATE_CELL}"
    netlist_json = os.path.join(work, "registers.json")

    # Assertions are left out because slang names a labelled assertion in a
    # loop once for every pass, which Yosys refuses as a duplicate cell.
    script = os.path.join(work, "register_table.ys")
    with open(script, "w", encoding="utf-8") as text:
        text.write(f"read_slang -j {args.threads} --ignore-assertions --no-implicit-memories {blackboxes} "
                   f"--top {args.top} {' '.join(sources)} {stub} {' '.join(args.models)}\n"
                   f"hierarchy -top {args.top}\nproc\nflatten\nopt_expr\nopt_clean\nopt_dff\nopt_merge\nopt_clean\n"
                   f"stat\nwrite_json {netlist_json}\n")
    say(f"reading the RTL with Yosys, see {work}/yosys.log")
    if run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-s", script],
           os.path.join(work, "yosys.out"), args.timeout) != 0 or not os.path.isfile(netlist_json):
        fail(f"Yosys failed, see {work}/yosys.log")
    with open(netlist_json, encoding="utf-8") as text:
        design = json.load(text)
    if args.top not in design["modules"]:
        fail(f"no module {args.top} in {netlist_json}")
    return design["modules"][args.top]


def width(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def collect_flops(module, sources):
    """Return one record per register bit, the gate cells and the macro instances."""
    cells = module["cells"]
    driver = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                driver[bit] = ("port", port)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = (cell["type"], name)

    # Follow a clock back to its port through gates and buffers
    def trace(bit, gates):
        for _ in range(64):
            kind, name = driver.get(bit, ("undriven", ""))
            if kind == "port":
                return name, gates
            if kind == GATE_CELL:
                gates.append(name)
                bit = cells[name]["connections"]["CLK"][0]
            elif kind in ("$buf", "$pos"):
                bit = cells[name]["connections"]["A"][0]
            else:
                return None, gates
        return None, gates

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0) == 0:
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append(name)

    known = {os.path.basename(path) for path in sources}
    bits = []
    for name, cell in cells.items():
        kind = cell["type"]
        if not kind.startswith("$") or kind in ("$buf", "$pos"):
            continue
        if "dff" not in kind and "latch" not in kind and kind != "$ff":
            continue
        if kind not in ENABLE_KINDS and kind not in PLAIN_KINDS:
            fail(f"register {name} is of the unclassified kind {kind}")
        source = cell["attributes"].get("src", "")
        found = re.match(r"^(.*?):(\d+)\.\d+", source)
        if not found or os.path.basename(found.group(1)) not in known:
            fail(f"register {name} has no source line in the design files ({source or 'none'})")
        clock, gates = trace(cell["connections"]["CLK"][0], [])
        if clock is None:
            fail(f"the clock of register {name} comes from neither a port nor a clock gate")
        if gates:
            klass = "gated"
        else:
            klass = "free+enable" if kind in ENABLE_KINDS else "free"
        enables = cell["connections"].get("EN", [None])
        for bit in cell["connections"]["Q"][:width(cell["parameters"]["WIDTH"])]:
            bits.append({"cell": name, "kind": kind, "class": klass, "clock": clock, "enable": enables[0],
                         "gate": gates[0] if gates else None, "file": os.path.basename(found.group(1)),
                         "line": int(found.group(2)), "names": sorted(names.get(bit, []))})
    gate_cells = [name for name, cell in cells.items() if cell["type"] == GATE_CELL]
    macros = {}
    for cell in cells.values():
        if cell["type"].startswith("fake"):
            macros[cell["type"]] = macros.get(cell["type"], 0) + 1
    return bits, gate_cells, macros


# RTL blocks and their assignments
class Sources:
    def __init__(self, folder):
        self.folder = folder
        self.lines = {}
        self.blocks = {}

    def text(self, file):
        if file not in self.lines:
            with open(os.path.join(self.folder, file), encoding="utf-8") as text:
                self.lines[file] = [re.sub(r"//.*", "", line) for line in text.read().split("\n")]
        return self.lines[file]

    def extent(self, lines, start):
        """Return the last line (1-based) of the statement that starts on line start."""
        depth = 0
        for index in range(start - 1, len(lines)):
            code = lines[index]
            if index == start - 1:
                while re.search(r"\([^()]*\)", code):
                    code = re.sub(r"\([^()]*\)", "", code)
            for token in re.findall(r"\bbegin\b|\bend\b|;", code):
                if token == "begin":
                    depth += 1
                elif token == "end":
                    depth -= 1
                    if depth == 0:
                        return index + 1
                elif depth == 0:
                    return index + 1
        return len(lines)

    def block(self, file, line):
        """Return the assigned names of an always block by line, and its for loops."""
        key = (file, line)
        if key not in self.blocks:
            lines = self.text(file)
            if not re.match(r"\s*always", lines[line - 1]):
                self.blocks[key] = None
                return None
            last = self.extent(lines, line)
            assigned = {}
            loops = []
            for number in range(line, last + 1):
                code = lines[number - 1]
                if re.search(r"\bfor\s*\(", code):
                    loops.append((number, self.extent(lines, number)))
                for target in ASSIGN.findall(code):
                    if target[0] == "{":
                        for name in re.findall(r"[A-Za-z_]\w*", target):
                            assigned.setdefault(name, []).append((number, False))
                    else:
                        name = re.match(r"\w+", target).group(0)
                        indexed = target[len(name):].lstrip().startswith("[")
                        assigned.setdefault(name, []).append((number, indexed))
            self.blocks[key] = (last, assigned, loops)
        return self.blocks[key]


# Verilator line coverage
def read_coverage(path, known):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    points = {}
    with open(path, encoding="latin-1") as text:
        lines = text.read().split("\n")
    if not lines or lines[0].strip() != "# SystemC::Coverage-3":
        fail(f"{path} does not start with the coverage header")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        found = COVER_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line")
        fields = {}
        for field in found.group(1).split("\x01")[1:]:
            key, _, value = field.partition("\x02")
            fields[key] = value
        if not all(key in fields for key in ("f", "l", "t", "o", "h")) or not fields["l"].isdigit():
            fail(f"{path}:{number}: a point without file, line, type or scope")
        file = os.path.basename(fields["f"])
        if file not in known or fields["t"] not in ("line", "branch"):
            continue
        span = None
        if "S" in fields:
            span = []
            for part in fields["S"].split(","):
                found_span = re.match(r"^(\d+)(?:-(\d+))?$", part)
                if not found_span:
                    fail(f"{path}:{number}: unparsed span {fields['S']}")
                span.append((int(found_span.group(1)), int(found_span.group(2) or found_span.group(1))))
        scope = re.sub(r"^dru_tb\.dut\.?", "", fields["h"])
        points.setdefault(file, {}).setdefault(scope, []).append(
            {"line": int(fields["l"]), "kind": fields["o"], "span": span, "count": int(found.group(2))})
    return points


def covers(span, line):
    return span is not None and any(first <= line <= last for first, last in span)


def size(span):
    return sum(last - first + 1 for first, last in span)


def scope_pattern(scope):
    return re.compile("^" + "".join("[^.]*" if char == "*" else re.escape(char) for char in scope)
                      + (r"(\.|$)" if scope else ""))


class Rates:
    """Load rates of register groups from the coverage points of their file and scope."""

    def __init__(self, points, sources, cycles):
        self.points = points
        self.sources = sources
        self.cycles = cycles

    def scope(self, file, register):
        owner = register.rsplit(".", 1)[0] if "." in register else ""
        best = None
        for scope in self.points.get(file, {}):
            if scope_pattern(scope).match(owner) and (best is None or len(scope) > len(best)):
                best = scope
        return best

    def at(self, file, scope, line, start=False):
        chosen = None
        for point in self.points[file][scope]:
            span = point["span"]
            if start:
                if point["line"] == line and point["kind"] == "block" and span and span[0][0] == line:
                    chosen = point
            elif covers(span, line):
                if chosen is None or size(span) < size(chosen["span"]):
                    chosen = point
        # A block inside a generate loop can carry the loop's earlier lines in its span
        if start and chosen is None:
            for point in self.points[file][scope]:
                if point["line"] == line and point["kind"] == "block" and covers(point["span"], line):
                    chosen = point
        return chosen

    def parent(self, file, scope, line):
        chosen = None
        for point in self.points[file][scope]:
            span = point["span"]
            if covers(span, line) and point["line"] != line:
                if chosen is None or size(span) < size(chosen["span"]):
                    chosen = point
        return chosen

    def free(self, file, line, register, words):
        """Return (rate, note) for a register with an enable on a free clock, or (None, reason).

        A statement that writes one word of an array or one bit of a vector
        loads 1/words of the group, so the rate is the mean over its bits.
        """
        scope = self.scope(file, register)
        if scope is None:
            return None, "no coverage scope"
        block = self.sources.block(file, line)
        if block is None:
            return None, "the source line is no always block"
        _, assigned, loops = block
        base = register.rsplit(".", 1)[-1]
        statements = assigned.get(base)
        if not statements:
            return None, f"no assignment to {base} found"
        head = self.at(file, scope, line, start=True)
        if head is None or head["count"] == 0:
            return None, "no count for the always block"
        loads = 0.0
        whole = 0.0
        used = set()
        for number, indexed in statements:
            point = self.at(file, scope, number)
            if point is None:
                return None, f"no coverage point for line {number}"
            if (id(point), indexed) in used:
                continue
            used.add((id(point), indexed))
            trips = 1.0
            if not indexed:
                for first, last in loops:
                    if first <= number <= last:
                        body = self.at(file, scope, first, start=True)
                        outer = self.parent(file, scope, first)
                        if body is None or outer is None or outer["count"] == 0:
                            return None, f"no trip count for the loop on line {first}"
                        trips *= body["count"] / outer["count"]
            share = 1.0 / words if indexed and words > 1 else 1.0
            loads += point["count"] * share / trips
            whole += point["count"] / trips
        rate = min(1.0, loads / head["count"])
        notes = []
        if any(indexed for _, indexed in statements) and words > 1:
            notes.append(f"mean of {words} words, {whole / head['count']:.4f} words loaded a cycle")
        elif any(indexed for _, indexed in statements):
            notes.append("one enable for every word")
        if len(used) > 1:
            notes.append(f"sum of {len(used)} statements")
        if "*" in scope:
            notes.append(f"pooled over {scope}")
        return rate, ", ".join(notes)

    def gated(self, file, line, register, gates, clock):
        """Return (rate, note) from the edges of a gated block against the edges of its clock."""
        scope = self.scope(file, register)
        if scope is None:
            return None, "no coverage scope"
        head = self.at(file, scope, line, start=True)
        if head is None:
            return None, "no count for the always block"
        if not gates:
            return None, "no gate"
        rate = head["count"] / (len(gates) * self.cycles[clock])
        notes = [f"mean of {len(gates)} gates"] if len(gates) > 1 else []
        if "*" in scope:
            notes.append(f"pooled over {scope}")
        return min(1.0, rate), ", ".join(notes)


def rate_text(rate):
    if rate == 0 or rate >= 0.001:
        return f"{rate:.4f}"
    return f"{rate:.1e}"


def write_table(path, title, header, rows):
    with open(path, "a", encoding="utf-8") as text:
        text.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        for values in [header] + rows:
            text.write("   * - " + "\n     - ".join(values) + "\n")
        text.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the register bits by unit and clock kind, with load rates on a bench case.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="behavioral models of the macros")
    parser.add_argument("--kit-model", required=True, help="sequential cell models of the kit, for the bench")
    parser.add_argument("--builder", required=True, help="Verilator command that builds the bench, without files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="synthesized netlist to compare the flop count with")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--cutoff", type=int, default=64, help="bits from which a group gets a row")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage", help="coverage file of an earlier run, instead of building and running the bench")
    args = parser.parse_args()

    # Inputs
    if not os.path.isfile(args.design):
        fail(f"missing {args.design}")
    with open(args.design, encoding="utf-8") as text:
        design = json.load(text)
    args.top = design["top"]
    for path in design["files"] + design["bench"]["files"] + args.models + [args.kit_model]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if len({os.path.basename(path) for path in design["files"]}) != len(design["files"]):
        fail("two design files share a name")

    # Copy the RTL once, so that Yosys, the bench and the line mapping read the
    # same text. An earlier coverage file goes with the copy of its own run.
    work = args.work
    source_dir = os.path.join(work, "src")
    sources = [os.path.join(source_dir, os.path.basename(path)) for path in design["files"]]
    if args.coverage:
        for path in sources:
            if not os.path.isfile(path):
                fail(f"missing {path} of the run that wrote {args.coverage}")
        say(f"reading the design files of the earlier run in {source_dir}")
    else:
        shutil.rmtree(source_dir, ignore_errors=True)
        os.makedirs(source_dir)
        for path, copy in zip(design["files"], sources):
            shutil.copyfile(path, copy)
        say(f"copied {len(sources)} design files into {source_dir}")

    module = read_structure(args, sources, work)
    bits, gate_cells, macros = collect_flops(module, sources)
    say(f"{len(bits):,} register bits, {len(gate_cells)} clock gates, {sum(macros.values())} macros (left out)")

    # Build and run the bench with line coverage
    if args.coverage:
        coverage = args.coverage
        bench_log = None
        say(f"reading the coverage of an earlier run, {coverage}")
    else:
        objects = os.path.join(work, "bench")
        shutil.rmtree(objects, ignore_errors=True)
        builder = shlex.split(args.builder)
        if "--coverage-line" not in builder and "--coverage" not in builder:
            builder.append("--coverage-line")
        command = builder + ["-Mdir", objects, "-o", "dru_tb"] + sources + args.models + [args.kit_model] + design["bench"]["files"]
        say(f"building the bench with line coverage in {objects}")
        if run(command, os.path.join(work, "build.log"), args.timeout) != 0:
            fail(f"the bench build failed, see {work}/build.log")
        coverage = os.path.join(work, "coverage.dat")
        if os.path.exists(coverage):
            os.remove(coverage)
        bench_log = os.path.join(work, f"{args.case}.log")
        say(f"running +case={args.case}")
        code = run([os.path.join(objects, "dru_tb"), f"+case={args.case}", f"+verilator+coverage+file+{coverage}"],
                   bench_log, args.timeout)
        with open(bench_log, encoding="utf-8", errors="replace") as text:
            verdicts = [line.strip() for line in text if line.startswith("BENCH ")]
        if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
            fail(f"+case={args.case} did not end with BENCH PASS, see {bench_log}")

    known = {os.path.basename(path) for path in sources}
    points = read_coverage(coverage, known)
    if not any(point["count"] for scopes in points.values() for entries in scopes.values() for point in entries):
        fail(f"{coverage} holds no counts for the design files")

    # Clock edges: the usual count of the always blocks on each free clock
    sources_text = Sources(source_dir)
    probe = Rates(points, sources_text, {})
    heads = {}
    for bit in bits:
        if bit["gate"] is None:
            scope = next((probe.scope(bit["file"], name) for name in bit["names"]
                          if probe.scope(bit["file"], name) is not None), None)
            if scope is not None and "*" not in scope:
                head = probe.at(bit["file"], scope, bit["line"], start=True)
                if head is not None:
                    heads.setdefault(bit["clock"], {})[(bit["file"], scope, bit["line"])] = head["count"]
    cycles = {}
    for clock, counts in heads.items():
        values = list(counts.values())
        cycles[clock] = max(set(values), key=values.count)
        say(f"{clock}: {cycles[clock]:,} edges, the count of {values.count(cycles[clock])} of {len(values)} always blocks")
    if bench_log:
        with open(bench_log, encoding="utf-8", errors="replace") as text:
            found = [BENCH_CYCLES.match(line.strip()) for line in text]
        found = [match for match in found if match]
        if found:
            say(f"the bench counted {int(found[-1].group(1)):,} pixel and {int(found[-1].group(2)):,} fabric cycles")
    rates = Rates(points, sources_text, cycles)

    # Groups by folded name, always block and class
    gates_of = {}
    for bit in bits:
        if bit["gate"]:
            gates_of.setdefault((bit["file"], bit["line"]), {}).setdefault(bit["gate"], set()).update(bit["names"])
    groups = {}
    for bit in bits:
        block = sources_text.block(bit["file"], bit["line"])
        register = None
        if block:
            # Ports give a register the names of the nets around it, so take
            # the name in an instance of the module that assigns it
            assigned = [name for name in bit["names"] if name.rsplit(".", 1)[-1] in block[1]]
            owned = [name for name in assigned if probe.scope(bit["file"], name) is not None]
            if owned or assigned:
                register = max(owned or assigned, key=lambda name: (name.count("."), -name.count("["), name))
        if register is None:
            register = min(bit["names"], key=lambda name: (name.count("["), name)) if bit["names"] else bit["cell"]
        folded = re.sub(r"\[\d+\]", "[*]", register)
        key = (folded, bit["file"], bit["line"], bit["class"])
        group = groups.setdefault(key, {"register": folded, "unit": unit_of(register), "bits": 0, "class": bit["class"],
                                        "clock": bit["clock"], "file": bit["file"], "line": bit["line"],
                                        "sample": register, "gates": set(), "kinds": set(), "enables": set()})
        group["bits"] += 1
        group["enables"].add(bit["enable"])
        group["kinds"].add(bit["kind"])
        if bit["gate"]:
            group["gates"].add(bit["gate"])

    # Load rates
    for group in groups.values():
        if group["class"] == "free":
            group["rate"], group["note"] = 1.0, "every cycle"
        elif group["class"] == "free+enable":
            group["rate"], group["note"] = rates.free(group["file"], group["line"], group["sample"], len(group["enables"]))
        else:
            scope = rates.scope(group["file"], group["sample"])
            pattern = scope_pattern(scope) if scope is not None else None
            gates = set()
            for gate, names in gates_of.get((group["file"], group["line"]), {}).items():
                owners = {name.rsplit(".", 1)[0] if "." in name else "" for name in names}
                if pattern and any(pattern.match(owner) for owner in owners):
                    gates.add(gate)
            group["rate"], group["note"] = rates.gated(group["file"], group["line"], group["sample"], gates, group["clock"])

    # Units
    units = {}
    for group in groups.values():
        unit = units.setdefault(group["unit"], {"gated": 0, "free+enable": 0, "free": 0, "gates": set()})
        unit[group["class"]] += group["bits"]
        unit["gates"] |= group["gates"]
    netlist_units = None
    if args.netlist and os.path.isfile(args.netlist):
        with open(args.netlist, encoding="utf-8", errors="replace") as text:
            flops = NETLIST_FLOP.findall(text.read())
        if not flops:
            fail(f"no flops found in {args.netlist}")
        netlist_units = {}
        for _, name in flops:
            unit = unit_of(name.lstrip("\\"))
            netlist_units[unit] = netlist_units.get(unit, 0) + 1
        say(f"{len(flops):,} flops in {args.netlist}")
    elif args.netlist:
        fail(f"missing {args.netlist}")

    # Tables
    table = os.path.join(work, "register_table.rst")
    with open(table, "w", encoding="utf-8") as text:
        text.write(f".. Generated by flow/register_table.py from the RTL and the testbench run +case={args.case}; "
                   "do not edit\n\n")
    order = sorted(set(units) | set(netlist_units or {}))
    header = ["unit", "gated bits", "gates", "free bits with enable", "free bits, every cycle", "total bits"]
    if netlist_units is not None:
        header += ["synthesized flops", "difference"]
    rows = []
    totals = {klass: 0 for klass in CLASSES}
    all_gates = set()
    for name in order:
        unit = units.get(name, {"gated": 0, "free+enable": 0, "free": 0, "gates": set()})
        total = sum(unit[klass] for klass in CLASSES)
        for klass in CLASSES:
            totals[klass] += unit[klass]
        all_gates |= unit["gates"]
        row = [f"``{name}``", f"{unit['gated']:,}", f"{len(unit['gates'])}", f"{unit['free+enable']:,}",
               f"{unit['free']:,}", f"{total:,}"]
        if netlist_units is not None:
            flops = netlist_units.get(name, 0)
            row += [f"{flops:,}", f"{flops - total:+,}" if flops != total else "0"]
        rows.append(row)
    grand = sum(totals.values())
    row = ["total", f"{totals['gated']:,}", f"{len(all_gates)}", f"{totals['free+enable']:,}", f"{totals['free']:,}", f"{grand:,}"]
    if netlist_units is not None:
        flops = sum(netlist_units.values())
        row += [f"{flops:,}", f"{flops - grand:+,}"]
    rows.append(row)
    write_table(table, "Register bits by unit and clock", header, rows)

    large = sorted((group for group in groups.values() if group["bits"] >= args.cutoff),
                   key=lambda group: (group["unit"], -group["bits"], group["register"]))
    rows = []
    for group in large:
        rate = "unmapped" if group["rate"] is None else rate_text(group["rate"])
        clock = {"gated": "gated", "free+enable": "free, enable", "free": "free"}[group["class"]]
        rows.append([f"``{group['register']}``", f"``{group['unit']}``", f"{group['bits']:,}",
                     f"{clock} ({group['clock']})", f"rtl/{group['file']}:{group['line']}", rate,
                     group["note"] if group["rate"] is not None else f"unmapped: {group['note']}"])
    write_table(table, f"Register groups of {args.cutoff} bits or more",
                ["register", "unit", "bits", "clock", "always block", "load rate", "note"], rows)

    # Machine-readable copy
    record = {
        "case": args.case, "cutoff_bits": args.cutoff, "clock_edges": cycles,
        "totals": {**totals, "bits": grand, "gates": len(all_gates), "gate_cells": len(gate_cells)},
        "netlist_flops": sum(netlist_units.values()) if netlist_units is not None else None,
        "macros_left_out": macros,
        "units": {name: {"gated": units[name]["gated"], "gates": len(units[name]["gates"]),
                         "free+enable": units[name]["free+enable"], "free": units[name]["free"],
                         "netlist_flops": (netlist_units or {}).get(name)} for name in sorted(units)},
        "groups": [{key: group[key] for key in ("register", "unit", "bits", "class", "clock", "file", "line", "rate", "note")}
                   | {"kinds": sorted(group["kinds"]), "gates": len(group["gates"])}
                   for group in sorted(groups.values(), key=lambda group: (group["unit"], -group["bits"], group["register"]))],
    }
    with open(os.path.join(work, "register_table.json"), "w", encoding="utf-8") as text:
        json.dump(record, text, indent=1)
    say(f"written {table} and {os.path.join(work, 'register_table.json')}")

    # Verdict
    say(f"bits: {totals['gated']:,} gated behind {len(all_gates)} gates, {totals['free+enable']:,} free with enable, "
        f"{totals['free']:,} free every cycle, {grand:,} in all"
        + (f" against {sum(netlist_units.values()):,} synthesized flops" if netlist_units is not None else ""))
    if len(gate_cells) > len(all_gates):
        say(f"{len(gate_cells) - len(all_gates)} of the {len(gate_cells)} clock gates clock no register")
    small = [group for group in groups.values() if group["rate"] is None and group["bits"] < args.cutoff]
    if small:
        say(f"{len(small)} groups below {args.cutoff} bits ({sum(group['bits'] for group in small)} bits) have no load rate")
    unmapped = [group for group in large if group["rate"] is None]
    if unmapped:
        for group in unmapped:
            say(f"unmapped {group['register']} ({group['bits']} bits, rtl/{group['file']}:{group['line']}): {group['note']}")
        fail(f"{len(unmapped)} groups of {args.cutoff} bits or more have no load rate")
    say(f"PASS {len(large)} groups of {args.cutoff} bits or more, every one with a load rate")


if __name__ == "__main__":
    main()
