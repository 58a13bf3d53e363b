# Test case generator

import argparse
import itertools
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dru_model as model

HEADER_ALLOWANCE = 3500
STALL_BOUND = 1300


# Pixel beats

def uniqueness_limit(cost_zero, uniqueness):
    return -(-256 * cost_zero // (256 - uniqueness))


def target_word(value, unique, uniqueness):
    """Left beat whose fit gives the 8.4 value, passing or failing uniqueness."""
    d = min((value + 8) >> 4, 255)
    offset = value - 16 * d
    cost_zero = 40
    limit = uniqueness_limit(cost_zero, uniqueness)
    second = limit + 5 if unique else limit - 1
    return model.left_word(d, cost_zero + 8 + offset, cost_zero, cost_zero + 8 - offset, second)


def lines_from_image(image, uniqueness, right_disparity=8):
    """Left and right lines of an image of 8.4 values, None where invalid."""
    left_lines = []
    right_lines = []
    for row in image:
        left_lines.append([target_word(0 if value is None else value, value is not None,
                                       uniqueness) for value in row])
        right_lines.append([model.right_word(right_disparity, 1) for _ in row])
    return left_lines, right_lines


def art_image(width, height, pieces, legend):
    """Places small drawings, one string per row, into an empty image."""
    image = [[None] * width for _ in range(height)]
    for column, row, drawing in pieces:
        for dr, text in enumerate(drawing):
            for dx, symbol in enumerate(text):
                if symbol != ".":
                    image[row + dr][column + dx] = legend[symbol]
    return image


# Cases

class Case:
    def __init__(self, name, line_slot=False):
        self.name = name
        self.line_slot = line_slot
        self.left = []
        self.right = []
        self.right_strays = {}
        self.right_start = False
        self.right_tag = 0
        self.resets = []
        self.pauses = []
        self.fast_starts = []
        self.offered = []
        self.notes = []
        self.checks = []

    def header(self, header, bin_field=None, flags=((1, 0), (1, 1)), beats=2, beat0=True,
               reserved=0):
        # reserved fills bits 63:24 of beat 1
        word0, word1 = model.header_words(header, bin_field)
        if beat0:
            self.left.append(flags[0] + (word0,))
        if beats > 1:
            self.left.append(flags[1] + (word1 | reserved << 24,))
        self.offer(header)

    def offer(self, header):
        # the next right beat starts this frame, and right beats carry its tag
        self.offered.append(header.frame)
        self.right_start = True
        self.right_tag = header.frame & model.TAG_MASK

    def right_view(self, header, right_lines):
        # a frame that the left input lost whole, with its right view sent
        self.offer(header)
        for line in right_lines:
            self.right_line(line)

    def lines(self, left_lines, right_lines):
        for left_line, right_line in zip(left_lines, right_lines):
            self.left_line(left_line)
            self.right_line(right_line)

    def left_line(self, words, tlast=True):
        for index, word in enumerate(words):
            self.left.append((0, 1 if tlast and index == len(words) - 1 else 0, word))

    def right_line(self, words, tlast=True):
        # mark the first right beat after a header as the frame start
        for index, word in enumerate(words):
            if self.right_start:
                word |= model.RIGHT_START
                self.right_start = False
            self.right_beats([(1 if tlast and index == len(words) - 1 else 0, word)])

    def right_beats(self, beats):
        # every right beat carries the tag of the last header's frame
        for last, word in beats:
            self.right.append((last, word | self.right_tag << 10))

    def reset(self):
        self.resets.append((len(self.left), len(self.right)))

    def pause(self, cycles):
        self.pauses.append((len(self.left), len(self.right), cycles))

    def frame(self, header, left_lines, right_lines, note):
        self.header(header)
        self.lines(left_lines, right_lines)
        self.notes.append(note)

    def image_frame(self, header, image, note):
        left_lines, right_lines = lines_from_image(image, header.uniqueness)
        self.frame(header, left_lines, right_lines, note)


# Two 8.4 values in different bins at bin width 2, both at integer disparity 0, so that the
# left-right check passes from column 0 on.
LOW = 2
HIGH = 6


def directed_header(frame, width, height, bin_width=4, bypass=1, uniqueness=20, speckle=20):
    return model.Header(width, height, frame, uniqueness, 15, bin_width, speckle, bypass)


# R1: the bin neighborhood, U and W shapes in one bin and across bins

R1_LEGEND = {"a": 84, "b": 100, "c": 116, "d": 120}
R1_PIECES = [
    (16, 0, ["cca", "ab."]),
    (22, 0, ["bcb", "bb."]),
    (28, 0, ["b..b", "b..b", "bbbb"]),
    (35, 0, ["b..c", "b..c", "bbcc"]),
    (42, 0, ["b.b.b", "bbbbb"]),
    (50, 0, ["b.c.b", "bbbbb"]),
    (58, 0, ["b...b", ".b.b.", "..b.."]),
    (66, 0, ["bbbbb", "b.b.b", "b.b.b"]),
    (74, 0, ["d.b.d", "dbbbd", "..d.."]),
    (82, 0, ["a.c.a.c", "acacaca"]),
]


def r1_frames(case, first_frame):
    image = art_image(96, 5, R1_PIECES, R1_LEGEND)
    for index, bin_width in enumerate((4, 5, 6)):
        header = directed_header(first_frame + index, 96, 5, bin_width=bin_width)
        case.image_frame(header, image, "R1 neighborhood, U and W shapes, bin width %d"
                         % bin_width)


# R3: U joins with right arms of 1 to 4 pixels at every column parity

def r3_structures():
    structures = []
    for arm in range(1, 5):
        teeth = ("b" * arm + ".") * 3
        bar = "b" * (len(teeth) - 1)
        structures.append(["b.." + "b" * arm, "b.." + "b" * arm, "bbb" + "b" * arm])
        structures.append(["b.." + bar, "b.." + teeth[:-1], "bb" + "b" * len(teeth)])
        teeth_wide = ("b" * arm + "..") * 3
        bar_wide = "b" * (len(teeth_wide) - 2)
        structures.append(["b.." + bar_wide, "b.." + teeth_wide[:-2],
                           "bb" + "b" * len(teeth_wide)])
        structures.append([".." + bar, "b." + teeth[:-1], "bb" + "b" * len(teeth)])
        structures.append(["b...." + bar, "b.b" + "b" + teeth[:-1], "b" * (len(teeth) + 5)])
    return structures


def r3_frame(case, frame):
    pieces = []
    column = 8
    for parity in (0, 1):
        for drawing in r3_structures():
            if column % 2 != parity:
                column += 1
            pieces.append((column, 0, drawing))
            column += max(len(text) for text in drawing) + 2
    width = column + (column % 2) + 2
    image = art_image(width, 4, pieces, {"b": 100})
    header = directed_header(frame, width, 4)
    case.image_frame(header, image, "R3 U joins and combs, arms of 1 to 4 pixels, both parities")


# R5: five-pixel U speckle whose merged label is reused

def r5_frame(case, frame):
    pieces = [
        (10, 0, ["b.b", "b.b", ".b."]),
        (20, 4, ["cccccc", "cccccc"]),
        (28, 4, ["bb"]),
        (8, 5, ["ccc"]),
    ]
    image = art_image(32, 8, pieces, {"b": 100, "c": 116})
    header = directed_header(frame, 32, 8)
    case.image_frame(header, image, "R5 five-pixel U speckle, merged label reused two rows on")


# R11: the fitter at disparities 0 and 255 with every cost ordering

R11_COSTS = (0, 5, 100, 16383)


def r11_frames(case, first_frame):
    triples = [(a, b, c) for a in R11_COSTS for b in R11_COSTS for c in R11_COSTS]
    width = len(triples)
    for index, uniqueness in enumerate((20, 0, 255)):
        left_lines = []
        for d in (0, 255, 1, 254):
            line = []
            for x, (cost_minus, cost_zero, cost_plus) in enumerate(triples):
                limit = uniqueness_limit(cost_zero, uniqueness)
                second = min(limit - (x % 2), 16383)
                line.append(model.left_word(d, cost_minus, cost_zero, cost_plus, max(second, 0)))
            left_lines.append(line)
        right_lines = [[model.right_word(d, 1) for _ in range(width)] for d in (0, 255, 1, 254)]
        header = directed_header(first_frame + index, width, 4, uniqueness=uniqueness)
        case.frame(header, left_lines, right_lines,
                   "R11 fitter at d = 0, 255, 1, 254, every cost ordering, U = %d" % uniqueness)


# R4, R7, R8 and R9: the picket fence and one-pixel runs

def picket_frame(case, frame, live_regions):
    width = max(2 * live_regions, 16)
    pickets = [HIGH if x % 2 == 0 else None for x in range(width)]
    bar = [HIGH] * width
    empty = [None] * width
    image = [pickets, bar, empty, pickets, bar]
    header = directed_header(frame, width, len(image), bin_width=2)
    case.image_frame(header, image, "R4 R7 R8 R9 picket fence, %d and %d merges in a row"
                     % (live_regions - 1, live_regions - 2))


def stripe_frame(case, frame, live_regions):
    width = max(live_regions, 16)
    row = [HIGH if x % 2 == 0 else LOW for x in range(width)]
    empty = [None] * width
    image = [row, row, empty, row, row, row]
    header = directed_header(frame, width, len(image), bin_width=2)
    case.image_frame(header, image, "R2 R7 one-pixel runs, every column its own region, "
                     "closing scan longer than the next row")


# R2 and R10: pool turnover and the staircase

def closing_frame(case, frame, live_regions):
    width = max(2 * live_regions, 16)
    isolated = [HIGH if x % 2 == 0 else None for x in range(width)]
    alternating = [HIGH if x % 2 == 0 else LOW for x in range(width)]
    empty = [None] * width
    image = [isolated, empty, alternating, alternating, empty]
    header = directed_header(frame, width, len(image), bin_width=2)
    case.image_frame(header, image, "R2 R7 %d one-pixel regions close on one row, then a new "
                     "label every pixel" % live_regions)


def staircase_frame(case, frame, live_regions):
    width = max(2 * live_regions, 16)
    height = 8
    image = [[None] * width for _ in range(height)]
    for r in range(height):
        for band in range(width // 4 + height):
            start = 4 * band - 2 * r
            for x in (start, start + 1, start + 2):
                if 0 <= x < width:
                    image[r][x] = HIGH if band % 2 == 0 else LOW
    header = directed_header(frame, width, height, bin_width=2)
    case.image_frame(header, image, "R10 staircases whose merged labels exhaust the pool")


# Merges on adjacent pixels

def adjacent_frames(case, first_frame):
    width = 64
    even = [HIGH if x % 2 == 0 else LOW for x in range(width)]
    odd = [LOW if x % 2 == 0 else HIGH for x in range(width)]
    header = directed_header(first_frame, width, 4, bin_width=2)
    case.image_frame(header, [even, odd, even, odd], "checkerboard of two bins, a merge at "
                     "every pixel")

    rng = random.Random(61)
    image = [[rng.choice((LOW, HIGH)) for _ in range(width)] for _ in range(6)]
    header = directed_header(first_frame + 1, width, 6, bin_width=2)
    case.image_frame(header, image, "random field of two bins")


# Median bypass that changes from one frame to the next

def last_row_keys(header, left_lines, right_lines):
    """Last output row under the frame's bypass, and as the other setting would give it."""
    raw = [[pixel.key for pixel in model.raw_line(left, right, header)]
           for left, right in zip(left_lines, right_lines)]
    filtered = model.filter_frame(raw, header.bypass)
    last = raw[-1]
    if header.bypass:
        rows = (filtered[-2], last, last)
        other = [model.weighted_median(rows, x, header.width) for x in range(header.width)]
    else:
        other = list(last)
    return filtered[-1], other


def bypass_frames(case, first_frame):
    width = 32
    height = 4
    values = (None, 40, 100, 160, 230)
    rng = random.Random(83)
    for index, bypass in enumerate((0, 1, 0, 1)):
        header = directed_header(first_frame + index, width, height, bypass=bypass)
        # Draw until pixels W-4 to W-2 of the last row depend on the bypass. Pixel W-1
        # of the last row equals its raw key under either setting.
        while True:
            image = [[rng.choice(values) for _ in range(width)] for _ in range(height)]
            left_lines, right_lines = lines_from_image(image, header.uniqueness)
            kept, other = last_row_keys(header, left_lines, right_lines)
            if all(kept[x] != other[x] for x in range(width - 4, width - 1)):
                break
        case.frame(header, left_lines, right_lines, "random field, median bypass %d, the "
                   "next header follows at once" % bypass)


# Rows beyond 1,023 and 2,047

def tall_frame(case, frame):
    width = 16
    height = 2160
    pieces = [(0, 0, ["a"] * height)]
    for row in range(40, 2000, 120):
        pieces.append((6, row, ["bb", "bb"]))
    for base in (1024, 2048):
        pieces += [
            (10, base - 8, ["c"] * 16),
            (7, base, ["bb", "b.", "b.", "bb"]),
            (13, base - 4, ["b"] * 4),
            (7, base + 6, ["b.b", "bbb"]),
        ]
    pieces += [
        (13, 1030, ["c"]),
        (10, 1035, ["cc", "c.", "cc", "cc", "c."]),
        (13, 2150, ["c"]),
        (10, 2154, ["cc", "c.", "cc", "cc", "c.", "cc"]),
    ]
    image = art_image(width, height, pieces, {"a": HIGH, "b": 100, "c": 160})
    header = directed_header(frame, width, height)
    case.image_frame(header, image, "regions and merges on rows around 1,024 and 2,048, and one "
                     "region over all rows")


# Trailers that wait behind a held descriptor sink

def held_frames(case, first_frame):
    isolated = [HIGH if x % 3 == 0 else None for x in range(32)]
    header = directed_header(first_frame, 32, 2, speckle=2)
    case.image_frame(header, [isolated, [None] * 32], "eleven one-pixel regions")

    header = directed_header(first_frame + 1, 16, 3, speckle=5)
    left_lines, right_lines = lines_from_image([[None] * 16] * 3, header.uniqueness)
    case.header(header)
    case.left_line(left_lines[0][:5], tlast=False)
    for right_line in right_lines:
        case.right_line(right_line)
    case.notes.append("no valid pixel, the next header after pixel 4 of row 0 (1 error)")

    header = directed_header(first_frame + 2, 18, 2, speckle=3)
    case.image_frame(header, [[None] * 18] * 2, "no valid pixel")

    pieces = [(6, 0, ["bb", "bb"]), (11, 1, ["c"]), (14, 2, ["bbb", "b.."])]
    image = art_image(20, 4, pieces, {"b": 100, "c": 160})
    header = directed_header(first_frame + 3, 20, 4, speckle=4)
    case.image_frame(header, image, "regions of 4, 1 and 4 pixels")


# Merger-table lookups on the edge of a merge write

def collision_rows(width, first_column, gaps):
    """Rows r-1 and r in which a merge of k into j meets the lookup of k.

    Row r merges k into j at column m and starts a new run under k at column
    m + gap, whose above value is read in the cycle of the merge write when
    gap is 7.
    """
    above = [None] * width
    below = [None] * width
    column = first_column
    for gap in gaps:
        m = column + 2
        for x in (m - 2, m - 1):
            above[x] = HIGH
        for x in range(m + 1, m + gap + 2):
            above[x] = HIGH
        for x in (m - 2, m - 1, m, m + gap):
            below[x] = HIGH
        column = m + gap + 5
    return above, below


def collision_frames(case, first_frame, live_regions):
    gaps = (5, 6, 7, 8, 9)
    width = 96
    above, below = collision_rows(width, 4, gaps)
    header = directed_header(first_frame, width, 3, bin_width=2)
    case.image_frame(header, [[None] * width, above, below],
                     "merges that meet the lookup of the merged label, labels below 16")

    # leave room in the pool for the joins, which take 15 labels
    regions = live_regions * 600 // 1024
    width = 2 * regions + 80
    isolated = [HIGH if x % 2 == 0 and x < 2 * regions else None for x in range(width)]
    above, below = collision_rows(width, 2 * regions + 4, gaps)
    header = directed_header(first_frame + 1, width, 3, bin_width=2)
    case.image_frame(header, [isolated, above, below],
                     "the same after %d one-pixel regions, labels from %d on" % (regions, regions))
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        records = [(k, j) for k, j, r in found.labels["records"]]
        require(found.labels["overflow"] == 0 and len(records) == len(gaps)
                and min(j for _, j in records) >= regions,
                "table_collisions: overflow %d, records %s" % (found.labels["overflow"], records))

    case.checks.append(check)


# Label reuse and the smaller-label rule

LABEL_REUSE_ROWS = [
    "................b.b.b.b.b.b.b...",
    "................b.b.b...b.b.b...",
    "................b.b.b...b.b.b...",
    "............b...b.b.b...b.b.b...",
    "bbbbbbbbb...b...b.b.b...b...b...",
    "b.......b...b...b.b.b...b...b...",
    "b...b...b...b...b.b.b...b...b...",
    "b...bbbbbbbbb...b.b.b...b...b...",
    "b.b..bbbbbbbb.b.b.b.b...b...b...",
    "................b.b.b.b.b...b.b.",
]


def require(condition, text):
    if not condition:
        raise ValueError(text)


def label_at(frame, r, x):
    labels, labeled = frame.labels["rows"][r][:2]
    return labels[x] if labeled[x] else None


def label_reuse_frame(case, frame):
    """Row 6 holds labels 7, 5, 7 and 3 at columns 0, 4, 8 and 12, and row 7 merges 7 into 5
    at column 7 and 5 into 3 at column 11.

    Row 0 takes labels 0 to 6 on the columns from 16 on. Label 3 is not seen on row 1, so it
    returns for row 3, where column 12 takes it. The bar of row 4 then finds 0 to 6 in use
    and takes 7. Label 5 is last seen on row 3, so it returns for row 6, where column 4 takes
    it. Row 8 takes two new labels while it still looks up 5 and 7, and row 9 takes them again.
    """
    header = directed_header(frame, 32, len(LABEL_REUSE_ROWS), bin_width=2)
    image = art_image(32, len(LABEL_REUSE_ROWS), [(0, 0, LABEL_REUSE_ROWS)], {"b": HIGH})
    case.image_frame(header, image, "labels 7, 5, 7, 3 on row 6, two merges on row 7 that "
                     "keep the right label, new labels on rows 8 and 9")
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        above = [label_at(found, 6, x) for x in (0, 4, 8, 12)]
        require(above == [7, 5, 7, 3], "label_reuse: row 6 holds %s" % above)
        records = [(k, j) for k, j, r in found.labels["records"] if r == 7]
        require(records == [(7, 5), (5, 3)], "label_reuse: row 7 merges %s" % records)
        require(label_at(found, 8, 0) == 3, "label_reuse: row 8 column 0 takes %s"
                % label_at(found, 8, 0))
        fresh = [label_at(found, 8, x) for x in (2, 14)]
        require(not set(fresh) & {5, 7}, "label_reuse: row 8 takes %s" % fresh)
        again = [label_at(found, 9, x) for x in (22, 30)]
        require(again == [5, 7], "label_reuse: row 9 takes %s" % again)
        groups, descriptors = model.consumer_groups(found)
        owner = {pixel: group for group, members in groups.items() for pixel in members}
        require(owner[(8, 0)] == owner[(6, 12)] == owner[(7, 0)],
                "label_reuse: the consumer splits columns 0 and 12")
        kept = [d["label"] for d in descriptors[owner[(8, 0)]]]
        require(kept == [3], "label_reuse: the region has descriptors %s" % kept)

    case.checks.append(check)


# A merge on every pixel of a wide row

def wide_checkerboard_frame(case, frame, width):
    even = [HIGH if x % 2 == 0 else LOW for x in range(width)]
    odd = [LOW if x % 2 == 0 else HIGH for x in range(width)]
    header = directed_header(frame, width, 5, bin_width=2)
    case.image_frame(header, [even, odd, even, odd, even], "checkerboard of two bins, %d merges "
                     "on consecutive pixels of row 1" % (width - 2))

    index = len(case.notes) - 1

    def check(result):
        stats = result.frames[index].labels["row_stats"]
        require(stats[1]["merges"] == width - 2, "wide_checkerboard: row 1 merges %d"
                % stats[1]["merges"])

    case.checks.append(check)


# Label pool against a slow descriptor sink

def pool_sink_frame(case, frame, regions, live_regions):
    width = 2 * regions
    isolated = [HIGH if x % 2 == 0 else None for x in range(width)]
    empty = [None] * width
    header = directed_header(frame, width, 5, bin_width=2)
    case.image_frame(header, [isolated, empty, isolated, isolated, empty],
                     "%d one-pixel regions close after row 1 while row 2 starts %d more, "
                     "row 3 takes the returned labels" % (regions, regions))
    index = len(case.notes) - 1

    def check(result):
        overflow = [sum(row[2]) for row in result.frames[index].labels["rows"]]
        expected = [0, 0, 2 * regions - live_regions, 0, 0]
        require(overflow == expected, "pool_sink: overflow by row %s" % overflow)

    case.checks.append(check)


# Next frame's merge records behind the previous frame's packet

def trailer_order_frames(case, first_frame, regions):
    stripes = [HIGH if x % 2 == 0 else LOW for x in range(regions)]
    header = directed_header(first_frame, regions, 2, bin_width=2)
    case.image_frame(header, [stripes, stripes], "%d regions live at the end of the frame"
                     % regions)

    width = 32
    even = [HIGH if x % 2 == 0 else LOW for x in range(width)]
    odd = [LOW if x % 2 == 0 else HIGH for x in range(width)]
    empty = [None] * width
    header = directed_header(first_frame + 1, width, 6, bin_width=2)
    case.image_frame(header, [even, odd, empty] * 2, "two checkerboards of two rows, %d merges "
                     "on rows 1 and 4" % (width - 2))


# Lookups through labels merged away on the row

STALE_ALIAS_FRAMES = [
    ("the three rows of design review R12, one bin: row 2 merges 1 into 0 and then looks up 2, "
     "which points at 1", 1, 1,
     ["b.......bb......",
      "b.bbbbbbbb......",
      "bb.bb..........."]),
    ("two bins: a label merged away earlier on the row reached through the above-right value", 1, 1,
     [".cbccbcc........",
      ".c.b..bc........",
      "b.cbcccb........",
      "bc.cbcbc........"]),
    ("label 2 merged into 1 and then 1 into 0 on row 5, then the stored 3 that points at 2",
     2, 1,
     ["..........................b.b...",
      "......bbbbbbbbbbbbbbbb..........",
      "......b..............b..........",
      "......b..bbbb........b..........",
      "..b...b..bbbb...bbbbb...........",
      ".bbbbbbbbbbbbbbbbbbbbb.........."]),
]


def stale_alias_frames(case, first_frame):
    """Frames whose lookups pass through labels merged away earlier on the same row.

    The one-level lookup of the earlier revision splits a region in each frame, so
    every frame is checked against it as well as against flood fill.
    """
    legend = {"b": HIGH, "c": LOW}
    for offset, (note, deepest, split, rows) in enumerate(STALE_ALIAS_FRAMES):
        width = len(rows[0])
        header = directed_header(first_frame + offset, width, len(rows), bin_width=2)
        case.image_frame(header, art_image(width, len(rows), [(0, 0, rows)], legend), note)

    def check(result):
        one_level = model.run(case.left, case.right, one_level=True)
        for index, (_, deepest, split, _) in enumerate(STALE_ALIAS_FRAMES):
            frame = result.frames[index]
            _, differences = model.probe_frame(frame)
            require(not differences, "stale_alias frame %d differs from flood fill" % index)
            found = max(row["deepest"] for row in frame.labels["row_stats"])
            require(found == deepest, "stale_alias frame %d: deepest follow %d" % (index, found))
            _, differences = model.probe_frame(one_level.frames[index])
            require(len(differences) == split, "stale_alias frame %d: the one-level lookup "
                    "splits %d regions" % (index, len(differences)))

    case.checks.append(check)


# A reused label's merge record ahead of the old allocation's descriptor

REUSE_ORDER_ROWS = [
    "b.b.b.b.b.b.b.b.b.b.b.........b.",
    "..............................b.",
    "..............................b.",
    "b.b.b.b.b.b.b.b.b.b...bbbbbbbb..",
    "................................",
]


def reuse_order_frame(case, frame):
    """Labels 0 to 10 close after row 1 and 11 runs down column 30 to row 2.

    Row 3 takes 0 to 9 again for one-pixel regions and 10 for the run that ends under 11,
    so it merges 11 into 10. With the descriptor sink held, the eleven old descriptors
    fill the FIFO and the builder, the scan still ends, and the record of row 3 can leave
    ahead of the old descriptor of 10.
    """
    header = directed_header(frame, 32, len(REUSE_ORDER_ROWS), bin_width=2)
    image = art_image(32, len(REUSE_ORDER_ROWS), [(0, 0, REUSE_ORDER_ROWS)], {"b": HIGH})
    case.image_frame(header, image, "label 10 closes after row 1 and is taken again on row 3, "
                     "where it keeps 11")
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        closed = [label for label, _ in found.labels["rows"][1][3]]
        require(closed == list(range(11)), "reuse_order: row 1 closes %s" % closed)
        records = found.labels["records"]
        require(records == [(11, 10, 3)], "reuse_order: records %s" % records)

        # move the record beat ahead of every descriptor, as a held sink can
        beats = found.desc_beats
        moved = ([beat for beat in beats if beat[1] >> 126 == 1]
                 + [beat for beat in beats if beat[1] >> 126 != 1])
        reordered = model.FrameResult(found.header, found.raw, found.filtered, found.labels,
                                      found.errors, found.error_log, found.pixel_beats, moved)
        for name, frame_result in (("stream order", found), ("record first", reordered)):
            _, differences = model.probe_frame(frame_result)
            require(not differences, "reuse_order: %s differs from flood fill" % name)
            require(model.uncovered_pixels(frame_result) == 0,
                    "reuse_order: %s leaves pixels unplaced" % name)

    case.checks.append(check)


WRITEBACK_PHASE_ROWS = [
    "b..bbbbbbbbbbbbb................",
    "b..bb.....bbbbbb................",
    "b.bb..bbbb......................",
    "bb.....bbb......................",
    "................................",
]


def writeback_phase_frame(case, frame):
    """Row 2 merges its new label 2 into 1 at column 9, and row 3 merges 1 into 0 at
    column 1, so the lookup of the stored 2 at column 8 follows one step.

    The pause moves the write-backs of the rest of row 3 by one cycle, so from pixel 4 on
    each arrives in the phase that reads its bank, while input row 4 is read.
    """
    header = directed_header(frame, 32, len(WRITEBACK_PHASE_ROWS), bin_width=2)
    image = art_image(32, len(WRITEBACK_PHASE_ROWS), [(0, 0, WRITEBACK_PHASE_ROWS)],
                      {"b": HIGH})
    case.image_frame(header, image, "a follow early in row 3, whose later write-backs change "
                     "phase")
    index = len(case.notes) - 1

    def check(result):
        stats = result.frames[index].labels["row_stats"][3]
        require(stats["follows"] == 1 and stats["followed"] == 1,
                "writeback_phase: row 3 follows %d in %d lookups"
                % (stats["follows"], stats["followed"]))

    case.checks.append(check)


def follow_stretch_frame(case, frame, width):
    """Row 1 merges its long run 2 into 1 at the right end, row 2 merges 1 into 0 at
    column 1, so every later column of row 2 looks up 2, which points at 1.

    The first of them follows one step and writes 0 back into the entry of 2, so the
    rest of the row reads 0 directly. Two empty rows follow, so that the line slot of
    output row 2 is measured.
    """
    rows = ["b" + "." * (width - 3) + "bb", "b." + "b" * (width - 2), "bb." + "b" * (width - 3),
            "", ""]
    image = art_image(width, len(rows), [(0, 0, rows)], {"b": HIGH})
    header = directed_header(frame, width, len(rows), bin_width=2)
    case.image_frame(header, image, "a run of row 1 that points at a label merged away at the "
                     "start of row 2, under the whole of row 2")
    index = len(case.notes) - 1

    def check(result):
        stats = result.frames[index].labels["row_stats"][2]
        require(stats["follows"] == 1 and stats["followed"] == 1 and stats["deepest"] == 1,
                "follow_stretch: row 2 follows %d in %d lookups, deepest %d"
                % (stats["follows"], stats["followed"], stats["deepest"]))

    case.checks.append(check)


FOLLOW_CHAIN = 12


def follow_chain_frame(case, frame, width, live_regions, chain):
    """Stored labels of row r-1 that all lead to t0, and on row r a chain of merges that
    takes t0 through CHAIN smaller labels ahead of the columns where those labels are
    looked up.

    Row 0 holds CHAIN one-pixel regions and then the spine of t0, an arch whose legs come
    down on both sides of the rest, so t0 is the label after them. The one-pixel regions
    close after row 1 and return for row 3. A comb hung from row 2 takes the next label c.
    Under the arch on the left, teeth 1 to CHAIN start one a row from row 3 on, the
    rightmost first, so tooth j takes CHAIN - j and the labels fall from left to right.
    Row r-1 takes a new label at every fourth column to the right of the teeth and merges
    it into c at the next column, whose above-right is a tooth of the comb, and merges c
    into t0 at its right end. The new labels fill the pool, or the row at about 940 labels,
    so every stored label of row r-1 but its two ends leads to t0 without naming it. Row r
    runs a bar under the left leg of t0 and the teeth, which merges t0 into tooth 1, tooth
    1 into tooth 2 and so on down to label 0. Two empty rows follow.
    """
    pairs = min(live_regions - chain - 2, (width - 4 * chain - 16) // 4)
    merge_row = chain + 3
    height = merge_row + 3
    left_leg = 2 * chain + 2
    first_pair = left_leg + 2 * chain + 2
    right_leg = first_pair + 4 * pairs + 4
    require(right_leg < width, "follow_chain: the row is too narrow")
    image = [[None] * width for _ in range(height)]

    # dummies, then the arch of t0
    for index in range(chain):
        image[0][2 * index + 1] = HIGH
    for x in range(left_leg, right_leg + 1):
        image[0][x] = HIGH
    for r in range(merge_row):
        image[r][left_leg] = HIGH
    for r in range(merge_row - 1):
        image[r][right_leg] = HIGH

    # falling teeth of the chain
    for tooth in range(1, chain + 1):
        for r in range(3 + chain - tooth, merge_row):
            image[r][left_leg + 2 * tooth] = HIGH

    # comb of c and the pairs of row r-1
    for x in range(first_pair + 2, right_leg - 1):
        image[2][x] = HIGH
    for index in range(pairs + 1):
        column = first_pair + 4 * index + 2
        for r in range(3, merge_row - 1):
            image[r][column] = HIGH
    for index in range(pairs):
        column = first_pair + 4 * index
        image[merge_row - 1][column] = HIGH
        image[merge_row - 1][column + 1] = HIGH
    image[merge_row - 1][right_leg - 1] = HIGH

    # the chain's bar
    for x in range(left_leg, left_leg + 2 * chain + 1):
        image[merge_row][x] = HIGH

    # lookups of labels merged away on row r, and the follows of the old lookup
    merged_lookups = 2 * pairs + 1
    steps = (pairs + 1) * chain + chain - 1
    followed = pairs + 2

    header = directed_header(frame, width, height, bin_width=2)
    case.image_frame(header, image, "%d distinct stored labels of row %d lead to t0, row %d "
                     "merges t0 through %d smaller labels and then makes %d lookups of labels "
                     "merged away, %d follow steps in %d lookups with the follow"
                     % (pairs + 1, merge_row - 1, merge_row, chain, merged_lookups, steps,
                        followed))
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        stats = found.labels["row_stats"]
        require(found.labels["overflow"] == 0, "follow_chain: %d pixels overflow"
                % found.labels["overflow"])
        t0 = label_at(found, 0, left_leg)
        teeth = [label_at(found, merge_row - 1, left_leg + 2 * tooth)
                 for tooth in range(1, chain + 1)]
        require(t0 == chain and teeth == list(range(chain - 1, -1, -1)),
                "follow_chain: t0 %s, teeth %s" % (t0, teeth[:4]))
        stored = {label_at(found, merge_row - 1, x) for x in range(first_pair, right_leg)}
        stored.discard(None)
        require(len(stored) == pairs + 2, "follow_chain: row %d stores %d labels"
                % (merge_row - 1, len(stored)))
        require(stats[merge_row - 1]["merges"] == pairs + 1,
                "follow_chain: row %d merges %d" % (merge_row - 1, stats[merge_row - 1]["merges"]))
        records = [(k, j) for k, j, r in found.labels["records"] if r == merge_row]
        expected = [(chain - tooth + 1, chain - tooth) for tooth in range(1, chain + 1)]
        require(records == expected, "follow_chain: row %d merges %s" % (merge_row, records[:4]))
        row = stats[merge_row]
        require(row["merged_lookups"] == merged_lookups,
                "follow_chain: row %d looks up %d labels merged away"
                % (merge_row, row["merged_lookups"]))
        require(row["follows"] == steps and row["followed"] == followed
                and row["deepest"] == chain,
                "follow_chain: row %d follows %d steps in %d lookups, deepest %d"
                % (merge_row, row["follows"], row["followed"], row["deepest"]))
        _, differences = model.probe_frame(found)
        require(not differences, "follow_chain differs from flood fill")

    case.checks.append(check)


# Every label merged away and looked up through its alias

ALIAS_SWEEP_PERIOD = 11
ALIAS_SWEEP_WIDTH = 3840
ALIAS_SWEEP_FEWEST = 64


def alias_sweep_plan(live_regions):
    """Dummy and unit counts of the frames, so that their merged labels cover 1 to
    live_regions - 1."""
    plan = []
    dummies = 0
    while True:
        units = min((live_regions - 1 - dummies) // 2,
                    (ALIAS_SWEEP_WIDTH - dummies - 4) // ALIAS_SWEEP_PERIOD)
        if units < ALIAS_SWEEP_FEWEST:
            break
        plan.append((dummies, units, False))
        dummies += units

    # the top labels have too few labels above them for a stored label each
    while dummies < live_regions - 1:
        units = min(live_regions - 1 - dummies,
                    (ALIAS_SWEEP_WIDTH - dummies - 4) // ALIAS_SWEEP_PERIOD)
        plan.append((dummies, units, True))
        dummies += units
    return plan


def alias_sweep_image(dummies, units, direct):
    first = dummies + 3
    width = first + ALIAS_SWEEP_PERIOD * units
    width += width % 2
    image = [[None] * width for _ in range(3)]

    # one-pixel regions in alternating bins take the low labels
    for x in range(dummies):
        image[0][x] = LOW if x % 2 == 0 else HIGH

    # the kept label j, then the merged label k of each unit
    image[0][first - 2] = HIGH
    image[1][first - 2] = HIGH
    for index in range(units):
        u = first + ALIAS_SWEEP_PERIOD * index
        for x in range(u + 1 if direct else u + 10, u + 11):
            image[0][x] = HIGH
        for x in range(u + 1, u + 11):
            image[1][x] = HIGH

        # join k to j at u, then probe the run above with single pixels
        for x in range(u - 1, u + 1):
            image[2][x] = HIGH
        for x in range(u + 2, u + 9, 2):
            image[2][x] = HIGH
    return image


def alias_lookups(found):
    """Replays row 2 from the stored labels of row 1 and gives its merges with their
    columns, and for each merged label the columns after its merge whose stored label
    leads to it."""
    above, above_labeled = found.labels["rows"][1][:2]
    labels, labeled = found.labels["rows"][2][:2]
    width = len(labels)

    # resolve the merges of row 1, as the table stands when row 2 starts
    kept_by = {k: j for k, j, r in found.labels["records"] if r == 1}
    table = {}
    for x in range(width):
        if above_labeled[x]:
            value = above[x]
            while value in kept_by:
                value = kept_by[value]
            table[above[x]] = value

    # decide row 2 again with every merge applied to every alias at once
    alias = {}
    merges = []
    lookups = {}
    merged_at = {}
    for x in range(width):
        if not labeled[x]:
            continue
        candidates = []
        if x > 0 and labeled[x - 1]:
            candidates.append(labels[x - 1])
        for column in (x - 1, x, x + 1):
            if 0 <= column < width and above_labeled[column]:
                stored = above[column]
                read = table[stored]
                candidates.append(alias.get(read, read))
                if read in merged_at and stored != read:
                    lookups.setdefault(read, []).append((column - merged_at[read], stored))
                elif stored in merged_at:
                    lookups.setdefault(stored, []).append((column - merged_at[stored], stored))
        distinct = sorted(set(candidates))
        require(distinct and distinct[0] == labels[x],
                "alias_sweep: row 2 column %d takes %d, replay %s" % (x, labels[x], distinct))
        if len(distinct) > 1:
            k, j = distinct[-1], distinct[0]
            merges.append((k, j))
            merged_at[k] = x
            table[k] = j
            for label in alias:
                if alias[label] == k:
                    alias[label] = j
            alias[k] = j
    return merges, lookups


def alias_sweep_frames(case, first_frame, live_regions):
    """Frames of three rows in which every label from 1 on is merged away on row 2 and
    then looked up through a stored label of row 1 that leads to it.

    A frame starts with one-pixel regions in alternating bins, which take the labels below
    the kept label j. Each unit of 11 columns puts its label k on row 0 and a run on row 1
    that takes a new label s, merged into k at its right end, so the stored s points at k
    when row 2 starts. Row 2 merges k into j at column m, under the gap left of the run, and
    then puts single pixels under the run at m + 2 to m + 8, whose only neighbors are the
    stored s. They read T[s] = k and must take the alias of k.

    A merge keeps the smaller label, so s is above k, and a frame covers at most half of
    the labels above its j. Once a frame would cover fewer than ALIAS_SWEEP_FEWEST labels,
    the rest are covered by units whose k runs along rows 0 and 1, so that the probes look
    up the stored k itself. Only the probe whose table read comes just ahead of the merge's
    table write then takes the alias of k. Label 0 is never merged away.
    """
    frames = []
    for offset, (dummies, units, direct) in enumerate(alias_sweep_plan(live_regions)):
        image = alias_sweep_image(dummies, units, direct)
        header = directed_header(first_frame + offset, len(image[0]), 3, bin_width=2)
        merged = "%d" % (dummies + 1) if units == 1 else "%d to %d" % (dummies + 1,
                                                                       dummies + units)
        how = "the stored label itself" if direct else "a stored label merged into it on row 1"
        case.image_frame(header, image, "%d one-pixel regions, then row 2 merges %s into %d "
                         "and looks each up through %s" % (dummies, merged, dummies, how))
        frames.append((len(case.notes) - 1, dummies, units, direct))

    def check(result):
        covered = set()
        for index, dummies, units, direct in frames:
            found = result.frames[index]
            require(found.labels["overflow"] == 0, "alias_sweep frame %d: %d pixels overflow"
                    % (index, found.labels["overflow"]))
            merges, lookups = alias_lookups(found)
            records = [(k, j) for k, j, r in found.labels["records"] if r == 2]
            require(records == merges, "alias_sweep frame %d: row 2 merges %s, replay %s"
                    % (index, records[:4], merges[:4]))
            expected = [(dummies + 1 + unit, dummies) for unit in range(units)]
            require(merges == expected, "alias_sweep frame %d: row 2 merges %s"
                    % (index, merges[:4]))
            for k, _ in merges:
                through = lookups.get(k, [])
                if direct:
                    hit = any(stored == k and 2 <= distance <= 8
                              for distance, stored in through)
                else:
                    hit = any(stored != k and distance >= 8 for distance, stored in through)
                if hit:
                    covered.add(k)
            _, differences = model.probe_frame(found)
            require(not differences, "alias_sweep frame %d differs from flood fill" % index)
        missing = sorted(set(range(1, live_regions)) - covered)
        require(not missing, "alias_sweep: labels %s are not looked up after their merge"
                % missing[:8])
        print("  alias_sweep: labels 1 to %d merged away and looked up through" % max(covered),
              flush=True)

    case.checks.append(check)


# Speckle flag of regions that touch the frame border

BORDER_LEGEND = {"s": HIGH, "n": HIGH}

# Each frame gives its size, S, the width and height of a header to discard ahead of it, and
# its rows, with s on a region that must be a speckle and n on one that must not.
BORDER_FRAMES = [
    ("a region below S on each border, one a pixel inside each border, and interior regions "
     "of S - 1 and S pixels", 32, 8, 6, None,
     ["..........nn....................",
      ".s..................ss.........n",
      ".s.............................n",
      "..............sss.......nnn.....",
      "..............ss........nnn.....",
      "n.............................s.",
      "n.............ss..............s.",
      "..................nnnnn........."]),
    ("three-pixel regions in the four corners and an interior pair", 16, 6, 4, None,
     ["nn............nn",
      "n..............n",
      "................",
      ".......ss.......",
      "n..............n",
      "nn............nn"]),
    ("one pixel diagonally inside each corner", 16, 6, 4, None,
     ["................",
      ".s............s.",
      "................",
      "................",
      ".s............s.",
      "................"]),
    ("a cross that spans the frame, S = 100, W/2 odd and H odd, with single pixels inside "
     "and on the borders", 18, 7, 100, None,
     ["........n.........",
      "...s....n.......s.",
      "........n.........",
      "nnnnnnnnnnnnnnnnnn",
      "........n.........",
      "....s...n....s...n",
      "..n.....n........."]),
    ("after a header of W = 21, H = 4 and S = 1, discarded (1 error): pixels in column 20 "
     "and row 3 are speckles, column 21 and row 4 are the border", 22, 5, 5, (21, 4),
     ["......................",
      "....................s.",
      "......................",
      "..........s..........n",
      ".....n................"]),
]

# The second header is taken while the first frame's descriptors wait behind the held sink.
# The ten columns of rows 0 and 1 close first and fill the FIFO and the registers beside it, so
# the builder forms the beats of the regions that close after row 5, and of the last scan, after
# the second header has changed the configuration. With a ready sink only the last scan comes
# after that header.
BORDER_QUEUE_FRAMES = [
    ("ten regions that fill the FIFO, then regions in columns 10, 23 and 39 of rows 3 and 4, "
     "closed after row 5, and on row 6, whose flags the W, H or S of the next frame would "
     "change", 40, 7, 8, None,
     [".n.n.n.n.n.n.n.n.n.n....................",
      ".n.n.n.n.n.n.n.n.n.n....................",
      "........................................",
      "..........ss...........s...............n",
      "..........ss...........s...............n",
      "........................................",
      "..............................nn........"]),
    ("regions on the right and bottom borders and on both sides of S, taken while the previous "
     "frame's descriptors wait", 24, 5, 3, None,
     ["........................",
      "..........s...nn.......n",
      "..........s...nn.......n",
      "........................",
      ".....nn................."]),
]

# The ten speckles of row 1 fill the descriptor FIFO and the registers beside it while the sink
# is held, so the pair of row 3, closed by the last scan, waits in the builder's region register
# while the next frame runs to its flush line. Its beat is formed with both frame contexts kept.
BORDER_CONTEXT_FRAMES = [
    ("ten speckles on row 1, then an interior pair in columns 14 and 15 of row 3, S = 3, "
     "which the W, H or S of the next frame would each make no speckle", 32, 5, 3, None,
     ["................................",
      ".s.s.s.s.s.s.s.s.s.s............",
      "................................",
      "..............ss................",
      "................................"]),
    ("a pixel on the bottom border, which the H of the previous frame would make a speckle",
     16, 4, 2, None,
     ["................",
      "................",
      "................",
      ".....n.........."]),
]


def speckle_flag(key, width, height, speckle):
    word = model.descriptor_word(0, list(key) + [0], speckle, 0, width, height)
    return model.decode_descriptor(word)["speckle"]


def border_flags(found):
    """Speckle flag of each descriptor of a frame, by count and box."""
    flags = {}
    for _, word in found.desc_beats:
        if word >> 126 == 0:
            fields = model.decode_descriptor(word)
            key = (fields["count"], fields["x_min"], fields["x_max"], fields["y_min"],
                   fields["y_max"])
            flags[key] = fields["speckle"]
    return flags


def border_frames(case, first_frame, frames):
    first = len(case.notes)
    for offset, (note, width, height, speckle, discarded, rows) in enumerate(frames):
        if discarded is not None:
            case.header(directed_header(first_frame + offset, discarded[0], discarded[1],
                                        bin_width=2, speckle=1))
        header = directed_header(first_frame + offset, width, height, bin_width=2,
                                 speckle=speckle)
        image = art_image(width, height, [(0, 0, rows)], BORDER_LEGEND)
        case.image_frame(header, image, note)

    def check(result):
        for offset, (_, _, _, _, discarded, rows) in enumerate(frames):
            found = result.frames[first + offset]
            require(found.errors == (0 if discarded is None else 1),
                    "%s frame %d: %d errors" % (case.name, offset, found.errors))
            flags = border_flags(found)
            regions, _ = model.flood_fill(found)
            require(len(regions) == len(flags), "%s frame %d: %d regions, %d descriptors"
                    % (case.name, offset, len(regions), len(flags)))
            for pixels in regions:
                letters = {rows[r][x] for r, x in pixels}
                key = tuple(model.region_stats(pixels, found.filtered)[:5])
                require(len(letters) == 1 and key in flags, "%s frame %d: region %s"
                        % (case.name, offset, key))
                require(flags[key] == (letters.pop() == "s"), "%s frame %d: region %s has "
                        "speckle %d" % (case.name, offset, key, flags[key]))

    case.checks.append(check)
    return first


def border_queue_check(case, first):
    """Counts the descriptors of each frame whose flag the other frame's W, H or S would
    change, and requires at least one for each of the three."""
    def check(result):
        pair = result.frames[first:first + 2]
        for found, other in (pair, pair[::-1]):
            own = found.header
            changed = {}
            flags = border_flags(found)
            for name, size in (("W", (other.header.width, own.height, own.speckle)),
                               ("H", (own.width, other.header.height, own.speckle)),
                               ("S", (own.width, own.height, other.header.speckle)),
                               ("W, H and S", (other.header.width, other.header.height,
                                               other.header.speckle))):
                changed[name] = sum(speckle_flag(key, *size) != value
                                    for key, value in flags.items())
                require(changed[name] > 0, "%s: no flag of frame %04x depends on the %s of "
                        "frame %04x" % (case.name, own.frame, name, other.header.frame))
            print("  %s: frame %04x has %d descriptors; under the other frame's W, H, S and "
                  "all three, %d, %d, %d and %d flags change"
                  % (case.name, own.frame, len(flags), changed["W"], changed["H"],
                     changed["S"], changed["W, H and S"]), flush=True)

    case.checks.append(check)


def border_context_check(case, first):
    """Requires that the W, H and S of the next frame each change the flag of the last region
    of the first frame, which is the one formed with both contexts kept."""
    def check(result):
        found, other = result.frames[first:first + 2]
        own = found.header
        regions = [model.decode_descriptor(word) for _, word in found.desc_beats
                   if word >> 126 == 0]
        last = regions[-1]
        key = tuple(last[name] for name in ("count", "x_min", "x_max", "y_min", "y_max"))
        require(last["speckle"] == 1 and not model.on_border(list(key) + [0], own.width,
                                                             own.height),
                "%s: the last region %s of frame %04x is no interior speckle"
                % (case.name, key, own.frame))
        for name, size in (("W", (other.header.width, own.height, own.speckle)),
                           ("H", (own.width, other.header.height, own.speckle)),
                           ("S", (own.width, own.height, other.header.speckle))):
            require(speckle_flag(key, *size) == 0, "%s: the %s of frame %04x leaves the flag "
                    "of region %s" % (case.name, name, other.header.frame, key))
        print("  %s: the last of %d regions of frame %04x, %d pixels in x %d..%d y %d..%d, "
              "is a speckle at %d x %d and S = %d, and none under W = %d, H = %d or S = %d of "
              "frame %04x" % (case.name, len(regions), own.frame, *key,
                              own.width, own.height, own.speckle, other.header.width,
                              other.header.height, other.header.speckle, other.header.frame),
              flush=True)

    case.checks.append(check)


# Random fields at full width

RANDOM_ROWS = 15


def random_field_frame(case, frame, width, height, values, bin_width, seed):
    rng = random.Random(seed)
    image = [[rng.choice(values) for _ in range(width)] for _ in range(height)]
    header = directed_header(frame, width, height, bin_width=bin_width)
    case.image_frame(header, image, "random field of %d bins, seed %d" % (len(values), seed))


# Window patch in a gap of the decision pipeline

GAP_PATCH_FRAMES = 2


def gap_patch_frame(case, frame, joins):
    """JOINS joins on row 3, each at columns c to c+2, where pixel c+1 merges M into K and
    pixel c+2 joins only through its above-left, which holds P = M - 128.

    Row 0 starts the P columns (labels 0 up), row 1 the K columns beside them (from 64),
    and row 2 a one-pixel M at c+2 (from 128), so that P and M differ only in bit 7 and
    K < M. On row 3, pixel c takes K from above, pixel c+1 merges M into K through its
    above-right, and pixel c+2, in the other bin, takes P from its above-left. When the
    decision pipeline has a gap in the cycle after pixel c+1 is decided, the held window
    value P meets the merge of M, which a compare that ignored bit 7 would take for a match.
    """
    width = 5 * joins + 16
    rows = [["."] * width for _ in range(5)]
    for index in range(joins):
        column = 8 + 5 * index
        for r in (0, 1, 2):
            rows[r][column + 1] = "c"
        for r in (1, 2, 3):
            rows[r][column] = "b"
        rows[2][column + 2] = "b"
        rows[3][column + 1] = "b"
        rows[3][column + 2] = "c"
    rows = ["".join(row) for row in rows]
    header = directed_header(frame, width, len(rows), bin_width=2)
    image = art_image(width, len(rows), [(0, 0, rows)], {"b": HIGH, "c": LOW})
    case.image_frame(header, image, "%d joins on row 3 that merge M into K beside an above-left "
                     "P = M - 128" % joins)
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        for join in range(joins):
            column = 8 + 5 * join
            labels = [label_at(found, 3, column + offset) for offset in range(3)]
            require(labels == [64 + join, 64 + join, join],
                    "gap_patch: join %d takes %s" % (join, labels))
        records = [(k, j) for k, j, r in found.labels["records"] if r == 3]
        require(records == [(128 + join, 64 + join) for join in range(joins)],
                "gap_patch: row 3 merges %s" % records[:4])

    case.checks.append(check)


# A label merged away and allocated again while the region table holds its old entry

STALE_ENTRY_FRAMES = [
    ("the old entry of 1 in V",
     ["b.b", "bbb", "bbb", "bbb.c", "bbb.c"], (2, 4, 4, 3, 4)),
    ("the old entry of 1 in the write buffer",
     ["b.b...b", "bbb...b", "bbb...b", "bbb.c.b", "bbb.c.b"], (2, 4, 4, 3, 4)),
    ("the old entry of 1 written back, new 1 read from its bank",
     ["b.b...b.b", "bbb...b.b", "bbb...b.b", "bbb.c.b.b", "bbb.c.b.b"], (2, 4, 4, 3, 4)),
    ("new 1 a one-pixel region at the end of row 3, closed by the next scan",
     ["b.b", "bbb", "bbb", "bbb.c", "bbb..", "bbb.."], (1, 4, 4, 3, 3)),
    ("new 1 at the start of row 3, just after the turnover",
     [".b.b", ".bbb", ".bbb", "cbbb", "cbbb", ".bbb"], (2, 0, 0, 3, 4)),
]


def stale_entry_frames(case, first_frame):
    """Row 1 merges label 1 into 0, so the region table keeps the entry of 1 in a register
    or writes it back, and a pixel of the other bin takes 1 again on row 3.

    Label 1 waits after its merge on row 1 and returns at the turnover after row 2, where
    it is the lowest free label. The frames move the old entry through V, the write buffer
    and its bank by the labels that run between. The closing scan of row 3 reads the new 1
    one row after its allocation, and a scan that took the old entry (y_max 0) would close
    it early with the wrong count.
    """
    legend = {"b": HIGH, "c": LOW}
    for offset, (note, rows, _) in enumerate(STALE_ENTRY_FRAMES):
        width = 16
        header = directed_header(first_frame + offset, width, len(rows), bin_width=2)
        case.image_frame(header, art_image(width, len(rows), [(0, 0, rows)], legend), note)
    first = len(case.notes) - len(STALE_ENTRY_FRAMES)

    def check(result):
        for index, (_, rows, expected) in enumerate(STALE_ENTRY_FRAMES):
            found = result.frames[first + index]
            column = rows[3].index("c")
            records = list(found.labels["records"])
            require(records == [(1, 0, 1)], "stale_entry frame %d: records %s" % (index, records))
            require(label_at(found, 3, column) == 1, "stale_entry frame %d: row 3 takes %s"
                    % (index, label_at(found, 3, column)))
            closed = [(r, entry) for r, row in enumerate(found.labels["rows"]) if r >= 2
                      for label, entry in row[3] if label == 1]
            require(len(closed) == 1, "stale_entry frame %d: label 1 closes %d times"
                    % (index, len(closed)))
            row, entry = closed[0]
            count, x_min, x_max, y_min, y_max = expected
            require(entry[:5] == [count, x_min, x_max, y_min, y_max],
                    "stale_entry frame %d: new region 1 is %s" % (index, entry[:5]))
            require(row == min(y_max + 1, len(rows) - 1),
                    "stale_entry frame %d: new region 1 closes after row %d" % (index, row))
            _, differences = model.probe_frame(found)
            require(not differences, "stale_entry frame %d differs from flood fill" % index)

    case.checks.append(check)


# A merge that must reach the above-right value while it waits for its pixel

WAIT_PATCH_GROUPS = 50
WAIT_PATCH_WIDTH = 7
WAIT_PATCH_KEPT = (1, 3)
WAIT_PATCH_FILLS = (5, 7)


def wait_patch_frame(case, frame, live_regions):
    """Groups of seven columns on rows 1 to 3. On row 3 pixel c merges k into j with two
    region-table reads, and pixel c+3, whose above is empty, finds k above-right. Every
    column of row 3 is labeled, so the region queue falls one cycle behind a group and
    reaches the pause after about 30 groups.

    Row 1 allocates j, a filler, k and a filler in each group, so that j and k are of one
    pair. Row 2 takes j at c-1 and k at c+1 and c+4, the second through a two-pixel run of
    k on row 1. On row 3 the fillers take new labels in two alternating bins, so that each
    merge finds neither label in the region table's registers and meets a forced drain of
    W. The merging pixel and the pixel three to its right share a bin, and the groups
    alternate between two such bins so that neighboring groups stay apart.

    A queue lag of about 31 columns is three more than four groups, so the pauses start
    while the lookup's last stage holds the above-right value of pixel c+3 and pixel c
    decides in the pause. A value left at k gives pixel c+3 the retired label k.
    """
    require(9 * WAIT_PATCH_GROUPS <= live_regions,
            "wait_patch: %d groups need more than %d labels" % (WAIT_PATCH_GROUPS, live_regions))

    width = WAIT_PATCH_GROUPS * WAIT_PATCH_WIDTH + 4
    top = 1
    bottom = top + 2
    height = bottom + 3
    low, high = WAIT_PATCH_FILLS
    image = [[None] * width for _ in range(height)]
    for group in range(WAIT_PATCH_GROUPS):
        column = 1 + group * WAIT_PATCH_WIDTH
        value = WAIT_PATCH_KEPT[group % 2]
        pixels = (
            (top, 0, value), (top, 1, low), (top, 3, value), (top, 4, value), (top, 6, low),
            (top + 1, 0, value), (top + 1, 2, value), (top + 1, 5, value),
            (bottom, 0, low), (bottom, 1, value), (bottom, 2, low), (bottom, 3, high),
            (bottom, 4, value), (bottom, 5, low), (bottom, 6, high),
        )
        for r, offset, symbol in pixels:
            image[r][column + offset] = symbol
    header = directed_header(frame, width, height, bin_width=1)
    case.image_frame(header, image, "%d merges with two region-table reads on row %d, each "
                     "three pixels ahead of a pixel with an empty above that finds the merged "
                     "label above-right" % (WAIT_PATCH_GROUPS, bottom))
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        require(found.labels["overflow"] == 0, "wait_patch: %d pixels overflow"
                % found.labels["overflow"])
        labels = set()
        expected = []
        for group in range(WAIT_PATCH_GROUPS):
            column = 1 + group * WAIT_PATCH_WIDTH
            kept = label_at(found, top, column)
            merged = label_at(found, top, column + 3)
            require(kept < merged and kept % 2 == merged % 2
                    and label_at(found, top, column + 4) == merged,
                    "wait_patch: group %d holds %s and %s" % (group, kept, merged))
            require(label_at(found, top + 1, column + 4) is None
                    and label_at(found, top + 1, column + 5) == merged,
                    "wait_patch: row %d column %d holds %s"
                    % (top + 1, column + 5, label_at(found, top + 1, column + 5)))
            require(label_at(found, bottom, column + 1) == kept
                    and label_at(found, bottom, column + 4) == kept,
                    "wait_patch: row %d column %d takes %s"
                    % (bottom, column + 4, label_at(found, bottom, column + 4)))
            for offset in range(WAIT_PATCH_WIDTH):
                labels.add(label_at(found, bottom, column + offset))
            expected.append((merged, kept))
        require(None not in labels, "wait_patch: row %d has an unlabeled column" % bottom)
        records = [(k, j) for k, j, r in found.labels["records"] if r == bottom]
        require(records == expected, "wait_patch: row %d merges %s" % (bottom, records[:4]))
        require(len(found.labels["records"]) == len(expected),
                "wait_patch: %d merges outside row %d" % (len(found.labels["records"])
                                                           - len(expected), bottom))
        _, differences = model.probe_frame(found)
        require(not differences, "wait_patch differs from flood fill")

    case.checks.append(check)


# The longest stretch of merges on neighboring pixels

def merge_stretch_frame(case, frame, width, live_regions):
    """A checkerboard of two bins over the last LIVE_REGIONS columns: row 0 takes every
    label, and row 1 merges on every pixel but its first and last.

    Three empty rows follow, so that the line slots hold both the pixels of output row 1
    and its resolution.
    """
    start = width - live_regions
    even = [None] * start + [HIGH if x % 2 == 0 else LOW for x in range(live_regions)]
    odd = [None] * start + [LOW if x % 2 == 0 else HIGH for x in range(live_regions)]
    empty = [None] * width
    header = directed_header(frame, width, 5, bin_width=2)
    case.image_frame(header, [even, odd, empty, empty, empty], "checkerboard of two bins on the last %d columns, "
                     "%d merges on neighboring pixels of row 1" % (live_regions, live_regions - 2))
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        stats = found.labels["row_stats"]
        require(stats[0]["new_labels"] == live_regions and stats[1]["merges"] == live_regions - 2,
                "merge_stretch: %d labels, %d merges" % (stats[0]["new_labels"],
                                                          stats[1]["merges"]))
        counts = [model.decode_record(word)["count"] for _, word in found.desc_beats
                  if word >> 126 == 1]
        beats = -(-(live_regions - 2) // 4)
        require(len(counts) == beats and counts[-1] == (live_regions - 2) - 4 * (beats - 1),
                "merge_stretch: record beats %s" % counts[-3:])

    case.checks.append(check)


# One-pixel runs on many labels of one region-table bank

BANK_VALUES = (1, 3, 5)


def bank_cycle_frame(case, frame, width, live_regions):
    """One-pixel runs over the first LIVE_REGIONS columns whose labels pass through the
    labels of bank 0, then of banks 1, 2 and 3, each in increasing order.

    Row 0 gives every label to an isolated pixel east of the runs. A bank's pixels are
    dropped two rows before its stretch starts, so that its labels are the only free ones
    when the stretch's vertical lines start on rows 3, 5, 7 and 9. Three bins keep
    neighboring lines apart, and row 10 decides every line of the stretch in turn. Two empty
    rows follow, so that the line slot of output row 10 is measured.
    """
    banks = 4
    stretch = live_regions // banks
    last_line = 2 * banks + 2
    height = last_line + 3
    first_dummy = live_regions + 6
    require(first_dummy + 2 * live_regions <= width, "bank_cycle: the row is too narrow")
    image = [[None] * width for _ in range(height)]
    for label in range(live_regions):
        last_row = 2 * (label % banks)
        for r in range(last_row + 1):
            image[r][first_dummy + 2 * label] = BANK_VALUES[0]
    for bank in range(banks):
        for column in range(bank * stretch, (bank + 1) * stretch):
            for r in range(2 * bank + 3, last_line + 1):
                image[r][column] = BANK_VALUES[column % 3]
    header = directed_header(frame, width, height, bin_width=1)
    case.image_frame(header, image, "%d one-pixel runs on row %d whose labels pass through "
                     "the labels of each bank in turn" % (live_regions, last_line))
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        labels = [label_at(found, last_line, x) for x in range(live_regions)]
        expected = [banks * (x % stretch) + x // stretch for x in range(live_regions)]
        require(labels == expected, "bank_cycle: row %d takes %s" % (last_line, labels[:8]))

    case.checks.append(check)


# One-pixel runs that cycle through five labels of one bank

LATTICE_COLORS = 5
LATTICE_DUMMY = 7


def lattice_color(r, x, offset):
    """Color of a lattice of crossing diagonals, five colors in turn.

    Pixels with x + r odd lie on up-right diagonals and take their color from x + r,
    the others lie on down-right diagonals and take it from x - r. Two diagonals of one
    color meet every five rows, where a pixel of each stands side by side, so every
    color is one region a few rows below the lattice's top. On the row where
    offset = (r + 2) mod 5 the colors run 0, 3, 1, 4, 2 and repeat every five pixels.
    """
    if (x + r) & 1:
        return ((x + r - 1) // 2) % LATTICE_COLORS
    return ((x - r) // 2 + offset) % LATTICE_COLORS


def bank_lattice_frame(case, frame, width, live_regions):
    """A lattice of five colors in five bins whose last row is one-pixel runs that cycle
    through labels 0, 4, 8, 12 and 16, every label five pixels after its last use.

    Rows 0 to 4 each start one diagonal of a new color at the left, and rows 0 to 3
    three vertical lines of a sixth bin at the right, in that order, so that the colors
    take labels 0, 4, 8, 12 and 16 and the lines hold 1 to 3, 5 to 7, 9 to 11 and 13 to
    15 for the whole frame. A label below 17 is then never free, so no later piece of a
    color can take a smaller label than its seed. The lattice grows to the right by
    950 columns every five rows (at LIVE_REGIONS = 1,024), on the row where its colors
    meet four rows later, which keeps the live labels near 500. Three rows after the last
    meeting every color is one region, and that row is the cycling row. Two empty rows
    follow.
    """
    right_edge = width - 30
    step = 950 * live_regions // 1024
    advances = -(-(right_edge - 40) // step)
    last = 5 * advances + 7
    height = last + 3
    offset = (last + 2) % LATTICE_COLORS
    image = [[None] * width for _ in range(height)]

    edge = 40
    for r in range(5, last + 1):
        if (last - r) % 5 == 2:
            edge += step
        for x in range(min(right_edge, edge) + 1):
            image[r][x] = 1 + lattice_color(r, x, offset)

    # one diagonal a row, each of a new color, down to the lattice at row 5
    used = set()
    for k in range(5):
        for x in range(10, 40):
            color = lattice_color(k, x, offset)
            step_x = -1 if (x + k) & 1 else 1
            path = [(rr, x + step_x * (rr - k)) for rr in range(k, 5)]
            if color in used or min(path[0][1], path[-1][1] + step_x) < 6:
                continue
            if any(image[rr][xx] is not None for rr, xx in path):
                continue
            for rr, xx in path:
                image[rr][xx] = 1 + color
            used.add(color)
            break
    require(len(used) == LATTICE_COLORS, "bank_lattice: seeds %s" % sorted(used))

    column = width - 2
    for k in range(4):
        for _ in range(3):
            for r in range(k, last + 1):
                image[r][column] = LATTICE_DUMMY
            column -= 2

    header = directed_header(frame, width, height, bin_width=0)
    case.image_frame(header, image, "lattice of five colors whose row %d cycles through labels "
                     "0, 4, 8, 12 and 16" % last)
    index = len(case.notes) - 1

    def check(result):
        found = result.frames[index]
        require(found.labels["overflow"] == 0, "bank_lattice: %d pixels overflow"
                % found.labels["overflow"])
        labels = [label_at(found, last, x) for x in range(16, right_edge - 16)]
        cycle = labels[:5]
        require(sorted(cycle) == [0, 4, 8, 12, 16], "bank_lattice: row %d starts %s"
                % (last, cycle))
        require(all(label == cycle[i % 5] for i, label in enumerate(labels)),
                "bank_lattice: row %d does not repeat %s" % (last, cycle))
        require(found.labels["row_stats"][last]["merges"] == 0, "bank_lattice: merges on row %d"
                % last)

    case.checks.append(check)


# Synthetic stereo scene

class Scene:
    """Ground plane with objects in front of it, seen by a rectified stereo pair.

    The ground's disparity is horizon_slope * (y - horizon) + roll * (x - width / 2).
    An object is a plane over a range of columns (value at its first column and
    slope per column), or a range without texture, where uniqueness fails.
    """

    def __init__(self, width, first_row, objects, rng, horizon=900, horizon_slope=0.15,
                 roll=0.002, noise=0.15, outliers=0.01, outlier_range=(5, 200)):
        self.width = width
        self.first_row = first_row
        self.objects = objects
        self.rng = rng
        self.horizon = horizon
        self.horizon_slope = horizon_slope
        self.roll = roll
        self.noise = noise
        self.outliers = outliers
        self.outlier_range = outlier_range

    def truth(self, x, y):
        disparity = (self.horizon_slope * (y - self.horizon)
                     + self.roll * (x - self.width / 2))
        texture = 1
        for kind, start, stop, value, slope in self.objects:
            if start <= x < stop:
                if kind == "flat":
                    texture = 0
                else:
                    disparity = value + slope * (x - start)
        return disparity, texture

    def lines(self, height):
        rng = self.rng
        left_lines = []
        right_lines = []
        for y in range(self.first_row, self.first_row + height):
            truths = [self.truth(x, y) for x in range(self.width)]
            left_line = []
            for disparity, texture in truths:
                measured = disparity + rng.gauss(0, self.noise)
                if rng.random() < self.outliers:
                    measured = rng.uniform(*self.outlier_range)
                d = max(0, min(255, int(round(measured))))
                fraction = max(-0.5, min(0.5, measured - d))
                strength = 300
                base = 400
                cost_minus = base + strength * (1 + fraction) ** 2 + rng.randint(-8, 8)
                cost_zero = base + strength * fraction ** 2 + rng.randint(-8, 8)
                cost_plus = base + strength * (1 - fraction) ** 2 + rng.randint(-8, 8)
                second = cost_zero * (1.6 if texture else 1.03) + rng.randint(0, 20)
                left_line.append(model.left_word(d, int(cost_minus), int(cost_zero),
                                                 int(cost_plus), min(int(second), 16383)))
            visible = [None] * self.width
            for x, (disparity, _) in enumerate(truths):
                d = int(round(disparity))
                column = x - d
                if 0 <= column < self.width and (visible[column] is None or visible[column] < d):
                    visible[column] = d
            right_line = []
            for value in visible:
                if value is not None and rng.random() < 0.01:
                    value += rng.choice((-2, 2))
                right_line.append(model.right_word(value or 0, 0 if value is None else 1))
            left_lines.append(left_line)
            right_lines.append(right_line)
        return left_lines, right_lines


WORKLOAD_OBJECTS = [
    ("plane", 600, 900, 95.3, 0.0),
    ("plane", 1500, 1506, 120.2, 0.0),
    ("plane", 2000, 2400, 80.0, 0.05),
    ("plane", 2800, 2860, 140.6, 0.0),
    ("flat", 3200, 3500, 0, 0),
]


def workload_case():
    case = Case("workload", line_slot=True)
    rng = random.Random(20)
    for frame in range(2):
        header = model.Header(3840, 8, 0x0100 + frame, 20, 1, 4, 20, 0)
        shifted = [(kind, start + 12 * frame, stop + 12 * frame, value, slope)
                   for kind, start, stop, value, slope in WORKLOAD_OBJECTS]
        scene = Scene(3840, 1400 + 8 * frame, shifted, rng)
        left_lines, right_lines = scene.lines(8)
        case.frame(header, left_lines, right_lines, "street scene, rows %d to %d"
                   % (1400 + 8 * frame, 1407 + 8 * frame))
    return case


# Narrow street scenes of a few frames
NARROW_OBJECTS = [("plane", 10, 22, 9.3, 0.0), ("plane", 30, 34, 12.2, 0.0),
                  ("plane", 40, 52, 7.0, 0.08), ("flat", 56, 62, 0, 0)]


def narrow_case(name, seed, frames, height, first_frame, first_row, row_step):
    case = Case(name)
    rng = random.Random(seed)
    for frame in range(frames):
        header = model.Header(64, height, first_frame + frame, 20, 1, 2, 6, 0)
        scene = Scene(64, first_row + row_step * frame, NARROW_OBJECTS, rng, horizon=first_row - 40,
                      horizon_slope=0.1, roll=0.02, noise=0.25, outliers=0.03, outlier_range=(1, 20))
        left_lines, right_lines = scene.lines(height)
        case.frame(header, left_lines, right_lines, "narrow street scene")
    return case


def small_case():
    return narrow_case("small", 64, 2, 8, 0x0200, 1300, 24)


def directed_bins_case():
    case = Case("directed_bins")
    r1_frames(case, 0x0301)
    r3_frame(case, 0x0304)
    r5_frame(case, 0x0305)
    r11_frames(case, 0x0306)
    return case


def directed_merges_case(live_regions):
    case = Case("directed_merges", line_slot=True)
    picket_frame(case, 0x0401, live_regions)
    stripe_frame(case, 0x0402, live_regions)
    return case


def directed_pool_case(live_regions):
    case = Case("directed_pool", line_slot=True)
    closing_frame(case, 0x0501, live_regions)
    staircase_frame(case, 0x0502, live_regions)
    return case


def adjacent_case():
    case = Case("adjacent_merges")
    adjacent_frames(case, 0x0601)
    return case


def exhaustion_case(live_regions):
    case = Case("exhaustion")
    width = max(16, (3 * live_regions // 4) // 2 * 2)
    image = []
    for r in range(8):
        value = HIGH if r % 2 == 0 else LOW
        image.append([value if x % 2 == 0 else None for x in range(width)])
    header = directed_header(0x0701, width, 8, bin_width=2)
    case.image_frame(header, image, "isolated pixels, three rows of labels exceed the pool")

    rng = random.Random(7)
    width = 1024
    image = [[rng.randrange(8) for _ in range(width)] for _ in range(8)]
    header = directed_header(0x0702, width, 8, bin_width=0)
    case.image_frame(header, image, "random values in eight bins, dense small regions")
    return case


def restart_case():
    return narrow_case("restart", 41, 5, 6, 0x1101, 1200, 16)


def bypass_case():
    case = Case("bypass_changes")
    bypass_frames(case, 0x0901)
    return case


def tall_case():
    case = Case("tall", line_slot=True)
    tall_frame(case, 0x0a01)
    return case


def held_case():
    case = Case("held_trailers")
    held_frames(case, 0x0b01)
    return case


def collision_case(live_regions):
    case = Case("table_collisions")
    collision_frames(case, 0x0c01, live_regions)
    return case


def label_reuse_case():
    case = Case("label_reuse", line_slot=True)
    label_reuse_frame(case, 0x0d01)
    return case


def wide_checkerboard_case(live_regions):
    case = Case("wide_checkerboard")
    wide_checkerboard_frame(case, 0x0e01, live_regions)
    return case


def pool_sink_case(live_regions):
    case = Case("pool_sink", line_slot=True)
    pool_sink_frame(case, 0x0f01, live_regions * 25 // 32, live_regions)
    return case


def stale_alias_case():
    case = Case("stale_alias")
    stale_alias_frames(case, 0x1201)
    return case


def reuse_order_case():
    case = Case("reuse_order")
    reuse_order_frame(case, 0x1601)
    return case


def writeback_phase_case():
    case = Case("writeback_phase")
    writeback_phase_frame(case, 0x1801)
    return case


def follow_stretch_case():
    case = Case("follow_stretch", line_slot=True)
    follow_stretch_frame(case, 0x1301, 3840)
    return case


def merge_stretch_case(live_regions):
    case = Case("merge_stretch", line_slot=True)
    merge_stretch_frame(case, 0x1401, 3840, live_regions)
    return case


def bank_cycle_case(live_regions):
    case = Case("bank_cycle", line_slot=True)
    bank_cycle_frame(case, 0x1501, 3840, live_regions)
    return case


def bank_lattice_case(live_regions):
    case = Case("bank_lattice", line_slot=True)
    bank_lattice_frame(case, 0x1701, 3840, live_regions)
    return case


def follow_chain_case(live_regions):
    case = Case("follow_chain")
    follow_chain_frame(case, 0x1901, 3840, live_regions, FOLLOW_CHAIN)
    return case


def follow_chain_long_case(live_regions):
    case = Case("follow_chain_long")
    chain = (live_regions - 2) // 2
    follow_chain_frame(case, 0x1f01, 3840, live_regions, chain)
    return case


def alias_sweep_case(live_regions):
    case = Case("alias_sweep")
    alias_sweep_frames(case, 0x2001, live_regions)
    return case


def random_two_case():
    case = Case("random_two", line_slot=True)
    random_field_frame(case, 0x1a01, 3840, RANDOM_ROWS, (LOW, HIGH), 2, 1000)
    return case


def random_eight_case():
    case = Case("random_eight", line_slot=True)
    random_field_frame(case, 0x1b01, 3840, RANDOM_ROWS, tuple(range(8)), 0, 2000)
    return case


def gap_patch_case():
    case = Case("gap_patch")
    for offset in range(GAP_PATCH_FRAMES):
        gap_patch_frame(case, 0x1c01 + offset, 64)
    return case


def stale_entry_case():
    case = Case("stale_entry")
    stale_entry_frames(case, 0x1d01)
    return case


def wait_patch_case(live_regions):
    case = Case("wait_patch")
    wait_patch_frame(case, 0x1e01, live_regions)
    return case


def trailer_order_case():
    case = Case("trailer_order", line_slot=True)
    trailer_order_frames(case, 0x1001, 256)
    return case


def border_speckle_case():
    case = Case("border_speckle")
    border_frames(case, 0x2101, BORDER_FRAMES)
    return case


def border_queue_case():
    case = Case("border_queue")
    first = border_frames(case, 0x2201, BORDER_QUEUE_FRAMES)
    border_queue_check(case, first)
    return case


def border_context_case():
    case = Case("border_context")
    first = border_frames(case, 0x2301, BORDER_CONTEXT_FRAMES)
    border_context_check(case, first)
    return case


# Malformed input

def malformed_case():
    case = Case("malformed")
    rng = random.Random(99)
    objects = [("plane", 6, 14, 6.3, 0.0), ("plane", 20, 26, 3.0, 0.2)]

    def scene_lines(width, height, first_row):
        scene = Scene(width, first_row, objects, rng, horizon=980, horizon_slope=0.1,
                      roll=0.0, noise=0.2, outlier_range=(1, 10))
        return scene.lines(height)

    def stray_pixels(count):
        for _ in range(count):
            case.left.append((0, 0, rng.getrandbits(64)))

    # frame 0
    stray_pixels(3)
    case.left.append((1, 1, rng.getrandbits(64)))
    header = model.Header(32, 4, 0x0800, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 4, 1000)
    case.lines(left_lines[:2], right_lines[:2])
    case.left_line(left_lines[2][:21])
    case.right_line(right_lines[2])
    case.left_line(left_lines[3][:9], tlast=False)
    case.right_line(right_lines[3])
    case.notes.append("frame 0: 3 pixels before a header, header beat 0 with tlast, early left "
                      "tlast, the next header beat inside row 3 (6 errors)")

    # frame 1
    case.right_strays[1] = 2
    case.right_beats([(0, 0x105), (1, 0x106)])
    word0, word1 = model.header_words(header)
    case.left.append((1, 0, word0))
    case.left.append((1, 0, word1))
    case.left.append((1, 0, word1))
    case.left.append((0, 1, rng.getrandbits(64)))
    bad = model.Header(33, 5, 0x0801, 20, 1, 4, 4, 0)
    case.header(bad)
    bad = model.Header(32, 1, 0x0801, 20, 1, 4, 4, 0)
    case.header(bad)
    header = model.Header(32, 5, 0x0801, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 5, 1010)
    case.left_line(left_lines[0])
    case.right_line(right_lines[0][:10])
    case.left_line(left_lines[1])
    case.right_beats((0, word) for word in right_lines[1])
    case.right_beats([(0, 0x1ff), (0, 0x1ff), (1, 0x1ff)])
    for word in left_lines[2]:
        case.left.append((0, 0, word))
    case.left.extend([(0, 0, rng.getrandbits(64)), (0, 1, rng.getrandbits(64))])
    case.right_line(right_lines[2])
    case.left_line(left_lines[3][:1])
    case.right_line(right_lines[3])
    case.left_line(left_lines[4])
    case.right_line(right_lines[4])
    case.notes.append("frame 1: 2 right beats before the header, extra header beat, width 33, "
                      "height 1, early right tlast, late right tlast, late left tlast, left "
                      "tlast on the first pixel (10 errors)")

    # frame 2
    case.right_strays[2] = 1
    case.right_beats([(0, 0x107)])
    case.left.append((1, 0, word0))
    stray_pixels(5)
    for width, height in ((3842, 4), (32, 2161), (14, 4)):
        case.header(model.Header(width, height, 0x0802, 20, 1, 4, 4, 0))
    header = model.Header(32, 3, 0x0802, 20, 1, 11, 4, 0)
    case.header(header, bin_field=15)
    left_lines, right_lines = scene_lines(32, 3, 1020)
    case.left_line(left_lines[0][:12])
    case.right_line(right_lines[0][:25])
    case.left_line(left_lines[1])
    case.right_line(right_lines[1])
    case.left_line(left_lines[2])
    case.right_line(right_lines[2])
    case.notes.append("frame 2: a right beat before the header, header beat 1 missing with 4 "
                      "more stray pixels, width 3842, height 2161, width 14, bin field 15, "
                      "early tlast on both inputs (11 errors)")

    # frame 3, whose right source starts frame 4 in row 2
    header = model.Header(32, 4, 0x0803, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 4, 1030)
    for left_line in left_lines:
        case.left_line(left_line)
    case.right_line(right_lines[0])
    case.right_line(right_lines[1])
    case.right_line(right_lines[2][:13], tlast=False)
    case.notes.append("frame 3: the right input starts the next frame at row 2, column 13 (1 error)")

    # frame 4, from the start-of-frame beat kept in frame 3
    header = model.Header(32, 3, 0x0804, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 3, 1040)
    case.lines(left_lines, right_lines)
    case.notes.append("frame 4: starts with the right beat that ended frame 3")

    # frame 5, whose missing right tlast meets the start of frame 6
    case.right_strays[5] = 2
    case.right_beats([(0, 0x108), (1, 0x109)])
    header = model.Header(32, 3, 0x0805, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 3, 1050)
    for left_line in left_lines:
        case.left_line(left_line)
    case.right_line(right_lines[0], tlast=False)
    case.notes.append("frame 5: two right beats before the header, no right tlast at the end of row 0, "
                      "then the next frame's first right beat (4 errors)")

    # frame 6
    header = model.Header(32, 2, 0x0806, 20, 1, 4, 4, 0)
    case.header(header)
    left_lines, right_lines = scene_lines(32, 2, 1060)
    case.lines(left_lines, right_lines)
    case.notes.append("frame 6: starts with the right beat that ended frame 5")
    return case


# Frame pairing of the two inputs

PAIR_WIDTH = 20
PAIR_HEIGHT = 3


def error_count(errors):
    return "1 error" if errors == 1 else "%d errors" % errors


def pair_disparity(frame):
    # frame numbers wrap at a multiple of 4, so neighbors differ across the wrap as well
    return 4 + 3 * (frame % 4)


def pair_header(frame, width=PAIR_WIDTH, height=PAIR_HEIGHT):
    return model.Header(width, height, frame, 20, 1, 4, 4, 1)


def pair_lines(header):
    """Left and right lines of a frame whose disparities move with its number.

    The background lies at 4 to 13 pixels and a four-column block one pixel
    nearer, whose column moves from row to row. Frames up to three apart in
    the sequence differ by three pixels or more, beyond the tolerance of 1, so
    a right view of such a frame fails the left-right check on every pixel.
    """
    disparity = pair_disparity(header.frame)
    image = []
    for r in range(header.height):
        block = 8 + (header.frame + r) % 7
        row = [16 * disparity + 5] * header.width
        row[block:block + 4] = [16 * disparity + 21] * 4
        image.append(row[:header.width])
    return lines_from_image(image, header.uniqueness, disparity)


def frame_beats(header, left_lines, right_lines):
    """Left beats, header included, and right beats of one frame, as a source sends them."""
    scratch = Case("scratch")
    scratch.header(header)
    scratch.lines(left_lines, right_lines)
    return scratch.left, scratch.right


def pair_frame(case, frame, note, width=PAIR_WIDTH, height=PAIR_HEIGHT):
    header = pair_header(frame, width, height)
    left_lines, right_lines = pair_lines(header)
    case.frame(header, left_lines, right_lines, note)


def pair_followers(case, first, width=PAIR_WIDTH, height=PAIR_HEIGHT, note=None):
    """Three well-formed frames after an event, the first with the note of the event's errors."""
    for frame in range(first, first + 3):
        text = "well formed, %d after the event" % (frame - first + 1)
        if note is not None and frame == first:
            text = note
        pair_frame(case, frame, text, width, height)
    return first + 3


def pair_check(case, outcomes):
    """Holds each output frame to its error count and to a right view of its own or none."""
    def check(result):
        require(len(result.frames) == len(outcomes), "%s: %d frames, expected %d"
                % (case.name, len(result.frames), len(outcomes)))
        for found, (errors, paired) in zip(result.frames, outcomes):
            header = found.header
            disparity = pair_disparity(header.frame)
            # the block one pixel nearer reaches past column 0 of the right view up to there
            failed = [pixel.lr_failed for line in found.raw for pixel in line[disparity + 1:]]
            require(found.errors == errors, "%s frame %04x: %d errors, expected %d"
                    % (case.name, header.frame, found.errors, errors))
            if paired == "own":
                require(not any(failed), "%s frame %04x: %d left-right failures"
                        % (case.name, header.frame, sum(failed)))
            elif paired == "none":
                require(all(failed), "%s frame %04x: a right pixel is present"
                        % (case.name, header.frame))

    case.checks.append(check)


# Each event adds its frame, and the three well-formed frames after it, with the error count
# and the right view that each output frame must show.

def left_middle_row(case, frame, outcomes):
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0], tlast=False)
    case.left_line(left_lines[1])
    case.left_line(left_lines[2])
    for line in right_lines:
        case.right_line(line)
    case.notes.append("row 0 without tlast: row 1 is discarded, row 2 taken as row 1, and the "
                      "next header ends the frame (2 errors)")
    outcomes += [(2, "part")] + [(0, "own")] * 3
    return pair_followers(case, frame + 1)


def left_last_row(extra):
    def event(case, frame, outcomes):
        header = pair_header(frame)
        left_lines, right_lines = pair_lines(header)
        case.header(header)
        case.left_line(left_lines[0])
        case.left_line(left_lines[1])
        case.left_line(left_lines[2] + left_lines[1][:extra], tlast=False)
        for line in right_lines:
            case.right_line(line)
        more = " and %d more pixels" % extra if extra else ""
        case.notes.append("row 2 without tlast%s: the discard goes on after the lane closes and "
                          "stops at the next header (1 error)" % more)
        outcomes += [(1, "own")] + [(0, "own")] * 3
        return pair_followers(case, frame + 1)
    return event


def left_header_in_discard(case, frame, outcomes):
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0], tlast=False)
    case.left_line(left_lines[1][:10], tlast=False)
    for line in right_lines:
        case.right_line(line)
    case.notes.append("row 0 without tlast and ten pixels of row 1: the next header ends the "
                      "discard and the frame (2 errors)")
    outcomes += [(2, "part")] + [(0, "own")] * 3
    return pair_followers(case, frame + 1)


def right_stray_start(case, frame, outcomes):
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    case.header(header)
    for line in left_lines:
        case.left_line(line)
    case.right_line(right_lines[0])
    case.right_line(right_lines[1][:6], tlast=False)
    case.right_start = True
    case.right_line(right_lines[1][6:])
    case.right_line(right_lines[2])
    case.notes.append("a stray start-of-frame bit on row 1, column 6, ends the right view "
                      "(1 error)")
    outcomes += [(1, "part"), (34, "own"), (0, "own"), (0, "own")]
    return pair_followers(case, frame + 1, note="discards the stray beat as an earlier frame's "
                          "start, and the 33 right beats after it (34 errors)")


def both_give_up(case, frame, outcomes):
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0])
    case.right_line(right_lines[0])
    case.notes.append("both sources give up after row 0: the next header and start-of-frame "
                      "beat end the frame (2 errors)")
    outcomes += [(2, "part")] + [(0, "own")] * 3
    return pair_followers(case, frame + 1)


def right_start_lost(beats):
    def event(case, frame, outcomes):
        header = pair_header(frame)
        left_lines, right_lines = pair_lines(header)
        case.header(header)
        for line in left_lines:
            case.left_line(line)
        case.right_start = False
        for line in right_lines[:beats // PAIR_WIDTH]:
            case.right_line(line)
        sent = "%d right beats without a start-of-frame bit" % beats if beats else "no right beat"
        case.notes.append("%s: the next frame's start shows the frame start lost, and every "
                          "right pixel is missing (%s)" % (sent, error_count(beats + 1)))
        outcomes += [(beats + 1, "none")] + [(0, "own")] * 3
        return pair_followers(case, frame + 1)
    return event


def right_row_without_last(row):
    def event(case, frame, outcomes):
        header = pair_header(frame)
        left_lines, right_lines = pair_lines(header)
        case.header(header)
        for line in left_lines:
            case.left_line(line)
        for line in right_lines[:row]:
            case.right_line(line)
        case.right_line(right_lines[row], tlast=False)
        errors = 2 if row < PAIR_HEIGHT - 1 else 1
        case.notes.append("right row %d without tlast, then the next frame's start, which ends "
                          "the discard (%s)" % (row, error_count(errors)))
        outcomes += [(errors, "part" if errors == 2 else "own")] + [(0, "own")] * 3
        return pair_followers(case, frame + 1)
    return event


def rejected_errors(width, height, flags, errors):
    """Errors of a rejected header followed by its pixels on both inputs."""
    pixels = width * height
    dropped = width if flags[1] == (1, 0) else 0
    return errors + pixels - dropped + pixels


def rejected_header(note, width, height, flags, errors):
    def event(case, frame, outcomes):
        header = pair_header(frame, width, height)
        left_lines, right_lines = pair_lines(header)
        case.header(header, flags=flags)
        case.lines(left_lines, right_lines)
        pixels = width * height
        dropped = width if flags[1] == (1, 0) else 0
        total = rejected_errors(width, height, flags, errors)
        outcomes += [(total, "own")] + [(0, "own")] * 2
        return pair_followers(case, frame + 1, note="after a header rejected for %s (%s) and its "
                              "%d x %d pixels on both inputs, %d discarded with an error each "
                              "(%d errors)" % (note, error_count(errors), width, height,
                                               2 * pixels - dropped, total))
    return event


REJECTED_KINDS = [
    ("beat 0 with tlast", 20, 3, ((1, 1), (1, 1)), 1),
    ("W odd", 21, 3, ((1, 0), (1, 1)), 1),
    ("beat 1 without tlast", 20, 3, ((1, 0), (1, 0)), 1),
    ("beat 1 without tuser", 20, 3, ((1, 0), (0, 1)), 1),
    ("W below 16", 14, 3, ((1, 0), (1, 1)), 1),
    ("H below 2", 20, 1, ((1, 0), (1, 1)), 1),
]


def rejected_run(count):
    def event(case, frame, outcomes):
        total = 0
        for index in range(count):
            _, width, height, flags, errors = REJECTED_KINDS[index % len(REJECTED_KINDS)]
            header = pair_header(frame + index, width, height)
            case.header(header, flags=flags)
            case.lines(*pair_lines(header))
            total += rejected_errors(width, height, flags, errors)
        outcomes += [(total, "own")] + [(0, "own")] * 2
        return pair_followers(case, frame + count, note="after %d rejected headers in a row, "
                              "tags %02x to %02x, of the six kinds in turn and each with its "
                              "pixels on both inputs (%d errors)"
                              % (count, frame & model.TAG_MASK,
                                 (frame + count - 1) & model.TAG_MASK, total))
    return event


def right_starts_lost(count):
    def event(case, frame, outcomes):
        pixels = PAIR_WIDTH * PAIR_HEIGHT
        for index in range(count):
            header = pair_header(frame + index)
            case.header(header)
            case.right_start = False
            case.lines(*pair_lines(header))
            case.notes.append("right view %d of %d without the start-of-frame bit: the next "
                              "frame's first beat shows the start lost (%s)"
                              % (index + 1, count, error_count(pixels + 1)))
        outcomes += [(pixels + 1, "none")] * count + [(0, "own")] * 3
        return pair_followers(case, frame + count)
    return event


def header_beat0_last(case, frame, outcomes):
    case.header(pair_header(frame), flags=((1, 1), (1, 1)))
    outcomes += [(1, "own")] + [(0, "own")] * 2
    return pair_followers(case, frame + 1, note="after header beat 0 with tlast and a correct "
                          "beat 1, discarded as one header, and no pixel (1 error)")


def header_beat0_last_fast(case, frame, outcomes):
    # Skip to a next frame whose tag is 32 to 63 ahead of the reserved bits of beat 1 (0), the
    # tags that beat 1 would drop if it passed for a rejected header's frame number
    while not (frame + 1) & 0x20:
        frame += 1
    case.header(pair_header(frame), flags=((1, 1), (1, 1)))
    case.fast_starts.append(len(outcomes))
    outcomes += [(1, "own")] + [(0, "own")] * 2
    return pair_followers(case, frame + 1, note="after header beat 0 with tlast and a correct "
                          "beat 1, discarded as one header, and no pixel (1 error). The right "
                          "source sends this frame's start-of-frame beat while the parser runs "
                          "after that header, and the frame takes it")


def header_cut(case, frame, outcomes):
    case.header(pair_header(frame), beats=1)
    header = pair_header(frame + 1)
    case.header(header)
    case.lines(*pair_lines(header))
    errors = 2 + 2 * PAIR_WIDTH * PAIR_HEIGHT
    outcomes += [(errors, "own")] + [(0, "own")] * 2
    return pair_followers(case, frame + 2, note="after a header cut after beat 0, which takes "
                          "the next header's beat 0 as its beat 1, so that the next frame is "
                          "lost with its pixels on both inputs (%d errors)" % errors)


PAUSE_CYCLES = 3000


def full_row_without_last(case, frame, outcomes):
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0], tlast=False)
    case.right_line(right_lines[0], tlast=False)
    case.lines(left_lines[1:], right_lines[1:])
    case.pause(PAUSE_CYCLES)
    case.notes.append("row 0 of exactly W beats without tlast on both inputs, then a pause of "
                      "%d cycles: both lanes discard row 1 and take row 2 as row 1, and the "
                      "next header and start-of-frame beat end the frame (4 errors)"
                      % PAUSE_CYCLES)
    outcomes += [(4, "part")] + [(0, "own")] * 3
    return pair_followers(case, frame + 1)


RESET_WIDTH = 34
RESET_HEIGHT = 2


def reset_cut(left_sent, right_sent, left_again, right_again):
    """A pixel reset that cuts a frame after the given left and right beats of it were sent.

    After the reset the sources send the rest of the frame, each first sending again the
    given number of beats of the frame before it.
    """
    width = RESET_WIDTH
    height = RESET_HEIGHT
    pixels = width * height

    def event(case, frame, outcomes):
        header = pair_header(frame, width, height)
        left_beats, right_beats = frame_beats(header, *pair_lines(header))
        left_tail = case.left[-left_again:] if left_again else []
        right_tail = case.right[-right_again:] if right_again else []
        case.left.extend(left_beats[:left_sent])
        case.right.extend(right_beats[:right_sent])
        case.reset()
        case.left.extend(left_tail + left_beats[left_sent:])
        case.right.extend(right_tail + right_beats[right_sent:])
        if left_sent:
            errors = left_again + len(left_beats) - left_sent + right_again + pixels
            outcomes += [(errors, "own")] + [(0, "own")] * 2
            return pair_followers(case, frame + 1, width, height, "first frame after a pixel "
                                  "reset that cut the previous frame with %d left beats sent "
                                  "and none of its right beats, and %d right beats sent again "
                                  "(%d errors)" % (left_sent, right_again, errors))
        errors = left_again + pixels - right_sent + 1
        case.notes.append("cut by a pixel reset with %d of its right beats sent and none of its "
                          "left beats, and %d left beats sent again: every right pixel is "
                          "missing (%d errors)" % (right_sent, left_again, errors))
        outcomes += [(errors, "none")] + [(0, "own")] * 3
        return pair_followers(case, frame + 1, width, height)
    return event


def dropped_by(frame, number):
    """True when a rejected header of this number drops this frame's start on the old units.

    The units up to c63fa78 also drop the rejected frame's own start while the parser runs.
    """
    distance = (frame - number) & model.TAG_MASK
    return distance == 0 or distance >= 32


# The frame that loses its header beat in the events below, and the frames kept after it
LOST_WIDTH = 22
LOST_HEIGHT = 4
KEPT_WIDTH = 28
KEPT_HEIGHT = 4


def reserved_note(reserved, kept):
    if reserved:
        return "bits 29:24 at %02x, this frame's tag" % (kept & model.TAG_MASK)
    return "bits 29:24 at 0"


def fast_followers(case, kept, outcomes, errors, note, width=KEPT_WIDTH, height=KEPT_HEIGHT):
    """The kept frame, with a fast right source and the event's errors, and two frames after it."""
    case.fast_starts.append(len(outcomes))
    outcomes += [(errors, "own")] + [(0, "own")] * 2
    return pair_followers(case, kept, width, height, note="%s. The right source sends this frame's "
                          "start-of-frame beat while the parser runs, and the frame takes it" % note)


def beat0_lost_frames(case, first, count):
    """Frames without header beat 0, each with its pixels and right view."""
    for number in range(first, first + count):
        header = pair_header(number)
        case.header(header, beat0=False)
        case.lines(*pair_lines(header))


def header_cut_fast(reserved):
    """A header cut after beat 0, then a whole frame and a kept frame with a fast right source.

    The parser takes the whole frame's beat 0 as the cut header's beat 1 and its beat 1 as a lone
    tuser beat with tlast, which it rejects as the whole frame's header. With reserved set, bits
    29:24 of that beat 1 hold the kept frame's tag. Otherwise they are 0, and the kept frame is
    moved on to a tag that number 0 would drop.
    """
    def event(case, frame, outcomes):
        while not reserved and not dropped_by(frame + 2, 0):
            frame += 1
        kept = frame + 2
        case.header(pair_header(frame), beats=1)
        lost = pair_header(frame + 1, LOST_WIDTH, LOST_HEIGHT)
        case.header(lost, reserved=kept & model.TAG_MASK if reserved else 0)
        case.lines(*pair_lines(lost))
        errors = 2 + 2 * LOST_WIDTH * LOST_HEIGHT
        return fast_followers(case, kept, outcomes, errors, "after a header cut after beat 0 and "
                              "frame %04x whole, whose beat 1 (%s) the parser reads as a lone "
                              "tuser beat with tlast and rejects as frame %04x. Both frames are "
                              "lost with their pixels (%s)" % (frame + 1, reserved_note(reserved,
                                                               kept), frame + 1,
                                                               error_count(errors)))
    return event


def beat0_lost_fast(reserved):
    """A header that lost its beat 0, with its pixels, then a kept frame with a fast right source.

    With reserved set, bits 29:24 of the lone beat 1 hold the kept frame's tag. Otherwise they are
    0, and the kept frame is moved on to a tag that number 0 would drop.
    """
    def event(case, frame, outcomes):
        while not reserved and not dropped_by(frame + 1, 0):
            frame += 1
        kept = frame + 1
        lost = pair_header(frame, LOST_WIDTH, LOST_HEIGHT)
        case.header(lost, beat0=False, reserved=kept & model.TAG_MASK if reserved else 0)
        case.lines(*pair_lines(lost))
        errors = 1 + 2 * LOST_WIDTH * LOST_HEIGHT
        return fast_followers(case, kept, outcomes, errors, "after frame %04x without header "
                              "beat 0, whose lone beat 1 (%s) the parser rejects as frame %04x, "
                              "and its pixels on both inputs (%s)"
                              % (frame, reserved_note(reserved, kept), frame,
                                 error_count(errors)))
    return event


def beat0_lost_run(count):
    def event(case, frame, outcomes):
        pixels = PAIR_WIDTH * PAIR_HEIGHT
        beat0_lost_frames(case, frame, count)
        total = count * (1 + 2 * pixels)
        outcomes += [(total, "own")] + [(0, "own")] * 2
        return pair_followers(case, frame + count, note="after %d headers in a row without beat "
                              "0, tags %02x to %02x, each rejected at its lone beat 1 as the "
                              "frame after the one before and sent with its pixels on both "
                              "inputs (%s)" % (count, frame & model.TAG_MASK,
                                               (frame + count - 1) & model.TAG_MASK,
                                               error_count(total)))
    return event


def stray_pixel_fast(reserved):
    """A stray pixel between the beats of a header, then a kept frame with a fast right source.

    The pixel rejects the header as the frame after the last one known, and the beat 1 that
    follows alone is taken as that header's beat 1, with the same number. With reserved set,
    bits 29:24 of beat 1 hold the kept frame's tag. Otherwise they are 0, and the kept frame is
    moved on to a tag that number 0 would drop.
    """
    def event(case, frame, outcomes):
        while not reserved and not dropped_by(frame + 1, 0):
            frame += 1
        kept = frame + 1
        lost = pair_header(frame, LOST_WIDTH, LOST_HEIGHT)
        left_lines, right_lines = pair_lines(lost)
        _, word1 = model.header_words(lost)
        bits = kept & model.TAG_MASK if reserved else 0
        case.header(lost, beats=1)
        case.left.append((0, 0, left_lines[0][0]))
        case.left.append((1, 1, word1 | bits << 24))
        case.lines(left_lines, right_lines)
        errors = 2 + 2 * LOST_WIDTH * LOST_HEIGHT
        return fast_followers(case, kept, outcomes, errors, "after frame %04x with a stray "
                              "pixel between its header beats, which rejects the header as frame "
                              "%04x, and its beat 1 (%s) then alone, taken as the same frame, "
                              "with its pixels on both inputs (%s)"
                              % (frame, frame, reserved_note(reserved, kept),
                                 error_count(errors)))
    return event


def beat1_held_fast(case, frame, outcomes):
    """A beat 1 that lost its beat 0 and its tlast, then a kept frame with a fast right source.

    The parser holds the beat 1 as a beat 0, and the frame's first pixel rejects it as the frame
    after the last one known. Bits 29:24 of the beat 1 hold the kept frame's tag, the number that
    a parser reading them would give the header.
    """
    kept = frame + 1
    lost = pair_header(frame, LOST_WIDTH, LOST_HEIGHT)
    case.header(lost, flags=((1, 0), (1, 0)), beat0=False, reserved=kept & model.TAG_MASK)
    case.lines(*pair_lines(lost))
    errors = 2 * LOST_WIDTH * LOST_HEIGHT
    return fast_followers(case, kept, outcomes, errors, "after frame %04x without header beat 0 "
                          "and with beat 1 without tlast (%s), which the parser holds as a beat 0 "
                          "and rejects at the first pixel as frame %04x, with its pixels on both "
                          "inputs (%s)" % (frame, reserved_note(True, kept), frame,
                                           error_count(errors)))


# a corrupted pixel beat with tuser and tlast, whose bits 29:24 are 0
STRAY_WORD = 0x1234


def stray_lone_fast(case, frame, outcomes):
    """A stray beat with tuser and tlast between two frames, the second with a fast right source.

    The parser rejects the stray beat as the frame after the last accepted one, which is the kept
    frame's own number. The kept frame is moved on to a tag that number 0, read from the stray
    beat's bits 29:24, would drop.
    """
    while not dropped_by(frame, 0):
        frame += 1
    case.left.append((1, 1, STRAY_WORD))
    return fast_followers(case, frame, outcomes, 1, "after a stray beat with tuser and tlast "
                          "(bits 29:24 at 0), which the parser rejects as this frame's number "
                          "(1 error)", PAIR_WIDTH, PAIR_HEIGHT)


def double_fault_fast(case, frame, outcomes):
    """A header with tlast on beat 0 and not on beat 1, then a kept frame with a fast right source.

    Beat 0 is rejected alone as the frame's own number. Beat 1 is then held as a beat 0, and the
    first pixel rejects it as the frame after, which is the kept frame's number. Bits 29:24 of
    beat 1 are 0, and the kept frame is moved on to a tag that number 0 would drop.
    """
    while not dropped_by(frame + 1, 0):
        frame += 1
    kept = frame + 1
    lost = pair_header(frame, LOST_WIDTH, LOST_HEIGHT)
    case.header(lost, flags=((1, 1), (1, 0)))
    case.lines(*pair_lines(lost))
    errors = 1 + 2 * LOST_WIDTH * LOST_HEIGHT
    return fast_followers(case, kept, outcomes, errors, "after frame %04x with tlast on header "
                          "beat 0 and not on beat 1 (bits 29:24 at 0), rejected as frame %04x at "
                          "beat 0 and as frame %04x at the first pixel, with its pixels on both "
                          "inputs (%s)" % (frame, frame, kept, error_count(errors)))


def lost_left_run(case, frame, outcomes):
    """Frames without beat 0, with one frame between them lost whole on the left input.

    The right input still sends the lost frame's view, so the count falls a frame behind the tags
    and each rejected frame's view waits at the right input until the next header.
    """
    pixels = PAIR_WIDTH * PAIR_HEIGHT
    for number in range(frame, frame + 4):
        header = pair_header(number)
        left_lines, right_lines = pair_lines(header)
        if number == frame + 1:
            case.right_view(header, right_lines)
            continue
        case.header(header, beat0=False)
        case.lines(left_lines, right_lines)
    errors = 3 * (1 + pixels) + 4 * pixels
    outcomes += [(errors, "own")] + [(0, "own")] * 2
    return pair_followers(case, frame + 4, note="after frames %04x, %04x and %04x without header "
                          "beat 0 and frame %04x lost whole on the left input, with every right "
                          "view sent (%s)" % (frame, frame + 2, frame + 3, frame + 1,
                                              error_count(errors)))


def stray_pixel_pair_fast(case, frame, outcomes):
    """Two frames with a stray pixel between their header beats, then a kept frame with a fast start.

    Each header counts once, as its pixel and lone beat 1 are the same frame. A parser that counts
    the lone beat on as well is two frames ahead at the kept frame. Bits 29:24 of both beats 1 are
    0, and the kept frame is moved on to a tag that number 0 would drop.
    """
    while not dropped_by(frame + 2, 0):
        frame += 1
    kept = frame + 2
    for number in (frame, frame + 1):
        lost = pair_header(number, LOST_WIDTH, LOST_HEIGHT)
        left_lines, right_lines = pair_lines(lost)
        _, word1 = model.header_words(lost)
        case.header(lost, beats=1)
        case.left.append((0, 0, left_lines[0][0]))
        case.left.append((1, 1, word1))
        case.lines(left_lines, right_lines)
    errors = 2 * (2 + 2 * LOST_WIDTH * LOST_HEIGHT)
    return fast_followers(case, kept, outcomes, errors, "after frames %04x and %04x each with a "
                          "stray pixel between its header beats and its beat 1 (bits 29:24 at 0) "
                          "then alone, each rejected as its own frame, with their pixels on both "
                          "inputs (%s)" % (frame, frame + 1, error_count(errors)))


def before_number(frame, number):
    """True when a unit of release 1.7 drops this frame's start after a rejected header numbered so.

    That unit dropped starts 1 to 32 frames before the number while the parser ran.
    """
    return (frame - number) & model.TAG_MASK >= 32


def strays_between_fast(case, frame, outcomes):
    """Two stray beats with tuser and tlast and a stray pixel between two frames.

    The strays come straight after the last pixel of the frame before, and the next frame has a
    fast right source. Each stray beat carries the data of the frame before's header beat 0.
    """
    word0, _ = model.header_words(pair_header(frame - 1))
    case.left += [(1, 1, word0), (0, 0, STRAY_WORD), (1, 1, word0)]
    return fast_followers(case, frame, outcomes, 3, "after a stray beat with tuser and tlast, a "
                          "stray pixel and another such beat between two frames (3 errors)",
                          PAIR_WIDTH, PAIR_HEIGHT)


def strays_inside_fast(case, frame, outcomes):
    """Two stray beats with tuser and tlast among the pixels of a frame, the next one fast.

    The first stray ends the frame at row 0, column 5, and the parser discards the rest of its
    pixels, with the second stray among them at row 1, column 3.
    """
    header = pair_header(frame)
    left_lines, right_lines = pair_lines(header)
    word0, _ = model.header_words(header)
    beats = Case("scratch")
    beats.lines(left_lines, right_lines)
    pixels = beats.left
    case.header(header)
    case.left += pixels[:5] + [(1, 1, word0)] + pixels[5:PAIR_WIDTH + 3] + [(1, 1, word0)]
    case.left += pixels[PAIR_WIDTH + 3:]
    for line in right_lines:
        case.right_line(line)
    pixels_lost = PAIR_WIDTH * PAIR_HEIGHT - 5
    errors = 2 + pixels_lost
    outcomes.append((1, "part"))
    case.notes.append("frame with a stray beat with tuser and tlast at row 0, column 5, which ends "
                      "it (1 error), and another at row 1, column 3")
    return fast_followers(case, frame + 1, outcomes, errors, "after the two stray beats and the "
                          "%d pixels of the frame before that the parser discards (%s)"
                          % (pixels_lost, error_count(errors)), PAIR_WIDTH, PAIR_HEIGHT)


def stray_held_fast(case, frame, outcomes):
    """A stray beat with tuser, without tlast and with data 0, then a whole frame and a kept frame.

    The parser holds the stray as a beat 0, and the whole frame's beat 0 rejects it as a header
    whose beat 1 has no tlast. The discard stops at the whole frame's beat 1, which the parser
    rejects alone, so that frame is lost as after a header cut after beat 0. The kept frame has
    a fast right source and a tag that a unit of release 1.7 drops.
    """
    while not before_number(frame + 1, 1):
        frame += 1
    kept = frame + 1
    case.left.append((1, 0, 0))
    lost = pair_header(frame, LOST_WIDTH, LOST_HEIGHT)
    case.header(lost)
    case.lines(*pair_lines(lost))
    errors = 2 + 2 * LOST_WIDTH * LOST_HEIGHT
    return fast_followers(case, kept, outcomes, errors, "after a stray beat with tuser, without "
                          "tlast and with data 0, which frame %04x's beat 0 rejects, so that "
                          "frame %04x is lost with its pixels on both inputs (%s)"
                          % (frame, frame, error_count(errors)))


def beat1_alone_held_fast(case, frame, outcomes):
    """A frame of which only header beat 1 comes, without tlast, then a whole frame and a kept one.

    The frame's beat 0 and pixels are lost on the left, and its right view comes whole. The parser
    holds its beat 1, with every reserved bit 0, as a beat 0, and the next frame's beat 0 rejects
    it, so the next frame is lost as well. The kept frame has a fast right source and a tag that a
    unit of release 1.7 drops.
    """
    while not before_number(frame + 2, 1):
        frame += 1
    kept = frame + 2
    header = pair_header(frame, PAIR_WIDTH, PAIR_HEIGHT)
    _, right_lines = pair_lines(header)
    case.header(header, flags=((1, 0), (1, 0)), beat0=False)
    for line in right_lines:
        case.right_line(line)
    lost = pair_header(frame + 1, LOST_WIDTH, LOST_HEIGHT)
    case.header(lost)
    case.lines(*pair_lines(lost))
    errors = 2 + PAIR_WIDTH * PAIR_HEIGHT + 2 * LOST_WIDTH * LOST_HEIGHT
    return fast_followers(case, kept, outcomes, errors, "after frame %04x with only its header beat "
                          "1, without tlast and with its reserved bits at 0, and its right view, "
                          "and frame %04x whole, whose beat 0 rejects that beat 1, so that both "
                          "are lost (%s)" % (frame, frame + 1, error_count(errors)))


RESET_PAUSE_CYCLES = 200


def reset_beat0_lost(reserved):
    """A pixel reset between beat 0 and beat 1 of a header, with no header accepted after it.

    The right source has sent the frame's start-of-frame beat and one beat more ahead of the
    reset. After it, the lone beat 1 is rejected with no frame number known, and both sources
    pause with the kept frame's start-of-frame beat sent and its header not, so that the beat
    waits at the right input while the parser runs.
    """
    width = RESET_WIDTH
    height = RESET_HEIGHT
    pixels = width * height

    def event(case, frame, outcomes):
        # a kept tag that number 0, and number 1 guessed after the reset, would both drop
        while not (dropped_by(frame + 1, 0) and dropped_by(frame + 1, 1)):
            frame += 1
        kept = frame + 1
        header = pair_header(frame, width, height)
        left_beats, right_beats = frame_beats(header, *pair_lines(header))
        case.offered.append(frame)
        case.left.append(left_beats[0])
        case.right.extend(right_beats[:2])
        case.reset()

        user, last, word1 = left_beats[1]
        bits = kept & model.TAG_MASK if reserved else 0
        case.left.append((user, last, word1 | bits << 24))
        case.left.extend(left_beats[2:])
        case.right.extend(right_beats[2:])

        # pause ahead of the kept frame's header, with its first right beat, the start, sent
        case.pauses.append((len(case.left), len(case.right) + 1, RESET_PAUSE_CYCLES))
        errors = 1 + 2 * pixels - 2
        outcomes += [(errors, "own")] + [(0, "own")] * 2
        return pair_followers(case, kept, width, height, "first frame after a pixel reset "
                              "that fell between beat 0 and beat 1 of frame %04x, with its "
                              "start-of-frame beat and one beat more sent on the right. The lone "
                              "beat 1 (%s) is rejected with no number known, and its pixels and "
                              "the rest of its right view follow (%s). Both sources pause with "
                              "this frame's start-of-frame beat sent and its header not, and the "
                              "frame takes the beat" % (frame, reserved_note(reserved, kept),
                                                        error_count(errors)))
    return event


PAIR_CASES = [
    ("pair_left", 0x2430, PAIR_WIDTH, PAIR_HEIGHT,
     [left_middle_row, left_last_row(0), left_last_row(3), left_header_in_discard,
      full_row_without_last]),
    ("pair_right", 0x253a, PAIR_WIDTH, PAIR_HEIGHT,
     [right_stray_start, both_give_up, right_start_lost(0),
      right_start_lost(PAIR_WIDTH * PAIR_HEIGHT), right_row_without_last(0),
      right_row_without_last(PAIR_HEIGHT - 1)]),
    ("pair_header", 0x2625, PAIR_WIDTH, PAIR_HEIGHT,
     [rejected_header("beat 0 with tlast, with beat 1 discarded as its own", 20, 3,
                      ((1, 1), (1, 1)), 1),
      rejected_header("beat 1 without tlast, so the discard takes row 0", 20, 3,
                      ((1, 0), (1, 0)), 1),
      rejected_header("beat 1 without tuser", 20, 3, ((1, 0), (0, 1)), 1),
      rejected_header("W odd", 21, 3, ((1, 0), (1, 1)), 1),
      rejected_header("W below 16", 14, 3, ((1, 0), (1, 1)), 1),
      rejected_header("H below 2", 20, 1, ((1, 0), (1, 1)), 1),
      rejected_header("W odd and beat 1 without tlast", 21, 3, ((1, 0), (1, 0)), 1),
      rejected_header("W and H out of range and beat 1 without tuser", 14, 1,
                      ((1, 0), (0, 1)), 1),
      header_beat0_last, header_cut, header_beat0_last_fast]),
    # the wrap of the tag falls inside the third run, from tag 3c to 01
    ("pair_runs", 0x28ac, PAIR_WIDTH, PAIR_HEIGHT,
     [rejected_run(33), rejected_run(40), rejected_run(6), right_starts_lost(33),
      right_starts_lost(40)]),
    # the right source behind: the left one sent the header and 4, 0 and 2 pixels of the cut
    # frame, and the right one sends the last 40 beats of the frame before it again
    ("pair_behind", 0x273a, RESET_WIDTH, RESET_HEIGHT,
     [reset_cut(6, 0, 0, 0), reset_cut(2, 0, 0, 0), reset_cut(4, 0, 0, 40)]),
    # the right source ahead: it sent the start-of-frame beat and 0, 1 and 0 beats more of
    # the cut frame, and the left one sends the last 10 pixels of the frame before it again
    ("pair_ahead", 0xfff8, RESET_WIDTH, RESET_HEIGHT,
     [reset_cut(0, 1, 0, 0), reset_cut(0, 2, 0, 0), reset_cut(0, 1, 10, 0)]),
    # headers that lose or gain a beat so that a beat 1 arrives alone or is held as a beat 0, each
    # ahead of a kept frame whose start-of-frame beat comes while the parser runs
    ("pair_cut", 0x0a65, PAIR_WIDTH, PAIR_HEIGHT,
     [header_cut_fast(False), header_cut_fast(True), beat0_lost_fast(False),
      beat0_lost_fast(True), beat0_lost_run(40), stray_pixel_fast(False),
      stray_pixel_fast(True), beat1_held_fast, stray_lone_fast, double_fault_fast,
      lost_left_run, stray_pixel_pair_fast]),
    ("pair_unnumbered", 0x1b79, RESET_WIDTH, RESET_HEIGHT,
     [reset_beat0_lost(False), reset_beat0_lost(True)]),
    # stray header beats, and beats held in place of a beat 0, ahead of a kept frame whose
    # start-of-frame beat comes while the parser runs
    ("pair_stray", 0xf666, PAIR_WIDTH, PAIR_HEIGHT,
     [stray_held_fast, beat1_alone_held_fast, strays_between_fast, strays_inside_fast]),
]


def pair_case(name, first_frame, width, height, events):
    case = Case(name)
    outcomes = [(0, "own")]
    pair_frame(case, first_frame, "well formed", width, height)
    frame = first_frame + 1
    for event in events:
        frame = event(case, frame, outcomes)
    pair_check(case, outcomes)
    return case


def pair_cases(split=False):
    """The pairing cases, or with split one case for each event, named after its case.

    A split event keeps the frame numbers that it has in its case, so that its tags are the
    same.
    """
    if not split:
        return [pair_case(*entry) for entry in PAIR_CASES]
    cases = []
    for name, first_frame, width, height, events in PAIR_CASES:
        scratch = Case(name)
        frame = first_frame + 1
        for index, event in enumerate(events):
            cases.append(pair_case("%s_%d" % (name, index), frame - 1, width, height, [event]))
            frame = event(scratch, frame, [])
    return cases


# Output files

def write_case(case, root, live_regions):
    result = model.run(case.left, case.right, live_regions, resets=case.resets)
    if result.trailing_errors:
        raise ValueError("%s: errors after the last frame" % case.name)
    numbers = [frame.header.frame for frame in result.frames]
    position = 0
    for previous, current in zip(numbers, numbers[1:]):
        if 1 <= (current - previous) % 65536 < 32:
            continue
        # a longer step needs rejected headers that number every frame between
        start = case.offered.index(previous, position)
        end = case.offered.index(current, start + 1)
        run = case.offered[start:end + 1]
        if not all(1 <= (b - a) % 65536 < 32 for a, b in zip(run, run[1:])):
            raise ValueError("%s: frame %04x follows frame %04x" % (case.name, current, previous))
        position = start
    for frame in result.frames:
        found = {name: count for name, count in frame.labels["anomalies"].items()
                 if count and name in model.UNDETERMINED_EVENTS + model.EXCLUDED_EVENTS}
        if found:
            raise ValueError("%s frame %d: %s" % (case.name, frame.header.frame, found))
    for check in case.checks:
        check(result)

    directory = os.path.join(root, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    with open(os.path.join(directory, "left.txt"), "w") as handle:
        for user, last, word in case.left:
            handle.write("%x %x %016x\n" % (user, last, word))
    with open(os.path.join(directory, "right.txt"), "w") as handle:
        for last, word in case.right:
            handle.write("%x %04x\n" % (last, word))
    with open(os.path.join(directory, "pix.txt"), "w") as handle:
        for user, last, word in result.pixel_beats:
            handle.write("%x %x %08x\n" % (user, last, word))
    with open(os.path.join(directory, "desc.txt"), "w") as handle:
        for last, word in result.desc_beats:
            handle.write("%x %032x\n" % (last, word))

    headers = [frame.header for frame in result.frames]
    with open(os.path.join(directory, "meta.txt"), "w") as handle:
        handle.write("frames %d\n" % len(headers))
        handle.write("lines_per_frame %d\n" % max(h.height for h in headers))
        handle.write("width %d\n" % max(h.width for h in headers))
        handle.write("live_regions %d\n" % live_regions)
        handle.write("pix_beats %d\n" % len(result.pixel_beats))
        handle.write("desc_beats %d\n" % len(result.desc_beats))
        handle.write("uncovered_pixels %d\n"
                     % sum(model.uncovered_pixels(frame) for frame in result.frames))
        for frame_index, count in sorted(case.right_strays.items()):
            handle.write("right_strays_%d %d\n" % (frame_index, count))
        for index, (left_at, right_at) in enumerate(case.resets):
            handle.write("reset_left_%d %d\n" % (index, left_at))
            handle.write("reset_right_%d %d\n" % (index, right_at))
        for frame_index in case.fast_starts:
            handle.write("right_fast_%d 1\n" % frame_index)
        for index, (left_at, right_at, cycles) in enumerate(case.pauses):
            handle.write("pause_left_%d %d\n" % (index, left_at))
            handle.write("pause_right_%d %d\n" % (index, right_at))
            handle.write("pause_cycles_%d %d\n" % (index, cycles))
        if case.line_slot:
            for h in headers:
                bound = (h.height + 1) * (h.width + STALL_BOUND) + HEADER_ALLOWANCE
                handle.write("frame_cycles_bound %d\n" % bound)
            handle.write("max_line_slot %d\n" % (max(h.width for h in headers) + STALL_BOUND))
    return result


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases into tests/cases")
    parser.add_argument("--live-regions", type=int, default=model.LIVE_REGIONS_DEFAULT)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(
        __file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--split-pairing", metavar="DIR",
                        help="write each event of the pairing cases as a case of its own into "
                        "DIR, and no other case")
    args = parser.parse_args()
    if not 512 <= args.live_regions <= 1024:
        parser.error("LIVE_REGIONS must be 512 to 1,024")

    builders = [
        workload_case,
        lambda: directed_bins_case(),
        lambda: directed_merges_case(args.live_regions),
        lambda: directed_pool_case(args.live_regions),
        adjacent_case,
        malformed_case,
        lambda: exhaustion_case(args.live_regions),
        small_case,
        bypass_case,
        tall_case,
        held_case,
        lambda: collision_case(args.live_regions),
        label_reuse_case,
        lambda: wide_checkerboard_case(args.live_regions),
        lambda: pool_sink_case(args.live_regions),
        trailer_order_case,
        restart_case,
        stale_alias_case,
        follow_stretch_case,
        lambda: merge_stretch_case(args.live_regions),
        lambda: bank_cycle_case(args.live_regions),
        reuse_order_case,
        lambda: bank_lattice_case(args.live_regions),
        writeback_phase_case,
        lambda: follow_chain_case(args.live_regions),
        lambda: follow_chain_long_case(args.live_regions),
        random_two_case,
        random_eight_case,
        gap_patch_case,
        stale_entry_case,
        lambda: wait_patch_case(args.live_regions),
        lambda: alias_sweep_case(args.live_regions),
        border_speckle_case,
        border_queue_case,
        border_context_case,
    ]
    root = args.out
    cases = itertools.chain((build() for build in builders), pair_cases())
    if args.split_pairing:
        root = args.split_pairing
        cases = pair_cases(split=True)
    for case in cases:
        if args.only and case.name not in args.only:
            continue
        print("generating %s" % case.name, flush=True)
        result = write_case(case, root, args.live_regions)
        for frame, note in zip(result.frames, case.notes):
            stats = frame.labels["row_stats"]
            print("  frame %04x %dx%d: %s; errors %d, overflow %d, records %d, "
                  "descriptors %d, most merges in a row %d"
                  % (frame.header.frame, frame.header.width, frame.header.height, note,
                     frame.errors, frame.labels["overflow"], len(frame.labels["records"]),
                     sum(s["closings"] for s in stats), max(s["merges"] for s in stats)),
                  flush=True)


if __name__ == "__main__":
    main()
