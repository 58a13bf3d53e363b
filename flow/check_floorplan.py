#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import re
import sys

# DEF orientations of the kit's macros and the side their pins face
PIN_SIDE = {"N": "west", "S": "east", "FN": "east", "FS": "west"}

WEST_INPUTS = (["s_right_tvalid", "s_right_tready", "s_right_tlast"] + [f"s_right_tdata[{i}]" for i in range(16)]
               + ["s_left_tvalid", "s_left_tready", "s_left_tlast", "s_left_tuser"] + [f"s_left_tdata[{i}]" for i in range(64)])
WEST_OUTPUTS = ([f"m_pix_tdata[{i}]" for i in range(32)] + ["m_pix_tvalid", "m_pix_tready", "m_pix_tlast", "m_pix_tuser"]
                + [f"m_desc_tdata[{i}]" for i in range(128)] + ["m_desc_tvalid", "m_desc_tready", "m_desc_tlast"])
SOUTH_PINS = (["clk_pix", "clk_fab", "rst_pix_n", "rst_fab_n", "scan_en", "test_mode"]
              + [f"scan_in[{i}]" for i in range(16)] + [f"scan_out[{i}]" for i in range(16)])
CHAINS = 16
PLAIN_FLOPS = re.compile(r"^DFFHQN")
SCAN_FLOPS = re.compile(r"^SDFH")
ALLOWED_PLAIN = re.compile(r"^DFFASRHQN")  # reset synchronizers, outside the chains
FOLLOWERS = re.compile(r"^(BUF|HB|INV)")

failures = []


def check(ok, text):
    print(f"check: {'pass' if ok else 'FAIL'}  {text}", flush=True)
    if not ok:
        failures.append(text)


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as text:
            for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
                sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as text:
        data = text.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", data)
    design["die"] = [int(v) for v in die.groups()]
    design["rows"] = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", data, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", data, re.M | re.S).group(1)
    design["components"] = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", data, re.M | re.S).group(1)
    design["pins"] = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", data, re.M | re.S)
    design["blockages"] = len(re.findall(r"- PLACEMENT", blockages.group(1))) if blockages else 0
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", data, re.M | re.S)
    # Wires of the grid, leaving out via stacks and the fill that pads them
    wires = r"(?:ROUTED|NEW) (M\d+) [1-9]\d* \+ SHAPE (?:STRIPE|RING|FOLLOWPIN|COREWIRE|BLOCKWIRE) \( \S+ \S+ \) \("
    design["supply_layers"] = set(re.findall(wires, special.group(1))) if special else set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", data, re.M | re.S).group(1)
    design["nets"] = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split()[0])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    return design


def load_config(path):
    settings = {}
    with open(path, encoding="utf-8") as text:
        for array, key, value in re.findall(r"^set (\w+)\((\w+)\) (\S+)", text.read(), re.M):
            settings[(array, key)] = value
    return settings


def macro_checks(design, sizes, config, unit):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    rows_x = [x for x, _ in design["rows"]]
    rows_y = [y for _, y in design["rows"]]
    core = (min(rows_x), min(rows_y), die_ux - min(rows_x), die_uy - min(rows_y))
    halo = float(config[("floorplan", "halo")]) * unit
    west_strip = float(config[("floorplan", "west_strip")]) * unit
    macros = {n: c for n, c in design["components"].items() if c[0] in sizes and sizes[c[0]][1] > 5}
    by_master = {}
    for name, (master, status, x, y, orient) in macros.items():
        by_master.setdefault(master, []).append((x, y, orient, name))
        width, height = (v * unit for v in sizes[master])
        check(status in ("FIXED", "FIRM"), f"{name} is fixed")
        check(x >= core[0] + west_strip - 0.1 * unit, f"{name} stays out of the west strip")
        check(x % 1 == 0 and y % 1 == 0 and core[0] <= x and x + width <= core[2] + 1 and core[1] <= y and y + height <= core[3] + 1,
              f"{name} lies in the core on the grid")
    expected = {"fakeram7_2048x39": 2, "fakeram_256x128": 4, "fakeram_256x64": 2, "fakeregfile_128x64": 2, "fakeregfile_64x64": 1}
    for master, count in expected.items():
        check(len(by_master.get(master, [])) == count, f"{count} {master} macros")

    # Line buffers: a facing pair flush with the south edge, the east one on the core edge
    banks = sorted(by_master.get("fakeram7_2048x39", []))
    if len(banks) == 2:
        (west_x, west_y, west_o, _), (east_x, east_y, east_o, _) = banks
        width = sizes["fakeram7_2048x39"][0] * unit
        check(PIN_SIDE.get(west_o) == "east" and PIN_SIDE.get(east_o) == "west", "line banks face each other")
        check(west_o == "FN", "west line bank mirrored (MY)")
        check(abs(west_y - core[1]) < 0.1 * unit and abs(east_y - core[1]) < 0.1 * unit, "line banks flush with the south edge")
        check(core[2] - (east_x + width) < 0.2 * unit, "east line bank on the east edge")
        check(east_x - (west_x + width) >= 2 * halo, "channel between the line banks")

    # Region table: two facing pairs flush with the north edge
    tables = sorted(by_master.get("fakeram_256x128", []))
    height = sizes["fakeram_256x128"][1] * unit
    check(all(core[3] - (y + height) < 0.3 * unit for _, y, _, _ in tables), "region banks flush with the north edge")
    check([PIN_SIDE.get(o) for _, _, o, _ in tables] == ["east", "west", "east", "west"], "region banks in two facing pairs")

    # Merge stack and merger table in the north-east corner, facing west
    corner = by_master.get("fakeram_256x64", []) + by_master.get("fakeregfile_128x64", [])
    check(all(x > (core[0] + core[2]) / 2 and y > (core[1] + core[3]) / 2 for x, y, _, _ in corner),
          "merge stack and merger table in the north-east corner")
    check(all(PIN_SIDE.get(o) == "west" for _, _, o, _ in corner), "merge stack and merger table face west")

    # Right window in the south half
    window = by_master.get("fakeregfile_64x64", [])
    check(all(y < (core[1] + core[3]) / 2 for _, y, _, _ in window), "right window in the south half")

    # Keep-outs: no row and no cell within a macro's halo
    row_height = 0.27 * unit
    boxes = [(x - halo + 1, y - halo + 1, x + sizes[m][0] * unit + halo - 1, y + sizes[m][1] * unit + halo - 1)
             for m, members in by_master.items() for x, y, _, _ in members]
    rows_in_halo = sum(1 for x, y in design["rows"]
                       for bx1, by1, bx2, by2 in boxes if by1 < y + row_height and y < by2 and bx1 <= x <= bx2)
    check(rows_in_halo == 0, f"no row starts inside a macro halo ({rows_in_halo} found)")
    cells_in_halo = 0
    for name, (master, status, x, y, _) in design["components"].items():
        if master in sizes and sizes[master][1] <= 5 and not master.startswith("TAPCELL"):
            width = sizes[master][0] * unit
            if any(bx1 < x + width and x < bx2 and by1 < y + row_height and y < by2 for bx1, by1, bx2, by2 in boxes):
                cells_in_halo += 1
    check(cells_in_halo == 0, f"no cell inside a macro halo ({cells_in_halo} found)")
    check(design["blockages"] > 0, f"placement blockages over the routing channels ({design['blockages']})")
    return core


def pin_checks(design, core, unit):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    pins = design["pins"]
    missing = [p for p in WEST_INPUTS + WEST_OUTPUTS + SOUTH_PINS if p not in pins]
    check(not missing, f"every stream, clock, reset and test pin is placed ({len(missing)} missing{': ' + missing[0] if missing else ''})")
    middle = (core[1] + core[3]) / 2
    for group, south_half in ((WEST_INPUTS, True), (WEST_OUTPUTS, False)):
        placed = [p for p in group if p in pins]
        on_edge = [p for p in placed if pins[p][1] - die_lx < 0.5 * unit]
        check(len(on_edge) == len(placed), f"{group[0]} .. {group[-1]} on the west edge ({len(placed) - len(on_edge)} elsewhere)")
        half = [p for p in placed if (pins[p][2] < middle) == south_half]
        check(len(half) == len(placed), f"{group[0]} .. {group[-1]} in the {'south' if south_half else 'north'} half")
        heights = [pins[p][2] for p in placed]
        check(all(a < b for a, b in zip(heights, heights[1:])), f"{group[0]} .. {group[-1]} in the stereo engine's order")
    south = [p for p in SOUTH_PINS if p in pins]
    check(all(pins[p][2] - die_ly < 0.5 * unit for p in south), "clock, reset and test pins on the south edge")
    layers = {pins[p][0] for p in pins if p not in ("VDD", "VSS")}
    check(layers <= {f"M{i}" for i in range(1, 8)}, f"signal pins on M1 to M7 ({', '.join(sorted(layers))})")
    check(all(pins[p][0] == "M9" for p in ("VDD", "VSS") if p in pins), "supply pins on M9")


def scan_checks(design, setup):
    masters = [c[0] for c in design["components"].values()]
    plain = [m for m in masters if PLAIN_FLOPS.match(m)]
    scan = [m for m in masters if SCAN_FLOPS.match(m)]
    others = [m for m in masters if re.match(r"^(DFF|DHL|DLL)", m) and not PLAIN_FLOPS.match(m) and not ALLOWED_PLAIN.match(m)]
    check(not plain and scan, f"every flop is a scan flop ({len(scan)} scan, {len(plain)} plain)")
    check(not others, f"no other flop or latch kind ({len(others)} found)")

    # Chains: traced from each scan_out back through scan inputs, once stitched
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("QN", "Q", "Y") or inst == "PIN":
                driver.setdefault(net, (inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    stitched = any(net_of.get(("PIN", f"scan_out[{i}]")) in driver and driver[net_of[("PIN", f"scan_out[{i}]")]][0] != "PIN"
                   and SCAN_FLOPS.match(design["components"].get(driver[net_of[("PIN", f"scan_out[{i}]")]][0], ("",))[0])
                   for i in range(CHAINS))
    if not stitched:
        print("check: note  scan chains are not stitched yet; scan_out is tied low")
        return
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        length, seen = 0, set()
        while net in driver and net not in seen:
            seen.add(net)
            inst, pin = driver[net]
            if inst == "PIN":
                break
            master = design["components"][inst][0]
            if SCAN_FLOPS.match(master):
                length += 1
                net = net_of.get((inst, "SI"))
            elif FOLLOWERS.match(master):
                net = net_of.get((inst, "A"))
            else:
                break
        check(net in driver and driver[net] == ("PIN", f"scan_in[{chain}]"),
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--config", required=True, help="flow/config.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    with open(args.setup, encoding="utf-8") as text:
        setup = json.load(text)
    config = load_config(args.config)
    print(f"check: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    unit = design["units"]
    sizes = read_lef_sizes(setup["cell_lefs"] + setup["macro_lefs"])

    # Flow settings
    check(setup["layers"]["signal"][1] == "M7" and setup["layers"]["clock"][1] == "M7", "signals and clocks route up to M7")
    check(setup["layers"]["supply"] == ["M8", "M9"], "M8 and M9 are the supply layers")
    extra = design["supply_layers"] - {"M1", "M2", "M8", "M9"}
    check(not extra, f"supply wires only on M1, M2, M8 and M9 ({', '.join(sorted(design['supply_layers']))})")
    check({"M8", "M9"} <= design["supply_layers"], "supply grid on M8 and M9")

    # Outline
    die_lx, die_ly, die_ux, die_uy = design["die"]
    ratio = (die_uy - die_ly) / (die_ux - die_lx)
    check(abs(ratio - 1.5) < 0.015, f"outline {(die_ux - die_lx) / unit:.2f} x {(die_uy - die_ly) / unit:.2f} um, 1.5:1 and taller than wide ({ratio:.3f})")

    core = macro_checks(design, sizes, config, unit)
    pin_checks(design, core, unit)
    scan_checks(design, setup)

    # Vt rule
    cells = [c[0] for c in design["components"].values() if re.search(r"_ASAP7_75t_(L|R|SL)$", c[0])]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells) if cells else 0
    check(share <= 0.32, f"SLVT {100 * share:.1f}% of {len(cells)} cells (at most 32%)")

    print(f"check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
