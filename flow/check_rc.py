#!/usr/bin/env python3
# Layer capacitance of the wire estimate against extraction

import argparse
import json
import os
import re
import statistics
import sys

BAND = (0.95, 1.05)
MIN_NETS = 25
SPEF_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(text):
    print(f"check-rc: FAIL {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_wire_values(path):
    """Capacitance per um of each layer and of the signal estimate, in fF."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layers = {}
    signal = None
    with open(path, encoding="utf-8") as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            capacitance = re.search(r"-capacitance (\S+)", line)
            if line.startswith("set_layer_rc") and "-layer" in line and capacitance:
                layers[re.search(r"-layer (\S+)", line).group(1)] = float(capacitance.group(1))
            elif line.startswith("set_wire_rc") and "-signal" in line and capacitance:
                signal = float(capacitance.group(1))
    return layers, signal


def read_placement_value(path):
    """Signal wire capacitance per um that the placement stage sets, in fF."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, encoding="utf-8") as text:
        found = re.search(r"^set place\(wire_capacitance\) (\S+)", text.read(), re.M)
    if not found:
        fail(f"{path} sets no place(wire_capacitance)")
    return float(found.group(1))


def read_routes(path):
    """Wire length in um on each layer, by net, and the nets that carry clocks."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, encoding="utf-8", errors="replace") as text:
        data = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", data, re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", data, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no units or no NETS section")
    unit = float(units.group(1))
    lengths = {}
    clocks = set()
    blocks = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(blocks) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} nets, {len(blocks)} parsed")
    for block in blocks:
        name = unescape(block.split(None, 1)[0])
        if re.search(r"\+ USE CLOCK\b", block):
            clocks.add(name)
        routed = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|;\s*$)", block, re.S)
        if not routed:
            continue
        per_layer = lengths.setdefault(name, {})
        for path_text in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\(|\)|[^\s()]+", path_text)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            length_points = []
            index = 1
            closed = False
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if closed or len(values) not in (2, 3):
                        fail(f"{path}: unparsed route of net {name}: {path_text.strip()[:80]}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                elif token == "RECT":
                    # A patch of metal at the last point, too small to count
                    index = tokens.index(")", index) + 1
                    closed = True
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token == "VIRTUAL":
                    # A jump without metal to the next point
                    end = tokens.index(")", index)
                    values = tokens[index + 2:end]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    length_points.append(points)
                    points = [(x, y)]
                    index = end + 1
                elif re.match(r"^[A-Za-z_]\w*$", token):
                    # A via ends the wire of this path
                    index += 1
                    closed = True
                else:
                    fail(f"{path}: unparsed route of net {name}: {path_text.strip()[:80]}")
            length_points.append(points)
            length = sum(abs(x2 - x1) + abs(y2 - y1) for run in length_points
                         for (x1, y1), (x2, y2) in zip(run, run[1:])) / unit
            if length:
                per_layer[layer] = per_layer.get(layer, 0.0) + length
    return lengths, clocks


def read_spef(path):
    """Total wire capacitance of each net, in fF."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = {}
    totals = {}
    scale = None
    with open(path, encoding="utf-8", errors="replace") as text:
        in_map = False
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in SPEF_UNITS:
                    fail(f"{path}: unknown capacitance unit {unit}")
                scale = float(value) * SPEF_UNITS[unit.upper()]
            elif line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                fail(f"{path}: the net totals count pin loads too ({line.strip()})")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unparsed line: {line.strip()}")
                totals[names.get(fields[1], unescape(fields[1]))] = float(fields[2])
    if scale is None or not totals:
        fail(f"{path} has no capacitance unit or no nets")
    return {name: value * scale for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's per-layer wire capacitance with OpenRCX extraction.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="SPEF extracted from the same layout")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--min-length", type=float, default=10.0, help="shortest net compared, um of wire")
    parser.add_argument("--fitted", help="file for the fitted layer values, when the check fails")
    parser.add_argument("--config", required=True, help="flow configuration that sets the placement wire value")
    args = parser.parse_args()

    if not os.path.isfile(args.setup):
        fail(f"missing {args.setup}")
    with open(args.setup, encoding="utf-8") as text:
        setup = json.load(text)
    first, last = (int(layer[1:]) for layer in setup["layers"]["signal"])
    signal_layers = [f"M{level}" for level in range(first, last + 1)]
    values, kit_value = read_wire_values(setup["wire_rc"])
    missing = [layer for layer in signal_layers if layer not in values]
    if missing or kit_value is None:
        fail(f"{setup['wire_rc']} gives no capacitance for {', '.join(missing) or 'set_wire_rc -signal'}")
    signal_value = read_placement_value(args.config)
    print(f"check-rc: estimate per um: {', '.join(f'{l} {values[l]:.4f} fF' for l in signal_layers)}", flush=True)

    print(f"check-rc: reading {args.def_file}", flush=True)
    lengths, clocks = read_routes(args.def_file)
    print(f"check-rc: reading {args.spef}", flush=True)
    extracted = read_spef(args.spef)

    # Pair estimate and extraction by net
    # Each net's estimate is the sum over layers of its routed length times the
    # layer's value. It is compared with the net's extracted wire capacitance
    # (ground and coupling, pins left out), and the ratio counts for the layer
    # that carries most of the net's wire. Clock nets, which the flow estimates
    # with its clock values and routes with wider spacing, are left out, as are
    # nets shorter than --min-length, whose capacitance is mostly pin access and vias.
    nets = []
    unmatched = 0
    for name, per_layer in lengths.items():
        total = sum(per_layer.values())
        if name in clocks or total < args.min_length:
            continue
        if name not in extracted:
            unmatched += 1
            continue
        if extracted[name] <= 0:
            fail(f"net {name} has no extracted capacitance")
        unknown = [layer for layer in per_layer if layer not in values]
        if unknown:
            fail(f"net {name} runs on {unknown[0]}, which has no estimate value")
        main_layer = max(per_layer, key=per_layer.get)
        nets.append((name, per_layer, extracted[name], main_layer, per_layer[main_layer] / total))
    if unmatched > len(nets) / 100:
        fail(f"{unmatched} routed nets are missing from {args.spef}")
    if not nets:
        fail("no routed signal nets to compare")
    print(f"check-rc: {len(nets)} signal nets of {args.min_length:g} um or more compared, {len(clocks)} clock nets left out",
          flush=True)

    def medians(factors):
        ratios = {}
        for _, per_layer, capacitance, main_layer, _ in nets:
            estimate = sum(length * values[layer] * factors.get(layer, 1.0) for layer, length in per_layer.items())
            ratios.setdefault(main_layer, []).append(estimate / capacitance)
        return {layer: statistics.median(r) for layer, r in ratios.items()}, {layer: len(r) for layer, r in ratios.items()}

    # Table
    ratio, counts = medians({})
    shares = {}
    for _, _, _, main_layer, share in nets:
        shares.setdefault(main_layer, []).append(share)
    judged = [layer for layer in signal_layers if counts.get(layer, 0) >= MIN_NETS]
    print(f"check-rc: {'layer':5s} {'nets':>6s} {'main share':>10s} {'median est/ext':>14s}  verdict", flush=True)
    misses = []
    for layer in sorted(counts, key=lambda l: int(l[1:])):
        if layer in judged:
            good = BAND[0] <= ratio[layer] <= BAND[1]
            verdict = "pass" if good else "FAIL"
            if not good:
                misses.append(layer)
        else:
            verdict = f"not judged, fewer than {MIN_NETS} nets"
        print(f"check-rc: {layer:5s} {counts[layer]:6d} {100 * statistics.median(shares[layer]):9.0f}% "
              f"{ratio[layer]:14.3f}  {verdict}", flush=True)
    placement = statistics.median(sum(per_layer.values()) * signal_value / capacitance
                                  for _, per_layer, capacitance, _, _ in nets)
    print(f"check-rc: all nets by the placement value (place(wire_capacitance) {signal_value:.4f} fF/um): "
          f"median est/ext {placement:.3f}", flush=True)
    kit = placement * kit_value / signal_value
    print(f"check-rc: all nets by the kit's mean value (set_wire_rc -signal {kit_value:.4f} fF/um): "
          f"median est/ext {kit:.3f}", flush=True)
    if not judged:
        fail(f"no signal layer carries most of the wire of {MIN_NETS} nets")

    if misses:
        # Fit a factor per layer that brings every layer's median to 1, all
        # layers at once, since a net's estimate mixes several layers
        factors = {layer: 1.0 for layer in counts}
        for _ in range(50):
            current, _ = medians(factors)
            for layer in factors:
                factors[layer] /= current[layer]
        current, _ = medians(factors)
        print("check-rc: fitted layer values, each bringing its layer's median ratio to 1:", flush=True)
        lines = ["# Generated by flow/check_rc.py: layer capacitance fitted to OpenRCX extraction, fF per um"]
        for layer in sorted(factors, key=lambda l: int(l[1:])):
            line = f"set_layer_rc -layer {layer} -capacitance {values[layer] * factors[layer]:.5g}"
            lines.append(line)
            print(f"check-rc: {layer:5s} factor {factors[layer]:.3f}, median after the fit {current[layer]:.3f}:  {line}",
                  flush=True)
        if args.fitted:
            with open(args.fitted, "w", encoding="utf-8") as text:
                text.write("\n".join(lines) + "\n")
            print(f"check-rc: fitted values written to {args.fitted}", flush=True)
        fail(f"layers with the median estimate/extraction in {BAND[0]} to {BAND[1]}: "
             f"{len(judged) - len(misses)} of {len(judged)} (not {', '.join(misses)})")
    print(f"check-rc: PASS layers with the median estimate/extraction in {BAND[0]} to {BAND[1]}: "
          f"{len(judged)} of {len(judged)}", flush=True)


if __name__ == "__main__":
    main()
