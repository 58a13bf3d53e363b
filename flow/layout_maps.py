#!/usr/bin/env python3
# Layout maps

import argparse
import json
import re
import struct
import sys
import time
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

# Glyphs of 5 x 7 pixels, one hex byte a row, bit 4 at the left
FONT = {
    " ": "00000000000000", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111",
    "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F",
    "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111",
    "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D",
    "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404",
    "Z": "1F01020408101F", ".": "00000000000C0C", ",": "000000000C0408", ":": "000C0C000C0C00",
    "-": "0000001F000000", "_": "0000000000001F", "(": "02040808080402", ")": "08040202020408",
    "/": "01010204081010", "%": "18190204081303", "=": "00001F001F0000", "+": "0004041F040400",
    "<": "02040810080402", ">": "08040201020408", "*": "0004150E150400", "[": "0E08080808080E",
    "]": "0E02020202020E", "#": "0A0A1F0A1F0A0A", "'": "04040800000000", "?": "0E110102040004",
}

# Units by instance prefix, first match wins, then the top instance
UNIT_RULES = [
    ("u_labeler.label_alias", "u_labeler.label_alias*"),
    ("u_labeler.g_alias[", "u_labeler.label_alias*"),
    ("u_labeler.u_regions.", "u_labeler.u_regions"),
    ("u_labeler.u_closing.", "u_labeler.u_closing"),
    ("u_labeler.u_stack.", "u_labeler.u_stack"),
    ("u_labeler.g_table", "u_labeler.g_table (merger)"),
    ("u_labeler.u_pixel_queue.", "u_labeler queues"),
    ("u_labeler.u_above_queue.", "u_labeler queues"),
    ("u_labeler.", "u_labeler (other)"),
    ("u_rst_", "reset synchronizers"),
    ("u_pix_reset_seen", "reset synchronizers"),
    ("u_fab_reset_seen", "reset synchronizers"),
]

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
    (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232), (255, 187, 120), (152, 223, 138),
    (255, 152, 150), (197, 176, 213), (196, 156, 148), (219, 219, 141), (0, 90, 90), (120, 60, 0),
]
UNATTRIBUTED = (150, 150, 150)

# Heat scale from 0 (dark blue) to 1 (dark red)
HEAT = np.array([
    (48, 18, 59), (65, 69, 171), (70, 117, 237), (57, 162, 252), (27, 207, 212), (36, 236, 166),
    (97, 252, 108), (164, 252, 59), (209, 232, 52), (243, 198, 58), (254, 155, 45), (243, 99, 21),
    (217, 56, 6), (177, 25, 1), (122, 4, 3),
], dtype=float)

# Spare groups in drawing order, the rarest on top
SPARE_GROUPS = [
    ("logic", "Logic gate", (31, 119, 180)),
    ("tie", "Tie", (148, 103, 189)),
    ("gate", "Clock gate", (255, 127, 14)),
    ("pix", "clk_pix flop", (44, 160, 44)),
    ("fab", "clk_fab flop", (214, 39, 40)),
]
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(.+)")
SPARE_MARK = 4
SPARE_BACKGROUND = (232, 232, 232)

# Nets of a metal-only change in drawing order, with colour and width in pixels
ECO_NETS = [
    ("other", "Other changed net", (0, 150, 150), 1),
    ("bound", "Bound net", (200, 0, 200), 1),
    ("new", "New net", (0, 0, 0), 1),
]
ECO_MARK = 6
FREE_SPARE = (200, 200, 200)
MACRO_OUTLINE = (110, 110, 110)

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (215, 215, 215)
MACRO = (170, 170, 170)

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
PAIR = re.compile(r"\( (\S+) (\S+) \)")
ROUTE = re.compile(r"\s*(?:\+ ROUTED|NEW) (\S+)(.*)")
SPECIAL = re.compile(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def say(text):
    print(f"layout_maps: {text}", flush=True)


def fail(text):
    print(f"layout_maps: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} not found: {path}")


def heat_colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(HEAT) - 1)
    low = np.floor(position).astype(int).clip(0, len(HEAT) - 2)
    part = (position - low)[..., None]
    return (HEAT[low] * (1 - part) + HEAT[low + 1] * part).round().astype(np.uint8)


# Drawing

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        height, width = self.pixels.shape[:2]
        x0, x1 = max(0, int(x0)), min(width, int(x1))
        y0, y1 = max(0, int(y0)), min(height, int(y1))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = colour

    def box(self, x0, y0, x1, y1, colour, thickness=1, dash=0):
        for offset in range(thickness):
            left, top, right, bottom = x0 - offset, y0 - offset, x1 + offset, y1 + offset
            if dash:
                for x in range(int(left), int(right) + 1, 2 * dash):
                    self.fill(x, top, min(x + dash, right + 1), top + 1, colour)
                    self.fill(x, bottom, min(x + dash, right + 1), bottom + 1, colour)
                for y in range(int(top), int(bottom) + 1, 2 * dash):
                    self.fill(left, y, left + 1, min(y + dash, bottom + 1), colour)
                    self.fill(right, y, right + 1, min(y + dash, bottom + 1), colour)
            else:
                self.fill(left, top, right + 1, top + 1, colour)
                self.fill(left, bottom, right + 1, bottom + 1, colour)
                self.fill(left, top, left + 1, bottom + 1, colour)
                self.fill(right, top, right + 1, bottom + 1, colour)

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        height, width = self.pixels.shape[:2]
        steps = max(abs(x1 - x0), abs(y1 - y0)) + 1
        xs = np.rint(np.linspace(x0, x1, steps)).astype(int)
        ys = np.rint(np.linspace(y0, y1, steps)).astype(int)
        for offset in range(thickness):
            keep = (xs + offset >= 0) & (xs + offset < width) & (ys + offset >= 0) & (ys + offset < height)
            self.pixels[ys[keep] + offset, xs[keep] + offset] = colour

    def text(self, x, y, words, colour=BLACK, scale=2):
        for char in words.upper():
            rows = FONT.get(char, FONT["?"])
            for row in range(7):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def swatch(self, x, y, label):
        self.fill(x - 4, y - 4, x + 25, y + 17, EMPTY)
        self.text(x + 34, y, label)

    def heat_bar(self, x, y, height, label, ticks, top_value):
        self.text(x, y, label)
        y += 24
        steps = np.linspace(1.0, 0.0, height)
        self.pixels[y:y + height, x:x + 24] = heat_colour(steps)[:, None, :]
        self.box(x, y, x + 23, y + height - 1, BLACK)
        for tick in ticks:
            ty = y + int(round((1.0 - tick / top_value) * (height - 1)))
            self.fill(x + 24, ty, x + 30, ty + 1, BLACK)
            self.text(x + 34, ty - 7, f"{tick:g}")

    def save(self, path):
        height, width = self.pixels.shape[:2]
        raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
        raw[:, 1:] = self.pixels.reshape(height, width * 3)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw.tobytes(), 6)) + chunk(b"IEND", b""))


# Die microns to canvas pixels, y up
class Frame:
    def __init__(self, left, top, scale, die):
        self.left, self.top, self.scale = left, top, scale
        self.die = die

    def x(self, value):
        return int(round(self.left + (value - self.die[0]) * self.scale))

    def y(self, value):
        return int(round(self.top + (self.die[3] - value) * self.scale))

    def rect(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)

    @property
    def width(self):
        return self.x(self.die[2]) - self.left

    @property
    def height(self):
        return self.y(self.die[1]) - self.top


# Library views

def read_lef(paths):
    layers, order, masters = {}, [], {}
    for path in paths:
        need_file(path, "LEF file")
        try:
            parse_lef(path, layers, order, masters)
        except (ValueError, IndexError) as error:
            fail(f"{path}: cannot parse ({error})")
    routing = [name for name in order if layers[name].get("type") == "ROUTING"]
    return layers, routing, masters


def parse_lef(path, layers, order, masters):
    macro = pin = layer = None
    in_obs = in_properties = False
    obs_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if in_properties:
                in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                continue
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
                continue
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}, "obs": []}
                    masters[words[1]] = macro
                    layer = None
                elif key == "LAYER" and len(words) == 2:
                    layer = layers.setdefault(words[1], {"name": words[1]})
                    if words[1] not in order:
                        order.append(words[1])
                elif layer is not None and key == "END" and words[1:2] == [layer["name"]]:
                    layer = None
                elif layer is not None and key in ("DIRECTION", "TYPE"):
                    layer.setdefault(key.lower(), words[1])
                continue
            if key == "END" and words[1:2] == [macro["name"]]:
                macro = pin = None
                in_obs = False
            elif pin is not None:
                if key == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
            elif in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    obs_layer = words[1]
                elif key == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    macro["obs"].append((obs_layer, *[float(value) for value in values[:4]]))
            elif key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"].setdefault(pin, "INPUT")
            elif key == "OBS":
                in_obs = True


# Layout

def read_def(path, routed_layers=None, route_nets=None):
    need_file(path, "DEF file")
    try:
        return parse_def(path, routed_layers, route_nets)
    except (ValueError, IndexError) as error:
        fail(f"{path}: cannot parse ({error})")


# With route_nets, the wires of those nets alone are kept, net by net
def parse_def(path, routed_layers, route_nets=None):
    design = {"units": None, "die": None, "rows": [], "tracks": {}, "gcell": {}, "components": [],
              "blockages": [], "routing_blockages": [], "nets": [], "special": [], "segments": {},
              "net_segments": {}}
    section = None
    statement = ""
    net = None
    ended = False
    with open(path) as lines:
        for line in lines:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif key == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    at = words.index("LAYER")
                    for name in words[at + 1:]:
                        if name != ";":
                            design["tracks"].setdefault((name, words[1]), set()).update(
                                range(start, start + count * step, step))
                elif key == "GCELLGRID":
                    design["gcell"].setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                elif key in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = key
                continue

            if line.startswith("END "):
                section = None
                statement = ""
                continue

            if section == "COMPONENTS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        design["components"].append((words[1], words[2], int(words[at + 2]), int(words[at + 3]),
                                                     words[at + 5]))
                        break
                else:
                    design["components"].append((words[1], words[2], None, None, None))

            elif section == "BLOCKAGES":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                corners = [int(a) for pair in PAIR.findall(" ".join(words)) for a in pair]
                if len(corners) == 4 and words[1] == "PLACEMENT":
                    design["blockages"].append(tuple(corners))
                elif len(corners) == 4 and words[1] == "LAYER":
                    design["routing_blockages"].append((words[2], *corners))

            elif section == "SPECIALNETS" and routed_layers is not None:
                match = SPECIAL.match(line)
                if match and match.group(1) in routed_layers:
                    points = POINT.findall(match.group(3))
                    if len(points) >= 2:
                        design["special"].append((match.group(1), int(match.group(2)), points))

            elif section == "NETS" and routed_layers is None:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                head = statement.split(" + ", 1)[0]
                statement = ""
                words = head.split(None, 2)
                design["nets"].append((words[1], PAIR.findall(words[2]) if len(words) > 2 else []))

            elif section == "NETS":
                if route_nets is not None and line.lstrip().startswith("- "):
                    net = line.split()[1]
                    continue
                match = ROUTE.match(line)
                if match is None:
                    continue
                layer = match.group(1)
                if layer not in routed_layers or (route_nets is not None and net not in route_nets):
                    continue
                points = POINT.findall(match.group(2))
                if len(points) < 2:
                    continue
                if route_nets is not None:
                    wires = design["net_segments"].setdefault(net, ([], [], [], []))
                else:
                    wires = design["segments"].setdefault(layer, ([], [], [], []))
                x_previous = y_previous = None
                for x_text, y_text in points:
                    x = x_previous if x_text == "*" else int(x_text)
                    y = y_previous if y_text == "*" else int(y_text)
                    if x_previous is not None:
                        wires[0].append(x_previous)
                        wires[1].append(y_previous)
                        wires[2].append(x)
                        wires[3].append(y)
                    x_previous, y_previous = x, y

    if not ended:
        fail(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA statement")
    if not design["components"]:
        fail(f"{path}: no COMPONENTS read")
    return design


# Add the weighted overlap of spans with the bins of one grid row each
def spread(grid, along_low, along_high, across, weight, origin, step):
    rows, columns = grid.shape
    low = (along_low - origin) / step
    high = (along_high - origin) / step
    first = np.floor(low).astype(int)
    last = np.floor(np.maximum(high - 1e-9, low)).astype(int)
    keep = (across >= 0) & (across < rows) & (last >= 0) & (first < columns)
    low, high, first, last, across, weight = (a[keep] for a in (low, high, first, last, across, weight))
    clipped_first = first.clip(0, columns - 1)
    clipped_last = last.clip(0, columns - 1)
    single = clipped_first == clipped_last
    np.add.at(grid, (across[single], clipped_first[single]),
              (np.minimum(high, clipped_last + 1) - np.maximum(low, clipped_first))[single] * weight[single] * step)
    many = ~single
    np.add.at(grid, (across[many], clipped_first[many]),
              (clipped_first + 1 - np.maximum(low, clipped_first))[many] * weight[many] * step)
    np.add.at(grid, (across[many], clipped_last[many]),
              (np.minimum(high, clipped_last + 1) - clipped_last)[many] * weight[many] * step)
    inner = np.zeros((rows, columns + 1))
    np.add.at(inner, (across[many], clipped_first[many] + 1), weight[many] * step)
    np.add.at(inner, (across[many], clipped_last[many]), -weight[many] * step)
    grid += np.cumsum(inner, axis=1)[:, :columns]


def place_rect(master, x, y, orient, units):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def transform_obs(master, x, y, orient, units, rect):
    width, height = master["size"]
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return x / units + min(ax, bx), y / units + min(ay, by), x / units + max(ax, bx), y / units + max(ay, by)


def unit_of(name):
    for prefix, unit in UNIT_RULES:
        if name.startswith(prefix):
            return unit
    return name.split(".", 1)[0] if "." in name else None


# Vote every flat cell into the units of the named cells that edges reach
# first. A loop through flat cells is cut where the search meets itself.
def cone_votes(edges, anchor, unit_count):
    votes = [None] * len(edges)
    state = bytearray(len(edges))
    for start in range(len(edges)):
        if anchor[start] >= 0 or state[start]:
            continue
        state[start] = 1
        stack = [[start, 0]]
        while stack:
            top = stack[-1]
            node, at = top
            if at < len(edges[node]):
                top[1] += 1
                following = edges[node][at]
                if anchor[following] < 0 and state[following] == 0:
                    state[following] = 1
                    stack.append([following, 0])
                continue
            stack.pop()
            total = np.zeros(unit_count)
            for following in edges[node]:
                if anchor[following] >= 0:
                    total[anchor[following]] += 1.0
                elif votes[following] is not None:
                    total += votes[following]
            weight = total.sum()
            votes[node] = total / weight if weight > 0 else None
            state[node] = 2
    return votes


# Maps

def setup_views(path):
    need_file(path, "setup file")
    try:
        setup = json.loads(Path(path).read_text())
        lefs = [setup["tech_lef"], *setup["cell_lefs"], *setup["macro_lefs"]]
    except (ValueError, KeyError) as error:
        fail(f"{path}: not a setup file ({error})")
    return setup, lefs


def instances(design, masters):
    units = design["units"]
    cells, macros, missing, unplaced = [], [], set(), 0
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            missing.add(master_name)
            continue
        if x is None:
            unplaced += 1
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macros.append((name, master, x, y, orient))
        elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
            cells.append((name, master, x, y, orient))
    if missing:
        fail(f"no LEF view for {len(missing)} masters, for example {sorted(missing)[0]}")
    if unplaced:
        fail(f"{unplaced} components are not placed")
    return cells, macros


def draw_macros(canvas, frame, macros, units, halo, outline=BLACK, fills=None):
    for index, (name, master, x, y, orient) in enumerate(macros):
        x0, y0, x1, y1 = place_rect(master, x, y, orient, units)
        if fills is not None:
            canvas.fill(*frame.rect(x0, y0, x1, y1), fills[index] if isinstance(fills, list) else fills)
        canvas.box(*frame.rect(x0, y0, x1, y1), outline, thickness=2)
        if halo:
            canvas.box(*frame.rect(x0 - halo, y0 - halo, x1 + halo, y1 + halo), outline, dash=3)


def density_map(design, masters, halo, scale, out_path, title):
    units = design["units"]
    cells, macros = instances(design, masters)
    die = [value / units for value in design["die"]]
    if not design["rows"]:
        fail("placed DEF has no ROW statements")
    row_height = min(master["size"][1] for _, master, *_ in cells)
    row_box = (min(r[0] for r in design["rows"]) / units, min(r[1] for r in design["rows"]) / units,
               max(r[0] + r[2] * r[4] for r in design["rows"]) / units,
               max(r[1] for r in design["rows"]) / units + row_height)

    # Bin the rows on whole rows and sites, near 5 um
    rows_per_bin = max(1, round(5.0 / row_height))
    bin_size = rows_per_bin * row_height
    columns = int(np.ceil((row_box[2] - row_box[0]) / bin_size - 1e-9))
    rows = int(np.ceil((row_box[3] - row_box[1]) / bin_size - 1e-9))
    say(f"density: {len(cells)} standard cells, {len(macros)} macros, bins {bin_size:.3f} um ({rows_per_bin} rows), "
        f"{columns} x {rows}")

    # Sum row area and cell area per bin
    row_area = np.zeros((rows, columns))
    row_x = np.array([r[0] / units for r in design["rows"]])
    row_y = np.array([r[1] / units for r in design["rows"]])
    row_w = np.array([r[2] * r[4] / units for r in design["rows"]])
    spread(row_area, row_x, row_x + row_w, ((row_y + row_height / 2 - row_box[1]) // bin_size).astype(int),
           np.full(len(row_x), row_height), row_box[0], bin_size)
    cell_area = np.zeros((rows, columns))
    boxes = np.array([place_rect(master, x, y, orient, units) for _, master, x, y, orient in cells])
    spread(cell_area, boxes[:, 0], boxes[:, 2], (((boxes[:, 1] + boxes[:, 3]) / 2 - row_box[1]) // bin_size).astype(int),
           boxes[:, 3] - boxes[:, 1], row_box[0], bin_size)
    has_rows = row_area > 0.05 * bin_size * bin_size
    density = np.where(has_rows, cell_area / np.maximum(row_area, 1e-12), 0.0)

    # Report the peaks
    total = cell_area.sum() / row_area.sum()
    say(f"density: cell area {cell_area.sum():.0f} um2 over row area {row_area.sum():.0f} um2 ({total:.3f}), "
        f"bins with rows {has_rows.sum()}, max {density.max():.3f}, bins above 0.9: {(density > 0.9).sum()}")
    order = np.argsort(density, axis=None)[::-1][:8]
    for flat in order:
        row, column = divmod(int(flat), columns)
        say(f"density: peak {density[row, column]:.3f} at x {row_box[0] + (column + 0.5) * bin_size:.1f} "
            f"y {row_box[1] + (row + 0.5) * bin_size:.1f} um")

    # Draw the bins, macros, halos and blockages
    frame = Frame(20, 70, scale, die)
    canvas = Canvas(frame.left + frame.width + 230, frame.top + frame.height + 40)
    canvas.text(20, 14, title)
    canvas.text(20, 40, f"Cell area / row area, {bin_size:.2f} um bins, mean {total:.2f}, max {density.max():.2f}")
    canvas.fill(*frame.rect(*die), EMPTY)
    colours = heat_colour(density)
    for row in range(rows):
        for column in range(columns):
            if has_rows[row, column]:
                x0 = row_box[0] + column * bin_size
                y0 = row_box[1] + row * bin_size
                canvas.fill(*frame.rect(x0, y0, min(x0 + bin_size, row_box[2]), min(y0 + bin_size, row_box[3])),
                            colours[row, column])
    draw_macros(canvas, frame, macros, units, halo, outline=WHITE, fills=MACRO)
    for x0, y0, x1, y1 in design["blockages"]:
        canvas.box(*frame.rect(x0 / units, y0 / units, x1 / units, y1 / units), BLACK, dash=2)
    canvas.box(*frame.rect(*die), BLACK, thickness=2)
    bar_x = frame.left + frame.width + 30
    canvas.heat_bar(bar_x, frame.top, 320, "Density", [0, 0.25, 0.5, 0.75, 1.0], 1.0)
    legend_y = frame.top + 400
    canvas.swatch(bar_x, legend_y, "Macro")
    canvas.fill(bar_x, legend_y, bar_x + 21, legend_y + 13, MACRO)
    canvas.box(bar_x, legend_y, bar_x + 20, legend_y + 12, WHITE, thickness=2)
    canvas.swatch(bar_x, legend_y + 30, f"Halo {halo:g} um")
    canvas.box(bar_x, legend_y + 30, bar_x + 20, legend_y + 42, WHITE, dash=3)
    canvas.swatch(bar_x, legend_y + 60, "Blockage")
    canvas.box(bar_x, legend_y + 60, bar_x + 20, legend_y + 72, BLACK, dash=2)
    canvas.swatch(bar_x, legend_y + 90, "No rows")
    canvas.save(out_path)
    say(f"density: written {out_path}")


def unit_map(design, masters, scale, out_path, title):
    units = design["units"]
    cells, macros = instances(design, masters)
    die = [value / units for value in design["die"]]
    if not design["nets"]:
        fail("placed DEF has no NETS section, so cells cannot be attributed")

    # Index cells and macros, with the unit of every named one
    members = cells + macros
    index = {name: at for at, (name, *_) in enumerate(members)}
    names = sorted({unit for unit in (unit_of(name) for name, *_ in members) if unit})
    unit_index = {unit: at for at, unit in enumerate(names)}
    anchor = [unit_index.get(unit_of(name), -1) for name, *_ in members]

    # Link drivers to loads
    fanout = [[] for _ in members]
    fanin = [[] for _ in members]
    unknown_pins = 0
    for _, connections in design["nets"]:
        drivers, loads = [], []
        for instance, pin in connections:
            at = index.get(instance)
            if at is None:
                continue
            direction = members[at][1]["pins"].get(pin.replace("\\", ""))
            if direction is None:
                unknown_pins += 1
            elif direction == "OUTPUT":
                drivers.append(at)
            elif direction == "INPUT":
                loads.append(at)
        for driver in drivers:
            fanout[driver].extend(loads)
        for load in loads:
            fanin[load].extend(drivers)
    if unknown_pins:
        fail(f"{unknown_pins} net connections name pins missing from the LEF views")

    # Vote forward to the first named cells, then backward
    started = time.time()
    forward = cone_votes(fanout, anchor, len(names))
    backward = cone_votes(fanin, anchor, len(names))
    assigned = np.array(anchor)
    by_name = by_output = by_input = 0
    for at in range(len(cells)):
        if anchor[at] >= 0:
            by_name += 1
        elif forward[at] is not None:
            assigned[at] = int(np.argmax(forward[at]))
            by_output += 1
        elif backward[at] is not None:
            assigned[at] = int(np.argmax(backward[at]))
            by_input += 1
    unattributed = len(cells) - by_name - by_output - by_input
    say(f"units: {len(cells)} standard cells: {by_name} by name, {by_output} by output cone, "
        f"{by_input} by input cone, {unattributed} unattributed ({time.time() - started:.1f} s)")

    # Report where each unit sits
    boxes = np.array([place_rect(master, x, y, orient, units) for _, master, x, y, orient in members])
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    counts = []
    for unit, at in unit_index.items():
        chosen = np.flatnonzero(assigned[:len(cells)] == at)
        counts.append(len(chosen))
        if len(chosen):
            low = np.percentile(centres[chosen], 10, axis=0)
            high = np.percentile(centres[chosen], 90, axis=0)
            say(f"units: {unit:28s} {len(chosen):6d} cells, named {sum(anchor[i] == at for i in chosen):6d}, "
                f"10-90% x {low[0]:.0f}-{high[0]:.0f} y {low[1]:.0f}-{high[1]:.0f} um")
        else:
            say(f"units: {unit:28s} {0:6d} cells")

    # Draw every cell in its unit colour
    frame = Frame(20, 70, scale, die)
    canvas = Canvas(frame.left + frame.width + 460, max(frame.top + frame.height + 40, 110 + 30 * len(names)))
    canvas.text(20, 14, title)
    canvas.text(20, 40, f"{by_name} named, {by_output} by output, {by_input} by input, {unattributed} unattributed")
    canvas.fill(*frame.rect(*die), (245, 245, 245))
    colours = [PALETTE[at % len(PALETTE)] for at in range(len(names))]
    for at in range(len(cells)):
        colour = colours[assigned[at]] if assigned[at] >= 0 else UNATTRIBUTED
        x0, y0, x1, y1 = frame.rect(*boxes[at])
        canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), colour)
    tints = [tuple(int(255 - (255 - c) * 0.45) for c in colours[assigned[len(cells) + at]]) if assigned[len(cells) + at] >= 0
             else EMPTY for at in range(len(macros))]
    draw_macros(canvas, frame, macros, units, 0, outline=BLACK, fills=tints)
    canvas.box(*frame.rect(*die), BLACK, thickness=2)

    # Draw the legend
    legend_x = frame.left + frame.width + 30
    legend_y = frame.top
    for at, unit in enumerate(names):
        canvas.fill(legend_x, legend_y, legend_x + 20, legend_y + 14, colours[at])
        canvas.text(legend_x + 30, legend_y, f"{unit} {counts[at]}")
        legend_y += 30
    canvas.fill(legend_x, legend_y, legend_x + 20, legend_y + 14, UNATTRIBUTED)
    canvas.text(legend_x + 30, legend_y, f"Unattributed {unattributed}")
    canvas.text(legend_x, legend_y + 40, "Macros tinted by unit")
    canvas.save(out_path)
    say(f"units: written {out_path}")


def spares_map(design, masters, halo, pitch, logic_kinds, scale, out_path, title):
    units = design["units"]
    cells, macros = instances(design, masters)
    die = [value / units for value in design["die"]]
    named = sum(1 for name, *_ in design["components"] if name.startswith("spare_"))
    if not named:
        say("spares: no spare cells in the placed DEF, spares map not drawn")
        return
    if pitch is None or logic_kinds is None:
        fail("no spare(pitch) or spare(logic) in flow/config.tcl")
    if not design["rows"]:
        fail("placed DEF has no ROW statements")

    # Sort the spares into groups by name and by tie class
    spares, others = [], []
    for cell in cells:
        name, master = cell[0], cell[1]
        if not name.startswith("spare_"):
            others.append(cell)
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            fail(f"spare cell {name} has no cluster in its name")
        kind = match.group(3)
        words = kind.rsplit("_", 1)
        if "TIE" in master["class"]:
            group = "tie"
        elif kind == "gate":
            group = "gate"
        elif re.fullmatch(r"(pix|fab)_flop_\d+", kind):
            group = kind[:3]
        elif len(words) == 2 and words[0] in logic_kinds and words[1].isdigit():
            group = "logic"
        else:
            fail(f"spare cell {name} is of no kind in spare(logic)")
        spares.append((name, (int(match.group(1)), int(match.group(2))), group,
                       place_rect(master, *cell[2:], units)))
    if len(spares) != named:
        fail(f"{named - len(spares)} spare components are not standard cells")

    # Take each cluster's point as the centre of its cells
    # The flow moves a grid point that falls on a macro's edge onto the rows,
    # so the grid alone does not give it.
    row_height = min(master["size"][1] for _, master, *_ in cells)
    clusters = sorted({point for _, point, _, _ in spares})
    points = {}
    for point in clusters:
        boxes = [box for _, spare_point, _, box in spares if spare_point == point]
        points[point] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                         sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    counts = {group: sum(1 for spare in spares if spare[2] == group) for group, *_ in SPARE_GROUPS}
    fab_clusters = len({point for _, point, group, _ in spares if group == "fab"})
    say(f"spares: {len(spares)} cells in {len(clusters)} clusters, pitch {pitch:g} um, "
        f"columns 0-{max(c for c, _ in clusters)}, rows 0-{max(r for _, r in clusters)}, "
        f"clk_fab flops in {fab_clusters} clusters")
    say("spares: " + ", ".join(f"{label} {counts[group]}" for group, label, _ in SPARE_GROUPS))

    # Report how far the spares spread around their cluster's centre
    distances = [max(abs((box[0] + box[2]) / 2 - points[point][0]), abs((box[1] + box[3]) / 2 - points[point][1]))
                 for _, point, _, box in spares]
    farthest = int(np.argmax(distances))
    say(f"spares: cell centres within {distances[farthest]:.2f} um of their cluster's centre "
        f"(median {np.median(distances):.2f} um, farthest {spares[farthest][0]})")

    # Draw the rows, the other cells, macros, halos and blockages
    frame = Frame(20, 70, scale, die)
    canvas = Canvas(frame.left + frame.width + 300, frame.top + frame.height + 40)
    canvas.text(20, 14, title)
    canvas.text(20, 40, f"{len(clusters)} clusters, {len(spares)} spare cells, pitch {pitch:g} um")
    canvas.fill(*frame.rect(*die), EMPTY)
    for x, y, count, _, step, _ in design["rows"]:
        canvas.fill(*frame.rect(x / units, y / units, (x + count * step) / units, y / units + row_height), WHITE)
    for _, master, x, y, orient in others:
        x0, y0, x1, y1 = frame.rect(*place_rect(master, x, y, orient, units))
        canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), SPARE_BACKGROUND)
    draw_macros(canvas, frame, macros, units, halo, outline=WHITE, fills=MACRO)
    for x0, y0, x1, y1 in design["blockages"]:
        canvas.box(*frame.rect(x0 / units, y0 / units, x1 / units, y1 / units), BLACK, dash=2)
    canvas.box(*frame.rect(*die), BLACK, thickness=2)

    # Draw every spare at least SPARE_MARK pixels wide, then ring the points
    half = SPARE_MARK // 2
    for group, _, colour in SPARE_GROUPS:
        for _, _, kind, box in spares:
            if kind == group:
                x0, y0, x1, y1 = frame.rect(*box)
                cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
                canvas.fill(min(x0, cx - half), min(y0, cy - half), max(x1, cx - half + SPARE_MARK),
                            max(y1, cy - half + SPARE_MARK), colour)
    for point in clusters:
        cx, cy = frame.x(points[point][0]), frame.y(points[point][1])
        canvas.box(cx - 9, cy - 9, cx + 9, cy + 9, BLACK)

    # Draw the legend
    legend_x = frame.left + frame.width + 30
    legend_y = frame.top
    for group, label, colour in SPARE_GROUPS:
        canvas.swatch(legend_x, legend_y, f"{label} {counts[group]}")
        canvas.fill(legend_x + 6, legend_y, legend_x + 16, legend_y + 10, colour)
        legend_y += 30
    canvas.swatch(legend_x, legend_y, f"Cluster {len(clusters)}")
    canvas.box(legend_x + 2, legend_y - 2, legend_x + 20, legend_y + 14, BLACK)
    canvas.text(legend_x, legend_y + 30, "Spares drawn at")
    canvas.text(legend_x, legend_y + 50, f"least {SPARE_MARK} px wide")
    legend_y += 100
    canvas.swatch(legend_x, legend_y, "Other cells")
    canvas.fill(legend_x, legend_y, legend_x + 21, legend_y + 13, WHITE)
    canvas.fill(legend_x + 4, legend_y + 3, legend_x + 17, legend_y + 10, SPARE_BACKGROUND)
    canvas.swatch(legend_x, legend_y + 30, "Macro")
    canvas.fill(legend_x, legend_y + 30, legend_x + 21, legend_y + 43, MACRO)
    canvas.box(legend_x, legend_y + 30, legend_x + 20, legend_y + 42, WHITE, thickness=2)
    canvas.swatch(legend_x, legend_y + 60, f"Halo {halo:g} um")
    canvas.box(legend_x, legend_y + 60, legend_x + 20, legend_y + 72, WHITE, dash=3)
    canvas.swatch(legend_x, legend_y + 90, "Blockage")
    canvas.box(legend_x, legend_y + 90, legend_x + 20, legend_y + 102, BLACK, dash=2)
    canvas.swatch(legend_x, legend_y + 120, "No rows")
    canvas.save(out_path)
    say(f"spares: written {out_path}")


def routing_map(design, layers, routing, masters, signal, bin_gcells, scale, overflow, out_path, title):
    units = design["units"]
    die_dbu = design["die"]
    die = [value / units for value in die_dbu]
    _, macros = instances(design, masters)
    first, last = routing.index(signal[0]), routing.index(signal[-1])
    signal_layers = routing[first:last + 1]

    # Bin on the global router's grid
    grid = design["gcell"]
    if "X" not in grid or "Y" not in grid:
        fail("routed DEF has no GCELLGRID statements")
    gcell = grid["X"][0][2]
    origin_x, origin_y = grid["X"][0][0], grid["Y"][0][0]
    step = bin_gcells * gcell
    columns = int(np.ceil((die_dbu[2] - origin_x) / step))
    rows = int(np.ceil((die_dbu[3] - origin_y) / step))
    say(f"routing: bins of {bin_gcells} global cells, {step / units:.3f} um, {columns} x {rows}, "
        f"layers {' '.join(signal_layers)}")

    # Collect macro obstructions, routing blockages and supply wires
    used = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    capacity = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    obstructions = {layer: [] for layer in signal_layers}
    for name, master, x, y, orient in macros:
        for layer, *rect in master["obs"]:
            if layer in obstructions:
                obstructions[layer].append(tuple(v * units for v in transform_obs(master, x, y, orient, units, rect)))
    for layer, x0, y0, x1, y1 in design["routing_blockages"]:
        if layer in obstructions:
            obstructions[layer].append((x0, y0, x1, y1))
    for layer, width, points in design["special"]:
        (ax, ay), (bx, by) = points[0], points[1]
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        half = width / 2
        obstructions[layer].append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))

    for layer in signal_layers:
        direction = layers[layer].get("direction")
        if direction not in used:
            fail(f"tech LEF gives no direction for {layer}")
        horizontal = direction == "HORIZONTAL"

        # Mark blocked track pieces on a grid of 1/20 bin along the tracks
        tracks = np.array(sorted(design["tracks"].get((layer, "Y" if horizontal else "X"), ())))
        if len(tracks) < 2:
            fail(f"routed DEF has no {'Y' if horizontal else 'X'} TRACKS for {layer}")
        pitch = float(np.median(np.diff(tracks)))
        piece = step / 20
        along_origin = origin_x if horizontal else origin_y
        pieces = (columns if horizontal else rows) * 20
        free = np.ones((len(tracks), pieces), dtype=bool)
        along_end = die_dbu[2] if horizontal else die_dbu[3]
        along_start = die_dbu[0] if horizontal else die_dbu[1]
        free[:, :max(0, int((along_start - along_origin) // piece))] = False
        free[:, int(np.ceil((along_end - along_origin) / piece)):] = False
        for x0, y0, x1, y1 in obstructions[layer]:
            low, high = (y0, y1) if horizontal else (x0, x1)
            start, end = (x0, x1) if horizontal else (y0, y1)
            first_track = np.searchsorted(tracks, low - pitch / 2, side="right")
            last_track = np.searchsorted(tracks, high + pitch / 2, side="left")
            free[first_track:last_track,
                 max(0, int((start - along_origin) // piece)):max(0, int(np.ceil((end - along_origin) / piece)))] = False

        # Sum free track length per bin
        per_bin = free.reshape(len(tracks), -1, 20).sum(axis=2) * (piece / units)
        track_bin = ((tracks - (origin_y if horizontal else origin_x)) // step).astype(int)
        keep = (track_bin >= 0) & (track_bin < (rows if horizontal else columns))
        layer_capacity = np.zeros((rows, columns) if horizontal else (columns, rows))
        np.add.at(layer_capacity, track_bin[keep], per_bin[keep])
        if not horizontal:
            layer_capacity = layer_capacity.T
        capacity[direction] += layer_capacity

        # Sum wire length per bin, wrong-way pieces included
        lists = design["segments"].get(layer, ([], [], [], []))
        xa, ya, xb, yb = (np.array(values, dtype=float) for values in lists)
        layer_used = np.zeros((rows, columns))
        flat = ya == yb
        upright = (xa == xb) & ~flat
        if len(xa):
            low, high = np.minimum(xa[flat], xb[flat]), np.maximum(xa[flat], xb[flat])
            spread(layer_used, low / units, high / units, ((ya[flat] - origin_y) // step).astype(int),
                   np.ones(flat.sum()), origin_x / units, step / units)
            low, high = np.minimum(ya[upright], yb[upright]), np.maximum(ya[upright], yb[upright])
            transposed = np.zeros((columns, rows))
            spread(transposed, low / units, high / units, ((xa[upright] - origin_x) // step).astype(int),
                   np.ones(upright.sum()), origin_y / units, step / units)
            layer_used += transposed.T
        used[direction] += layer_used
        along_pieces = (flat if horizontal else upright).sum()
        say(f"routing: {layer} {direction.lower():10s} pitch {pitch / units:.3f} um, {len(tracks)} tracks, "
            f"{len(xa)} wires ({len(xa) - along_pieces} wrong-way), used {layer_used.sum():.0f} um of "
            f"{layer_capacity.sum():.0f} um ({layer_used.sum() / max(layer_capacity.sum(), 1e-9):.3f})")

    # Report the busiest bins
    bin_um = step / units
    ratios = {}
    for direction in used:
        has_capacity = capacity[direction] > 0.02 * capacity[direction].max()
        ratio = np.where(has_capacity, used[direction] / np.maximum(capacity[direction], 1e-9), 0.0)
        ratios[direction] = (ratio, has_capacity)
        say(f"routing: {direction.lower()} used {used[direction].sum():.0f} um of {capacity[direction].sum():.0f} um, "
            f"max bin {ratio.max():.3f}, bins above 0.5 {(ratio > 0.5).sum()}, above 0.7 {(ratio > 0.7).sum()}")
        for flat in np.argsort(ratio, axis=None)[::-1][:6]:
            row, column = divmod(int(flat), columns)
            say(f"routing: {direction.lower()} peak {ratio[row, column]:.3f} at x "
                f"{(origin_x / units) + (column + 0.5) * bin_um:.1f} y {(origin_y / units) + (row + 0.5) * bin_um:.1f} um")

    # Draw the horizontal and vertical panels side by side
    panel_gap = 40
    left = Frame(20, 96, scale, die)
    right = Frame(left.left + left.width + panel_gap, 96, scale, die)
    canvas = Canvas(right.left + right.width + 230, left.top + left.height + 40)
    canvas.text(20, 14, title)
    top_value = 1.0
    canvas.text(20, 40, f"Used / free track length on {signal_layers[0]}-{signal_layers[-1]}, "
                        f"{bin_um:.2f} um bins, overflow tiles {len(overflow)}")
    for frame, direction in ((left, "HORIZONTAL"), (right, "VERTICAL")):
        ratio, has_capacity = ratios[direction]
        canvas.text(frame.left, frame.top - 26, f"{direction.lower()} layers, max {ratio.max():.2f}")
        canvas.fill(*frame.rect(*die), EMPTY)
        colours = heat_colour(ratio / top_value)
        for row in range(rows):
            for column in range(columns):
                if has_capacity[row, column]:
                    x0 = (origin_x + column * step) / units
                    y0 = (origin_y + row * step) / units
                    canvas.fill(*frame.rect(x0, y0, min(x0 + bin_um, die[2]), min(y0 + bin_um, die[3])),
                                colours[row, column])
        draw_macros(canvas, frame, macros, units, 0, outline=WHITE)
        canvas.box(*frame.rect(*die), BLACK, thickness=2)
        for kind, x0, y0, x1, y1 in overflow:
            if direction.lower() in kind.lower() or ("horizontal" not in kind.lower() and "vertical" not in kind.lower()):
                cx, cy = frame.x((x0 + x1) / 2), frame.y((y0 + y1) / 2)
                canvas.box(cx - 5, cy - 5, cx + 5, cy + 5, BLACK, thickness=2)
                canvas.box(cx - 3, cy - 3, cx + 3, cy + 3, WHITE, thickness=2)
    bar_x = right.left + right.width + 30
    canvas.heat_bar(bar_x, right.top, 320, "Used/free", [0, 0.25, 0.5, 0.75, 1.0], top_value)
    legend_y = right.top + 400
    canvas.swatch(bar_x, legend_y, "GR overflow")
    canvas.box(bar_x + 5, legend_y + 1, bar_x + 15, legend_y + 11, BLACK, thickness=2)
    canvas.box(bar_x + 7, legend_y + 3, bar_x + 13, legend_y + 9, WHITE, thickness=2)
    canvas.swatch(bar_x, legend_y + 30, "Macro")
    canvas.box(bar_x, legend_y + 30, bar_x + 20, legend_y + 42, WHITE, thickness=2)
    canvas.save(out_path)
    say(f"routing: written {out_path}")


def net_table(design, path):
    nets = {}
    for name, connections in design["nets"]:
        if name in nets:
            fail(f"{path}: net {name} is given twice")
        nets[name] = frozenset(connections)
    return nets


def read_plan(path):
    need_file(path, "change plan")
    taken, bound, named = set(), [], set()
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "take" and len(fields) == 5:
                taken.add(fields[1])
            elif fields[0] == "bind" and len(fields) == 5:
                # A bind on a D pin marks the register whose input the change takes over
                if fields[4] != "D":
                    bound.append((fields[3], fields[4]))
            elif fields[0] == "net" and len(fields) == 5:
                named.add(fields[3])
            elif fields[0] != "pin" or len(fields) != 4:
                fail(f"{path}:{number}: unparsed plan line")
    if not taken:
        fail(f"{path}: the plan takes no spare")
    return taken, bound, named


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def eco_map(eco, eco_path, base, base_path, plan_path, layers, masters, logic_kinds, scale, out_path, title):
    units = eco["units"]
    cells, _ = instances(eco, masters)
    _, base_macros = instances(base, masters)
    die = [value / units for value in eco["die"]]
    if logic_kinds is None:
        fail("no spare(logic) in flow/config.tcl")

    # Compare the connections of every net with the base
    base_nets = net_table(base, base_path)
    eco_nets = net_table(eco, eco_path)
    new = eco_nets.keys() - base_nets.keys()
    removed = base_nets.keys() - eco_nets.keys()
    changed = {net for net in eco_nets.keys() & base_nets.keys() if eco_nets[net] != base_nets[net]}
    if not new and not removed and not changed:
        fail(f"{eco_path} and {base_path} connect every net alike, so there is no change to draw")
    moved = len(set(eco["components"]) ^ set(base["components"]))
    say(f"eco: {len(new)} new, {len(changed)} changed and {len(removed)} removed nets against the base, "
        f"{moved} component lines differ")

    # Find the nets on the spare pins and on the pins that the plan binds
    taken, bound, named = read_plan(plan_path) if plan_path else (set(), [], set())
    wanted = {instance for instance, _ in bound}
    pin_net = {}
    for net, connections in eco_nets.items():
        for instance, pin in connections:
            instance = unescape(instance)
            if instance.startswith("spare_") or instance in wanted:
                pin_net[(instance, pin)] = net
    bound_nets = set(named)
    for instance, pin in bound:
        if (instance, pin) not in pin_net:
            fail(f"{plan_path} binds {instance} {pin}, which is on no net of {eco_path}")
        bound_nets.add(pin_net[(instance, pin)])
    missing = bound_nets - eco_nets.keys()
    if missing:
        fail(f"{plan_path} names {len(missing)} nets that {eco_path} has not, for example {sorted(missing)[0]}")
    if plan_path:
        unchanged = sorted(bound_nets - changed - new)
        say(f"eco: the plan takes {len(taken)} spares and binds {len(bound_nets)} nets, {len(unchanged)} of them "
            f"unchanged" + (f" ({', '.join(unchanged[:3])})" if unchanged else ""))

    # Tell used spares from free ones
    # A free spare has its output open and its inputs on its cluster's tie
    # net, a free flop its D. Any other open spare is a broken change.
    spares = []
    for name, master, x, y, orient in cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            fail(f"spare cell {name} has no cluster in its name")
        kind = match.group(3)
        words = kind.rsplit("_", 1)
        tie = f"spare_{match.group(1)}_{match.group(2)}_low"
        on = {pin: pin_net.get((name, pin)) for pin in master["pins"]}
        inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
        if kind == "tielo":
            group, used = "tie", None
        elif re.fullmatch(r"(pix|fab)_flop_\d+", kind):
            if on.get("D") is None:
                fail(f"spare flop {name} has its D on no net")
            group, used = kind[:3], on["D"] != tie
        elif kind == "gate":
            group = "gate"
            used = on.get("GCLK") is not None or on.get("CLK") != tie or on.get("ENA") != tie
        elif len(words) == 2 and words[0] in logic_kinds and words[1].isdigit():
            group = "tie" if "TIE" in master["class"] else "logic"
            used = any(on[pin] for pin, direction in master["pins"].items() if direction == "OUTPUT")
        else:
            fail(f"spare cell {name} is of no kind in spare(logic)")
        if used is False and group not in ("pix", "fab") and any(on[pin] != tie for pin in inputs):
            fail(f"spare {name} has its output on no net and an input off its tie {tie}, so it is neither used "
                 f"nor free")
        spares.append((name, group, bool(used), (int(match.group(1)), int(match.group(2))),
                       place_rect(master, x, y, orient, units)))
    used = [spare for spare in spares if spare[2]]
    free = sum(1 for name, _, is_used, _, _ in spares if not is_used and not name.endswith("_tielo"))
    if not used:
        fail(f"{eco_path} holds no used spare")
    names = {spare[0] for spare in used}
    if taken - names:
        fail(f"{len(taken - names)} spares that the plan takes are free in {eco_path}, "
             f"for example {sorted(taken - names)[0]}")
    clusters = len({spare[3] for spare in used})
    say(f"eco: {len(used)} used spares in {clusters} clusters, {free} free spares"
        + (f", {len(names - taken)} used spares outside the plan" if plan_path else ""))

    # Read the wires of the nets to draw
    kinds = {net: "bound" for net in bound_nets}
    kinds.update({net: "other" for net in changed - bound_nets})
    kinds.update({net: "new" for net in new})
    say(f"eco: reading the wires of {len(kinds)} nets from {eco_path}")
    wires = read_def(eco_path, set(layers), set(kinds))["net_segments"]
    length = {kind: 0.0 for kind, *_ in ECO_NETS}
    for net, (x0, y0, x1, y1) in wires.items():
        length[kinds[net]] += (np.abs(np.subtract(x1, x0)).sum() + np.abs(np.subtract(y1, y0)).sum()) / units
    unrouted = sorted(set(kinds) - wires.keys())
    counts = Counter(kinds.values())
    for kind, label, _, _ in ECO_NETS:
        say(f"eco: {counts[kind]} {label.lower()}s, {length[kind]:.1f} um of wire on {layers[0]}-{layers[-1]}")
    if unrouted:
        say(f"eco: {len(unrouted)} nets have no wire and are drawn as straight lines, for example {unrouted[0]}")

    # Draw the base macros, the free spares and the ties, faint
    frame = Frame(20, 70, scale, die)
    canvas = Canvas(frame.left + frame.width + 330, max(frame.top + frame.height + 40, 560))
    canvas.text(20, 14, title)
    canvas.text(20, 40, f"{len(used)} used spares in {clusters} clusters, {counts['new']} new and "
                        f"{counts['bound'] + counts['other']} changed nets"
                        + (f", {len(removed)} removed" if removed else ""))
    canvas.fill(*frame.rect(*die), (248, 248, 248))
    for _, _, is_used, _, box in spares:
        if not is_used:
            x0, y0, x1, y1 = frame.rect(*box)
            canvas.fill(x0, y0, max(x1, x0 + 2), max(y1, y0 + 2), FREE_SPARE)
    draw_macros(canvas, frame, base_macros, base["units"], 0, outline=MACRO_OUTLINE)

    # Draw the wires, or a straight line from the first pin where a net has none
    centres = {}
    for name, master, x, y, orient in cells:
        x0, y0, x1, y1 = place_rect(master, x, y, orient, units)
        centres[name] = (frame.x((x0 + x1) / 2), frame.y((y0 + y1) / 2))
    for kind, _, colour, thickness in ECO_NETS:
        for net in sorted(net for net, net_kind in kinds.items() if net_kind == kind):
            if net in wires:
                for ax, ay, bx, by in zip(*wires[net]):
                    x0, y0, x1, y1 = frame.rect(min(ax, bx) / units, min(ay, by) / units,
                                                max(ax, bx) / units, max(ay, by) / units)
                    canvas.fill(x0, y0, x1 + thickness, y1 + thickness, colour)
                continue
            points = [centres[instance] for instance, _ in sorted(eco_nets[net]) if instance in centres]
            for point in points[1:]:
                canvas.line(*points[0], *point, colour, thickness)

    # Draw the used spares on top, each at least ECO_MARK pixels wide
    half = ECO_MARK // 2
    for group, _, colour in SPARE_GROUPS:
        for _, spare_group, is_used, _, box in used:
            if spare_group == group:
                x0, y0, x1, y1 = frame.rect(*box)
                cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
                left, top = min(x0, cx - half), min(y0, cy - half)
                right, bottom = max(x1, cx - half + ECO_MARK), max(y1, cy - half + ECO_MARK)
                canvas.fill(left, top, right, bottom, colour)
                canvas.box(left - 1, top - 1, right, bottom, BLACK)
    canvas.box(*frame.rect(*die), BLACK, thickness=2)

    # Draw the legend
    legend_x = frame.left + frame.width + 30
    legend_y = frame.top
    canvas.text(legend_x, legend_y, "Used spares")
    legend_y += 30
    for group, label, colour in SPARE_GROUPS:
        canvas.swatch(legend_x, legend_y, f"{label} {sum(1 for spare in used if spare[1] == group)}")
        canvas.fill(legend_x + 6, legend_y, legend_x + 16, legend_y + 10, colour)
        canvas.box(legend_x + 5, legend_y - 1, legend_x + 16, legend_y + 10, BLACK)
        legend_y += 30
    canvas.swatch(legend_x, legend_y, f"Free {free}")
    canvas.fill(legend_x + 6, legend_y, legend_x + 16, legend_y + 10, FREE_SPARE)
    legend_y += 50
    canvas.text(legend_x, legend_y, "Nets")
    legend_y += 30
    for kind, label, colour, thickness in ECO_NETS:
        canvas.swatch(legend_x, legend_y, f"{label} {counts[kind]}")
        canvas.fill(legend_x, legend_y + 5, legend_x + 21, legend_y + 5 + thickness, colour)
        legend_y += 30
    if unrouted:
        canvas.text(legend_x, legend_y, f"{len(unrouted)} without wire")
        canvas.text(legend_x, legend_y + 20, "drawn straight")
        legend_y += 50
    legend_y += 20
    canvas.swatch(legend_x, legend_y, "Base macro")
    canvas.box(legend_x, legend_y, legend_x + 20, legend_y + 12, MACRO_OUTLINE, thickness=2)
    canvas.save(out_path)
    say(f"eco: written {out_path}")


def read_overflow(path):
    need_file(path, "congestion report")
    tiles, kind = [], None
    violations = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                violations += 1
            match = BBOX.search(line)
            if match:
                tiles.append((kind or "", *[float(value) for value in match.groups()]))
    if len(tiles) != violations:
        fail(f"{path}: {violations} violations but {len(tiles)} bbox lines")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Draw density, unit, spare cell, routing and change maps of a layout")
    parser.add_argument("--setup", required=True, help="setup.json of the build")
    parser.add_argument("--placed", help="placed DEF, for the density, unit and spare cell maps")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--eco-base", help="base DEF of a metal-only change, the change map draws --routed against it")
    parser.add_argument("--eco-plan", help="spare plan of the change, for its spares and bound nets")
    parser.add_argument("--eco-png", default="eco.png", help="file name of the change map in --out")
    parser.add_argument("--maps", nargs="+", choices=["density", "units", "spares", "routing", "eco"],
                        help="maps to draw (default: every map that the inputs allow)")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--name", default="", help="layout name for the titles")
    parser.add_argument("--halo", type=float, help="macro halo in um (default: flow/config.tcl)")
    parser.add_argument("--route-bin", type=int, default=4, help="routing bin in global cells")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()
    started = time.time()

    # Read the halo and the spare grid from the flow settings
    config = Path(__file__).resolve().parent / "config.tcl"
    settings = config.read_text() if config.is_file() else ""
    halo = args.halo
    if halo is None:
        match = re.search(r"set floorplan\(halo\)\s+([\d.]+)", settings)
        if match is None:
            fail(f"no floorplan(halo) in {config}, give --halo")
        halo = float(match.group(1))
    match = re.search(r"set spare\(pitch\)\s+([\d.]+)", settings)
    spare_pitch = float(match.group(1)) if match else None
    match = re.search(r"set spare\(logic\)\s+\{([^}]*)\}", settings)
    logic_kinds = set(match.group(1).split()[0::3]) if match else None

    # Check every input before the long reads
    for path, what in ((args.setup, "setup file"), (args.placed, "placed DEF"), (args.routed, "routed DEF"),
                       (args.congestion, "congestion report"), (args.eco_base, "base DEF"),
                       (args.eco_plan, "change plan")):
        if path is not None:
            need_file(path, what)
    if args.congestion and not args.routed:
        fail("--congestion needs --routed")
    maps = set(args.maps or ["density", "units", "spares", "routing", "eco"])
    if args.maps is None:
        maps -= set() if args.placed else {"density", "units", "spares"}
        maps -= set() if args.eco_base else {"eco"}
    if maps & {"density", "units", "spares"} and not args.placed:
        fail("the density, unit and spare cell maps need --placed")
    if args.maps and "routing" in maps and not args.routed:
        fail("the routing map needs --routed")
    if "eco" in maps and not (args.routed and args.eco_base):
        fail("the change map needs --routed and --eco-base")
    if args.eco_plan and "eco" not in maps:
        fail("--eco-plan is read by the change map alone")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f" {args.name}" if args.name else ""

    overflow = read_overflow(args.congestion) if args.congestion else []
    if args.congestion:
        say(f"read {len(overflow)} overflow tiles from {args.congestion}")
    setup, lefs = setup_views(args.setup)
    say(f"reading {len(lefs)} LEF files")
    layers, routing, masters = read_lef(lefs)
    say(f"read {len(masters)} masters, routing layers {' '.join(routing)}")

    if maps & {"density", "units", "spares"}:
        say(f"reading placed DEF {args.placed}")
        placed = read_def(args.placed)
        say(f"read {len(placed['components'])} components and {len(placed['nets'])} nets "
            f"({time.time() - started:.1f} s)")
    if "density" in maps:
        density_map(placed, masters, halo, args.scale, out / "density.png", f"Placement density{name}")
    if "units" in maps:
        unit_map(placed, masters, args.scale, out / "units.png", f"Units{name}")
    if "spares" in maps:
        spares_map(placed, masters, halo, spare_pitch, logic_kinds, args.scale, out / "spares.png",
                   f"Spare cells{name}")

    if args.routed:
        signal = setup.get("layers", {}).get("signal")
        if not signal or any(layer not in routing for layer in signal):
            fail(f"{args.setup}: layers.signal {signal} does not name routing layers")
        first, last = routing.index(signal[0]), routing.index(signal[-1])
    if args.routed and "routing" in maps:
        say(f"reading routed DEF {args.routed}")
        routed = read_def(args.routed, set(routing[first:last + 1]))
        wires = sum(len(lists[0]) for lists in routed["segments"].values())
        if not wires:
            fail(f"{args.routed}: no routed wires on {signal[0]}-{signal[-1]}")
        say(f"read {wires} wires and {len(routed['special'])} supply wires ({time.time() - started:.1f} s)")
        routing_map(routed, layers, routing, masters, signal, args.route_bin, args.scale, overflow,
                    out / "routing.png", f"Routing use{name}")
    elif "routing" in maps:
        say("routing: no routed DEF given, routing map not drawn")

    # Draw the metal-only change
    # Its wires are read from M1 up, since a change may route on M1 too.
    if "eco" in maps:
        say(f"reading base DEF {args.eco_base} and changed DEF {args.routed}")
        base = read_def(args.eco_base)
        eco = read_def(args.routed)
        say(f"read {len(base['nets'])} and {len(eco['nets'])} nets ({time.time() - started:.1f} s)")
        eco_map(eco, args.routed, base, args.eco_base, args.eco_plan, routing[:last + 1], masters, logic_kinds,
                args.scale, out / args.eco_png, f"Metal-only change{name}")

    say(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
