#!/usr/bin/env python3
# Technology set-up

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import shutil
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Corners of the kit: name, Liberty tag, voltage and temperature
CORNERS = {
    "slow": ("SS", 0.63, 100),
    "fast": ("FF", 0.77, 0),
    "typical": ("TT", 0.70, 25),
}

# Liberty families and their release dates in the kit
FAMILIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
            ("SIMPLE", "211120"), ("SEQ", "220123")]

# Threshold-voltage flavors of synthesis and of timing repair
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SYNTHESIS = ["L", "R"]
VT_REPAIR = ["L", "R", "SL"]

# Macros of the design, each with its typical-only Liberty view
MACROS = ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64",
          "fakeregfile_128x64", "fakeregfile_64x64"]

# Cells that no stage may use
DONT_USE_ALWAYS = [
    # flops with a Q output, which have no scan twin, so that synthesis maps to DFFHQN
    "DFFHQx4_*", "DFFLQx4_*",
    # falling-edge flops, which have no place in the design
    "DFFLQN*",
    # the kit's own congestion rule for the smallest and fractional drives
    "*x1p*_ASAP7*", "*xp*_ASAP7*",
]

# Cells that the kit rule bars but hold repair needs as delay cells
HOLD_DELAY_CELLS = ["HB1xp67_*", "HB2xp67_*", "HB3xp67_*", "HB4xp67_*"]

# Cells that only later steps put in: scan flops, clock gates, latches, delay cells
DONT_USE_SYNTHESIS = ["SDF*", "ICG*", "DHL*", "DLL*", "HB*"]

# Clock tree buffers, strongest last
CLOCK_CELLS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
               "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]

# Hold repair cells, from the plain buffer to the slowest delay cell
HOLD_CELLS = ["BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
              "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]

# Scan flop for each plain flop
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Routing and pin layers
LAYERS = {
    "signal": ["M2", "M7"],
    "clock": ["M4", "M7"],
    "supply": ["M8", "M9"],
    "pins_horizontal": "M4",
    "pins_vertical": "M5",
}


def log(text):
    print(f"setup: {text}", flush=True)


# Capacitance of each signal layer in fF/um, fitted so that the median of the
# estimate over OpenRCX's extraction is 1 per layer on the routed block of run
# F26. The kit's values left M6 at a median of 1.20 on run F4, and the fit of
# run F17 read 0.944 on M6 of F26. Resistance stays the kit's.
FITTED_CAPACITANCE = {
    "M2": 0.1926,
    "M3": 0.1489,
    "M4": 0.17262,
    "M5": 0.14191,
    "M6": 0.15385,
    "M7": 0.13149,
}


def copy_plain(source, target):
    """Copy a kit file, unpacking gzip, and return the target path."""
    os.makedirs(os.path.dirname(target), exist_ok=True)
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as src, open(target, "wb") as dst:
        shutil.copyfileobj(src, dst)
    return target


def trim_supply_strips(path, x_from, x_to):
    """Narrow the M4 supply strips of a macro LEF copy to x_from..x_to um.

    The kit's 128x64 register file runs its VDD and VSS strips to 24 nm
    behind its signal pins, outside the M4 obstruction. A wire cannot reach a
    pin in line with a strip without breaking M4 spacing, which left 552
    router violations on the first full route (run R1). The copy cuts the
    strips to the span of the 64x64 register file, 0.096 to 8.264 um, and
    every supply connection stays on a part of the kit's own pin.
    """
    with open(path) as f:
        lines = f.readlines()
    supply = False
    trimmed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = words[1] in ("VDD", "VSS")
        elif words[:1] == ["OBS"] or (words[:1] == ["END"] and len(words) == 2):
            supply = False
        elif supply and words[:1] == ["RECT"] and len(words) == 6:
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            if x1 < x_from or x2 > x_to:
                lines[index] = line[:len(line) - len(line.lstrip())] + \
                    f"RECT {max(x1, x_from):.3f} {y1:.3f} {min(x2, x_to):.3f} {y2:.3f} ;\n"
                trimmed += 1
    if not trimmed:
        sys.exit(f"setup: no supply strip to narrow in {path}")
    with open(path, "w") as f:
        f.writelines(lines)
    log(f"{os.path.basename(path)}: {trimmed} supply strips narrowed to {x_from} to {x_to} um")


def kit_file(*parts):
    path = os.path.join(KIT, *parts)
    if not os.path.isfile(path):
        sys.exit(f"setup: missing kit file {path}")
    return path


def liberty_cells(path):
    with open(path, encoding="utf-8", errors="replace") as text:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text.read(), re.M)


def matching(cells, patterns):
    return sorted({cell for cell in cells for pattern in patterns if fnmatch.fnmatchcase(cell, pattern)})


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def kit_inputs():
    """The kit files that the set-up reads."""
    names = []
    for tag, _, _ in CORNERS.values():
        for vt in VT_REPAIR:
            for family, date in FAMILIES:
                suffix = ".lib" if family == "SEQ" else ".lib.gz"
                names.append(("lib", "NLDM", f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_{tag}_nldm_{date}{suffix}"))
    names += [("lib", "NLDM", f"{m}.lib") for m in MACROS]
    names += [("lef", "asap7_tech_1x_201209.lef")]
    names += [("lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_REPAIR]
    names += [("lef", f"{m}.lef") for m in MACROS]
    names += [("gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_REPAIR]
    names += [("openRoad", "make_tracks.tcl"), ("rcx_patterns.rules",), ("setRC.tcl",)]
    return [kit_file(*name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Writes the technology set-up from the installed kit.")
    parser.add_argument("out", nargs="?", help="output folder, such as build/setup")
    parser.add_argument("--inputs", action="store_true", help="list the kit files that the set-up reads")
    args = parser.parse_args()
    if args.inputs:
        print("\n".join(kit_inputs()))
        return
    if not args.out:
        parser.error("name the output folder")
    out = os.path.abspath(args.out)
    log(f"kit {KIT}")

    # Copy the Liberty views of each corner
    libraries = {}
    all_cells = set()
    for corner, (tag, _, _) in CORNERS.items():
        for vt in VT_REPAIR:
            for family, date in FAMILIES:
                suffix = ".lib" if family == "SEQ" else ".lib.gz"
                name = f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_{tag}_nldm_{date}{suffix}"
                target = os.path.join(out, "lib", corner, name.replace(".gz", ""))
                copy_plain(kit_file("lib", "NLDM", name), target)
                libraries.setdefault((corner, vt), []).append(target)
                all_cells.update(liberty_cells(target))
        log(f"{corner}: {sum(len(v) for (c, _), v in libraries.items() if c == corner)} cell libraries ({tag})")

    macro_libs = [copy_plain(kit_file("lib", "NLDM", f"{m}.lib"), os.path.join(out, "lib", "macro", f"{m}.lib"))
                  for m in MACROS]
    log(f"{len(macro_libs)} macro libraries, typical view only")

    # Copy the LEF views
    tech_lef = copy_plain(kit_file("lef", "asap7_tech_1x_201209.lef"), os.path.join(out, "lef", "asap7_tech.lef"))
    cell_lefs = [copy_plain(kit_file("lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"),
                            os.path.join(out, "lef", f"asap7sc7p5t_28_{vt}.lef")) for vt in VT_REPAIR]
    macro_lefs = [copy_plain(kit_file("lef", f"{m}.lef"), os.path.join(out, "lef", f"{m}.lef")) for m in MACROS]
    trim_supply_strips(os.path.join(out, "lef", "fakeregfile_128x64.lef"), 0.096, 8.264)
    gds = [copy_plain(kit_file("gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), os.path.join(out, "gds", f"asap7sc7p5t_28_{vt}.gds"))
           for vt in VT_REPAIR]

    # Copy the track and wire files, and give M8 and M9 the rules' resistance
    tracks = copy_plain(kit_file("openRoad", "make_tracks.tcl"), os.path.join(out, "tracks.tcl"))
    rules = copy_plain(kit_file("rcx_patterns.rules"), os.path.join(out, "rcx_patterns.rules"))
    wire_rc = copy_plain(kit_file("setRC.tcl"), os.path.join(out, "wire_rc.tcl"))
    with open(rules, encoding="utf-8") as text:
        rule_text = text.read()
    with open(wire_rc, encoding="utf-8") as text:
        kit_rc = text.read()
    with open(wire_rc, "a", encoding="utf-8") as text:
        text.write("\n# Supply layers, from the extraction rules, as the kit file leaves them out\n")
        for level, layer in ((8, "M8"), (9, "M9")):
            found = re.search(rf"^Metal {level} RESOVER 0\s*\nDIST[^\n]*\n\S+ \S+ \S+ (\S+)", rule_text, re.M)
            if not found:
                sys.exit(f"setup: no resistance for {layer} in {rules}")
            text.write(f"set_layer_rc -layer {layer} -resistance {float(found.group(1)):.6g}\n")
        text.write("\n# Signal layers, capacitance fitted to OpenRCX on the routed block (run F26)\n")
        for layer, capacitance in FITTED_CAPACITANCE.items():
            found = re.search(rf"^set_layer_rc -layer {layer} -resistance (\S+)", kit_rc, re.M)
            if not found:
                sys.exit(f"setup: no resistance for {layer} in the kit's wire values")
            text.write(f"set_layer_rc -layer {layer} -resistance {found.group(1)} -capacitance {capacitance}\n")
    log("tracks, extraction rules and wire values copied, signal-layer capacitance fitted")

    # Narrow the cell lists
    dont_use = [c for c in matching(all_cells, DONT_USE_ALWAYS) if c not in matching(all_cells, HOLD_DELAY_CELLS)]
    synthesis_cells = [c for c in all_cells if c.rsplit("_", 1)[1] in VT_SYNTHESIS]
    dont_use_synthesis = sorted(c for c in set(dont_use) | set(matching(all_cells, DONT_USE_SYNTHESIS))
                                if c in synthesis_cells)
    slvt = sorted(c for c in all_cells if c.endswith("_ASAP7_75t_SL"))
    for cell in CLOCK_CELLS + HOLD_CELLS:
        if cell not in all_cells:
            sys.exit(f"setup: {cell} is not in the kit")
        if cell in dont_use:
            sys.exit(f"setup: {cell} is both listed and barred")
    log(f"{len(all_cells)} cells, {len(dont_use)} barred, {len(dont_use_synthesis)} barred in synthesis")

    settings = {
        "kit": KIT,
        "corners": {c: {"tag": t, "voltage": v, "temperature": k} for c, (t, v, k) in CORNERS.items()},
        "lib": {corner: {vt: libraries[(corner, vt)] for vt in VT_REPAIR} for corner in CORNERS},
        "macro_libs": macro_libs,
        "macros": MACROS,
        "vt_synthesis": VT_SYNTHESIS,
        "vt_repair": VT_REPAIR,
        "tech_lef": tech_lef,
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "gds": gds,
        "tracks": tracks,
        "wire_rc": wire_rc,
        "rcx_rules": rules,
        "site": "asap7sc7p5t",
        "row_height": 0.270,
        "site_width": 0.054,
        "tap_cell": "TAPCELL_ASAP7_75t_R",
        "tie_high": ["TIEHIx1_ASAP7_75t_R", "H"],
        "tie_low": ["TIELOx1_ASAP7_75t_R", "L"],
        "driver": ["BUFx2_ASAP7_75t_R", "Y"],
        "dont_use": dont_use,
        "dont_use_synthesis": dont_use_synthesis,
        "slvt_cells": slvt,
        "clock_cells": CLOCK_CELLS,
        "hold_cells": HOLD_CELLS,
        "scan_swap": SCAN_SWAP,
        "layers": LAYERS,
    }

    # Write the settings for Python and for Tcl
    with open(os.path.join(out, "setup.json"), "w", encoding="utf-8") as text:
        json.dump(settings, text, indent=1)
    lines = ["# Generated by flow/setup.py from the installed kit; do not edit", ""]
    for key in ("kit", "tech_lef", "tracks", "wire_rc", "rcx_rules", "site", "row_height", "site_width", "tap_cell"):
        lines.append(f"set setup({key}) {settings[key]}")
    for key in ("cell_lefs", "macro_lefs", "macro_libs", "macros", "gds", "vt_synthesis", "vt_repair",
                "dont_use", "dont_use_synthesis", "slvt_cells", "clock_cells", "hold_cells", "tie_high", "tie_low", "driver"):
        lines.append(f"set setup({key}) {tcl_list(settings[key])}")
    for corner in CORNERS:
        for vt in VT_REPAIR:
            lines.append(f"set setup(lib,{corner},{vt}) {tcl_list(libraries[(corner, vt)])}")
    lines.append(f"set setup(scan_swap) {tcl_list(f'{k} {v}' for k, v in SCAN_SWAP.items())}")
    for key, value in LAYERS.items():
        lines.append(f"set setup(layers,{key}) {tcl_list(value) if isinstance(value, list) else value}")
    with open(os.path.join(out, "setup.tcl"), "w", encoding="utf-8") as text:
        text.write("\n".join(lines) + "\n")

    # Record the content of every view, so that later stages follow a change
    views = sorted(p for corner in libraries.values() for p in corner) + macro_libs + [tech_lef] + cell_lefs \
        + macro_lefs + gds + [tracks, wire_rc, rules]
    with open(os.path.join(out, "views.sha256"), "w", encoding="utf-8") as text:
        for path in views:
            with open(path, "rb") as data:
                text.write(f"{hashlib.sha256(data.read()).hexdigest()}  {os.path.relpath(path, out)}\n")
    log(f"written to {out}, {len(views)} views")


if __name__ == "__main__":
    main()
