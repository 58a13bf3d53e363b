# Reference model self-checks

import io
import itertools
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dru_model as model
import gen_cases
import probe_fields

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("pass  %s" % name, flush=True)
    else:
        results["failed"] += 1
        print("FAIL  %s %s" % (name, detail), flush=True)


# Subpixel fitter

def expected_fit(d, cost_minus, cost_zero, cost_plus):
    """Parabola vertex in sixteenths, from exact fractions."""
    denominator = cost_minus - 2 * cost_zero + cost_plus
    offset = 0
    if denominator > 0:
        vertex = Fraction(cost_minus - cost_plus, 2 * denominator) * 16
        offset = int(vertex)
        offset = max(-8, min(8, offset))
    return max(0, min(4095, 16 * d + offset))


def weak_ordering(triple):
    ranks = sorted(set(triple))
    return tuple(ranks.index(value) for value in triple)


def test_fitter():
    orderings = set()
    for d in (0, 255):
        for triple in itertools.product(gen_cases.R11_COSTS, repeat=3):
            orderings.add(weak_ordering(triple))
            word = model.left_word(d, *triple, 16383)
            _, disparity, _ = model.fit(word, 20)
            expected = expected_fit(d, *triple)
            check("fit d=%d costs %s" % (d, triple), disparity == expected,
                  "gives %d, expected %d" % (disparity, expected))
    check("fitter cases cover all 13 cost orderings", len(orderings) == 13,
          "%d orderings" % len(orderings))

    word = model.left_word(0, 5, 0, 100, 16383)
    check("fit at d=0 with a negative offset is clamped to 0", model.fit(word, 20)[1] == 0)
    word = model.left_word(255, 100, 0, 5, 16383)
    check("fit at d=255 with a positive offset", model.fit(word, 20)[1] == 255 * 16 + 7)
    word = model.left_word(255, 16383, 0, 0, 16383)
    check("fit offset limited to 8", model.fit(word, 20)[1] == 255 * 16 + 8)
    word = model.left_word(9, 100, 200, 100, 16383)
    check("fit with a negative denominator has no offset", model.fit(word, 20)[1] == 144)
    for offset in range(-8, 8):
        value = 160 + offset
        word = gen_cases.target_word(value, True, 20)
        check("target costs give 8.4 value %d" % value, model.fit(word, 20)[1] == value)

    # each cost gives an exact product at the boundary
    for uniqueness, cost_zero in ((0, 100), (20, 236), (255, 40)):
        limit = gen_cases.uniqueness_limit(cost_zero, uniqueness)
        passes = model.fit(model.left_word(5, 0, cost_zero, 0, limit), uniqueness)[2]
        fails = model.fit(model.left_word(5, 0, cost_zero, 0, limit - 1), uniqueness)[2]
        check("uniqueness boundary at U=%d" % uniqueness, passes and not fails)


# Left-right check

def test_lr_check():
    header = model.Header(16, 2, 0, 20, 2, 4, 0, 1)
    right = [model.right_word(x % 8, 1) for x in range(16)]
    right[3] = model.right_word(0, 0)
    left = [gen_cases.target_word(16 * 5, True, 20) for _ in range(16)]
    pixels = model.raw_line(left, right, header)
    # column x reads right column x - 5, whose disparity is (x - 5) % 8
    expected = []
    for x in range(16):
        column = x - 5
        passes = column >= 0 and column != 3 and abs(column % 8 - 5) <= 2
        expected.append(0 if passes else 1)
    check("left-right check against the right window",
          [pixel.lr_failed for pixel in pixels] == expected,
          str([pixel.lr_failed for pixel in pixels]))
    missing = model.raw_line([None] * 16, right, header)
    check("missing left pixel is invalid with the uniqueness flag",
          all(p.key == 0 and p.uniqueness_failed == 1 and p.lr_failed == 0 for p in missing))


# Median

def test_median():
    valid = 1 << 12
    row = [valid | 50] * 3
    check("median of equal keys", model.weighted_median((row, row, row), 1, 3) == valid | 50)

    top = [valid | 90, valid | 10, valid | 90]
    middle = [valid | 10, valid | 50, valid | 10]
    check("median with 8 weights on the smallest key",
          model.weighted_median((top, middle, top), 1, 3) == valid | 10)

    top = [valid | 30, valid | 10, valid | 30]
    middle = [valid | 90, valid | 50, valid | 90]
    bottom = [valid | 30, valid | 10, valid | 30]
    check("median picks the 8th of 15 weighted keys",
          model.weighted_median((top, middle, bottom), 1, 3) == valid | 30)

    invalid = 7
    top = [invalid, invalid, invalid]
    middle = [invalid, valid | 40, valid | 40]
    bottom = [valid | 40, valid | 40, valid | 40]
    # valid weights: center 3, right edge 2, bottom row 4 = 9
    check("median valid with 9 valid weights",
          model.weighted_median((top, middle, bottom), 1, 3) == valid | 40)
    middle = [invalid, valid | 40, invalid]
    # valid weights: center 3, bottom row 4 = 7
    check("median invalid with 7 valid weights",
          model.weighted_median((top, middle, bottom), 1, 3) == invalid)

    top = [valid | 20, valid | 90]
    middle = [valid | 20, valid | 90]
    check("median repeats the edge column",
          model.weighted_median((top, middle, middle), 0, 2) == valid | 20)

    image = [[valid | 16] * 4, [valid | 16, valid | 200, valid | 16, valid | 16],
             [valid | 16] * 4]
    filtered = model.filter_frame(image, 0)
    check("median removes a one-pixel spike", filtered[1][1] == valid | 16)
    check("median bypass keeps the raw pixel", model.filter_frame(image, 1)[1][1] == valid | 200)


# Connectivity and labels

def label_image(image, bin_width=4, live_regions=1024):
    """Runs the labeler alone on an image of 8.4 values (None where invalid)."""
    height = len(image)
    width = len(image[0])
    header = model.Header(width, height, 1, 0, 0, bin_width, 3, 1)
    keys = [[0 if value is None else (1 << 12 | value) for value in row] for row in image]
    labeler = model.Labeler(live_regions)
    result = labeler.frame(header, keys)
    labels = [[row[0][x] if row[1][x] else None for x in range(width)]
              for row in result["rows"]]
    descriptors = [item for row in result["rows"] for item in row[3]]
    return result, labels, descriptors


def art(rows, legend):
    return [[legend[c] if c != "." else None for c in row] for row in rows]


def test_connectivity():
    legend = {"a": 84, "b": 100, "c": 116}

    _, labels, _ = label_image(art(["b.", ".b"], legend))
    check("diagonal pixels of one bin connect", labels[1][1] == labels[0][0])
    _, labels, _ = label_image(art(["b.", ".c"], legend))
    check("diagonal pixels of two bins do not connect", labels[1][1] != labels[0][0])
    _, labels, _ = label_image(art(["b..", "..b"], legend))
    check("pixels two columns apart do not connect", labels[1][2] != labels[0][0])

    neighborhood = art(["cca", "ab."], legend)
    _, labels, _ = label_image(neighborhood, bin_width=4)
    check("R1 neighborhood at bin width 4 gives a new label",
          labels[1][1] not in (labels[0][0], labels[0][2], labels[1][0]))
    _, labels, _ = label_image(neighborhood, bin_width=5)
    check("R1 neighborhood at bin width 5 joins the 116 pixels",
          labels[1][1] == labels[0][0] and labels[1][0] != labels[1][1])
    result, labels, _ = label_image(neighborhood, bin_width=6)
    check("R1 neighborhood at bin width 6 is one region without a merge",
          len({v for row in labels for v in row if v is not None}) == 1
          and not result["records"])

    result, labels, descriptors = label_image(art(["b.b", "b.b", ".b."], legend))
    check("U merges the right arm into the left arm", result["records"] == [(1, 0, 2)])
    check("U right arm keeps its label", labels[0][2] == 1 and labels[1][2] == 1)
    check("U gives one descriptor of five pixels",
          [(label, entry[0]) for label, entry in descriptors] == [(0, 5)])

    result, labels, _ = label_image(art(["c.b", "c.b", "ccb"], legend))
    check("U across two bins does not merge", not result["records"])

    result, _, _ = label_image(art(["b.b.b", "bbbbb"], legend))
    check("W makes two merges two pixels apart", result["records"] == [(1, 0, 1), (2, 0, 1)])

    legend_two = {"p": 6, "q": 2}
    result, _, _ = label_image(art(["pqpqpq", "qpqpqp"], legend_two), bin_width=2)
    check("checkerboard of two bins merges on adjacent pixels",
          result["records"] == [(2, 0, 1), (3, 1, 1), (4, 0, 1), (5, 1, 1)],
          str(result["records"]))


def test_resolution():
    # labels fall from left to right, so row 4 makes the chain 3 into 2, 2 into 1, 1 into 0
    image = art([".......b", ".....b.b", "...b.b.b", ".b.b.b.b", "bbbbbbbb", "b......."],
                {"b": 100})
    result, labels, descriptors = label_image(image)
    check("chain of three merges in one row",
          result["records"] == [(3, 2, 4), (2, 1, 4), (1, 0, 4)], str(result["records"]))
    check("reverse resolution points the first merged label at the last kept one",
          labels[5][0] == 0, str(labels[5]))
    check("one descriptor for the chained region",
          [(label, entry[0]) for label, entry in descriptors] == [(0, 19)], str(descriptors))


def test_pool():
    legend = {"b": 100, "c": 116}
    image = art(["b.b.....", "b.b.....", ".b......", "........", "cccc.bb.", "..cc...."], legend)
    result, labels, descriptors = label_image(image)
    check("merged label is free from two rows after its merge", labels[4][0] == 1,
          str(labels[4]))
    check("closed label is free from two rows after closing", labels[4][5] == 2,
          str(labels[4]))
    image = art(["b.b.....", "b.b.....", ".b......", "..c.....", "cccc.bb."], legend)
    result, labels, _ = label_image(image)
    check("merged label is not reused one row after its merge", labels[3][2] == 2,
          str(labels[3]))

    image = art(["b.b.b.b.b.", "..........", "c.c.c.c.c.", "b.b.b.b.b."], legend)
    result, labels, descriptors = label_image(image, live_regions=8)
    overflow_rows = [sum(row[2]) for row in result["rows"]]
    check("pool of 8 labels overflows on the third row", overflow_rows == [0, 0, 2, 0],
          str(overflow_rows))
    check("overflow count", result["overflow"] == 2)
    check("closing scan in increasing label order",
          [label for label, _ in result["rows"][3][3]] == sorted(
              label for label, _ in result["rows"][3][3]))

    image = art(["b.b.bb", "....b."], {"b": 100})
    result, labels, _ = label_image(image, live_regions=2)
    check("overflowed pixel connects to no later pixel",
          [sum(row[2]) for row in result["rows"]] == [2, 1]
          and result["rows"][0][2] == [0, 0, 0, 0, 1, 1], str(result["rows"][0][2]))


def test_one_level_lookup():
    # row 1 leaves label 2 pointing at 1, and row 2 merges 1 into 0 before it looks up 2
    image = art(["b...bbbb", "b.bbbbbb", "bbbbbbbb"], {"b": 100})
    result, labels, descriptors = label_image(image)
    records = result["records"]
    check("decision order makes no second merge",
          sorted(set(result["records"])) == sorted(result["records"]), str(result["records"]))


# Input parser and error counts

def stream(case):
    return model.run(case.left, case.right)


def test_parser():
    image = [[100] * 16, [100] * 16]
    header = model.Header(16, 2, 7, 20, 15, 4, 20, 1)
    left_lines, right_lines = gen_cases.lines_from_image(image, 20)

    case = gen_cases.Case("parser")
    case.frame(header, left_lines, right_lines, "")
    result = stream(case)
    check("clean frame has no errors", result.frames[0].errors == 0)
    check("pixel stream length", len(result.pixel_beats) == 32)
    check("first pixel carries tuser", result.pixel_beats[0][0] == 1
          and sum(beat[0] for beat in result.pixel_beats) == 1)
    check("tlast on each row end", [beat[1] for beat in result.pixel_beats].count(1) == 2)

    case = gen_cases.Case("parser")
    case.left.append((0, 0, 1))
    case.left.append((1, 1, 2))
    word0, word1 = model.header_words(header)
    case.left.extend([(1, 0, word0), (0, 0, 3)])
    case.left.extend([(1, 0, word0), (1, 0, word1), (0, 0, 4), (0, 1, 5)])
    case.header(model.Header(15, 2, 7, 20, 15, 4, 20, 1))
    case.header(model.Header(16, 2161, 7, 20, 15, 4, 20, 1))
    case.frame(header, left_lines, right_lines, "")
    result = stream(case)
    check("errors before a header", result.frames[0].errors == 6, str(result.frames[0].errors))

    case = gen_cases.Case("parser")
    case.header(header)
    case.left_line(left_lines[0][:5])
    case.right_line(right_lines[0])
    case.left_line(left_lines[1])
    case.right_beats((0, word) for word in right_lines[1])
    case.right_beats([(1, 0)])
    result = stream(case)
    frame = result.frames[0]
    check("errors inside a frame", frame.errors == 2, str(frame.errors))
    check("early tlast leaves the rest of the line invalid",
          all(not pixel.key >> 12 & 1 and pixel.uniqueness_failed for pixel in frame.raw[0][5:]))

    case = gen_cases.Case("parser")
    case.header(header, bin_field=15)
    case.lines(left_lines, right_lines)
    check("bin field 12 to 15 acts as 11", stream(case).frames[0].header.bin_width == 11)

    # right beats ahead of the start of frame, as after a reset in mid-frame
    case = gen_cases.Case("parser")
    case.right_beats([(0, 0x101), (1, 0x102), (0, 0x103)])
    case.frame(header, left_lines, right_lines, "")
    result = stream(case)
    check("right beats ahead of the frame start are discarded", result.frames[0].errors == 3
          and len(result.pixel_beats) == 32, str(result.frames[0].errors))

    def valid_columns(row):
        return [x for x, pixel in enumerate(row) if pixel.key >> 12 & 1]

    # a start of frame inside a frame ends the frame's right pixels
    tall = model.Header(16, 3, 6, 20, 15, 4, 20, 1)
    tall_left, tall_right = gen_cases.lines_from_image([[100] * 16] * 3, 20)
    case = gen_cases.Case("parser")
    case.header(tall)
    for line in tall_left:
        case.left_line(line)
    case.right_line(tall_right[0])
    case.right_beats((0, word) for word in tall_right[1][:5])
    case.frame(header, left_lines, right_lines, "")
    result = stream(case)
    first, second = result.frames
    check("start of frame inside a frame is one error", first.errors == 1, str(first.errors))
    # pixels at disparity 6 read the right column six to their left
    check("the rest of that frame's right pixels are missing",
          valid_columns(first.raw[1]) == list(range(6, 11)) and valid_columns(first.raw[2]) == [],
          str(valid_columns(first.raw[1])))
    check("the early start of frame begins the next frame", second.errors == 0
          and valid_columns(second.raw[0]) == list(range(6, 16)))


def test_pairing():
    def frame_case(numbers):
        case = gen_cases.Case("pairing")
        for number in numbers:
            gen_cases.pair_frame(case, number, "")
        return case

    def own_right(frame):
        disparity = gen_cases.pair_disparity(frame.header.frame)
        return not any(pixel.lr_failed for line in frame.raw for pixel in line[disparity + 1:])

    def no_right(frame):
        disparity = gen_cases.pair_disparity(frame.header.frame)
        return all(pixel.lr_failed for line in frame.raw for pixel in line[disparity + 1:])

    def crossed(number, other):
        header = gen_cases.pair_header(number)
        case = gen_cases.Case("pairing")
        case.header(header)
        left_lines, _ = gen_cases.pair_lines(header)
        _, right_lines = gen_cases.pair_lines(gen_cases.pair_header(other))
        case.lines(left_lines, right_lines)
        return stream(case).frames[0]

    check("a right view of a neighboring frame fails the left-right check on every pixel",
          all(no_right(crossed(number, number + step))
              for number in range(0x40, 0x46) for step in (-2, -1, 1, 2)))
    check("a frame's own right view passes it past the disparity",
          all(own_right(crossed(number, number)) for number in range(0x40, 0x46)))

    # the tag of the start-of-frame beat against the header's frame number
    for number, tag, outcome in ((0x13F, 0x3F, "start"), (0x13F, 0x00, "later"),
                                 (0x100, 0x1F, "later"), (0x100, 0x20, "earlier"),
                                 (0x100, 0x3F, "earlier")):
        parser = model.StreamParser([], [(0, model.RIGHT_START | tag << 10)])
        header = gen_cases.pair_header(number)
        try:
            found = "start" if parser.await_right_start(header) else "later"
        except model.StreamEnd:
            found = "earlier"
        check("tag %02x against frame %04x is %s" % (tag, number, outcome), found == outcome,
              found)

    # any right beat of a later frame shows the start lost, and other beats are discarded
    for number, tag, outcome in ((0x100, 0x01, "later"), (0x100, 0x1F, "later"),
                                 (0x100, 0x00, "earlier"), (0x100, 0x20, "earlier")):
        parser = model.StreamParser([], [(0, tag << 10)])
        header = gen_cases.pair_header(number)
        try:
            found = "start" if parser.await_right_start(header) else "later"
        except model.StreamEnd:
            found = "earlier"
        check("beat without the start-of-frame bit, tag %02x against frame %04x, is %s"
              % (tag, number, outcome), found == outcome, found)

    # right views that lost their start-of-frame bit, two in a row
    case = frame_case([0x1d])
    for number in (0x1e, 0x1f):
        header = gen_cases.pair_header(number)
        case.header(header)
        case.right_start = False
        case.lines(*gen_cases.pair_lines(header))
    for number in (0x20, 0x21):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    check("a later frame's beat without the start-of-frame bit shows each start lost",
          [frame.errors for frame in result.frames] == [0, 61, 61, 0, 0]
          and no_right(result.frames[1]) and no_right(result.frames[2])
          and own_right(result.frames[3]), str([frame.errors for frame in result.frames]))

    # the beat that showed a frame lost is dropped while the parser runs, whatever its tag
    case = frame_case([0x24])
    for number in (0x25, 0x26):
        header = gen_cases.pair_header(number)
        case.header(header)
        for line in gen_cases.pair_lines(header)[0]:
            case.left_line(line)
    header = gen_cases.pair_header(0x27)
    case.header(header)
    case.right_start = False
    case.lines(*gen_cases.pair_lines(header))
    gen_cases.pair_frame(case, 0x28, "")
    result = stream(case)
    check("a kept beat without the start-of-frame bit goes while the parser runs",
          [frame.errors for frame in result.frames] == [0, 1, 2, 60, 0]
          and own_right(result.frames[4]), str([frame.errors for frame in result.frames]))

    # a parser that has accepted the header of the given frame ahead of the beats
    def after_header(number, beats):
        known0, known1 = model.header_words(gen_cases.pair_header(number))
        parser = model.StreamParser([(1, 0, known0), (1, 1, known1)] + beats, [])
        parser.await_header()
        parser.await_header()
        return parser

    # the left side counts the frames that it discards by their lines, and reads no bit of a
    # rejected beat
    word0, word1 = model.header_words(gen_cases.pair_header(0x245))
    odd0, odd1 = model.header_words(gen_cases.pair_header(0x246, 21, 3))
    later0, later1 = model.header_words(gen_cases.pair_header(0x250))
    reserved = (1, 1, word1 | 0x2A << 24)
    held = (1, 0, word1 | 0x2A << 24)
    line = (0, 1, 9)
    parser = after_header(0x244, [(1, 0, odd0), (1, 1, odd1), (0, 0, 9)])
    check("a rejected header opens a count that no pixel without tlast closes",
          parser.errors == 2 and parser.counts == [], "%d %s" % (parser.errors, parser.counts))
    parser = after_header(0x244, [(1, 0, odd0), (1, 1, odd1), (0, 0, 9), line, line])
    check("the first discarded line closes the count as the frame after the accepted header, and "
          "the next line closes none", parser.errors == 4 and parser.counts == [0x05],
          "%d %s" % (parser.errors, parser.counts))
    parser = after_header(0x244, [reserved])
    check("a stray beat with tuser and tlast counts nothing",
          parser.errors == 1 and parser.counts == [], str(parser.counts))
    parser = after_header(0x244, [(1, 1, word0), (0, 0, 9), (1, 1, word0)])
    check("a stray beat with tuser and tlast, a stray pixel and another such beat count nothing",
          parser.errors == 3 and parser.counts == [], "%d %s" % (parser.errors, parser.counts))
    parser = after_header(0x244, [(1, 1, word0)] * 11)
    check("eleven stray beats with tuser and tlast count nothing",
          parser.counts == [] and parser.left_index == 13, str(parser.counts))
    parser = after_header(0x244, [held, (0, 0, 9), line])
    check("a held beat with bits 29:24 at 2a that a pixel beat rejects counts as the frame after "
          "the accepted header", parser.errors == 2 and parser.counts == [0x05], str(parser.counts))
    parser = after_header(0x244, [(1, 0, word0), (0, 1, word1)])
    check("a header beat 1 without tuser is no line, even with tlast",
          parser.errors == 1 and parser.counts == [], str(parser.counts))
    parser = after_header(0x244, [(1, 0, word0), (1, 0, word1), (0, 0, 9), line, line])
    check("the discard after a beat 1 without tlast closes the count at its tlast",
          parser.errors == 2 and parser.counts == [0x05] and parser.left_index == 7,
          "%d %s %d" % (parser.errors, parser.counts, parser.left_index))
    parser = after_header(0x244, [reserved, line, line, reserved, line])
    check("a count needs a tuser beat of its own", parser.counts == [0x05, 0x06],
          str(parser.counts))
    parser = after_header(0x27F, [reserved, line, reserved, line, reserved, line])
    check("the count steps with each counted frame and wraps at 64",
          parser.counts == [0x00, 0x01, 0x02], str(parser.counts))
    parser = after_header(0x244, [reserved, line, (1, 0, later0), (1, 1, later1), reserved, line])
    parser.await_header()
    check("an accepted header starts the count again", parser.counts == [0x05, 0x11],
          str(parser.counts))
    parser = model.StreamParser([reserved, line, (1, 0, odd0), (1, 1, odd1), line, (1, 0, word0),
                                 (1, 1, word1)], [])
    parser.await_header()
    check("before a header is accepted no number is known, and a count closes with none",
          parser.errors == 4 and parser.counts == [] and parser.left_index == 7,
          "%d %s" % (parser.errors, parser.counts))

    # case B of issue 39: a stray held as a beat 0, then a whole frame
    lost0, lost1 = model.header_words(gen_cases.pair_header(0x245))
    parser = after_header(0x244, [(1, 0, 0), (1, 0, lost0), (1, 1, lost1), (0, 0, 9), line, line])
    check("a stray held as a beat 0 and rejected by the next header's beat 0 counts that frame "
          "once, at its first line", parser.errors == 5 and parser.counts == [0x05],
          "%d %s" % (parser.errors, parser.counts))
    # case C: a beat 1 without tlast whose beat 0 and pixels are lost, then a whole frame
    next0, next1 = model.header_words(gen_cases.pair_header(0x246))
    parser = after_header(0x244, [(1, 0, lost1), (1, 0, next0), (1, 1, next1), line, line])
    check("a beat 1 held as a beat 0 counts one frame with the next, whatever its bits, so the "
          "count falls a frame behind", parser.errors == 4 and parser.counts == [0x05],
          "%d %s" % (parser.errors, parser.counts))

    def rejected_run(count, first):
        case = frame_case([first - 1])
        total = 0
        for index in range(count):
            _, width, height, flags, errors = gen_cases.REJECTED_KINDS[
                index % len(gen_cases.REJECTED_KINDS)]
            header = gen_cases.pair_header(first + index, width, height)
            case.header(header, flags=flags)
            case.lines(*gen_cases.pair_lines(header))
            total += gen_cases.rejected_errors(width, height, flags, errors)
        for number in range(first + count, first + count + 3):
            gen_cases.pair_frame(case, number, "")
        return stream(case), total

    for count, first in ((1, 0x3c0), (32, 0x3d0), (33, 0x3f0), (40, 0x43a)):
        result, total = rejected_run(count, first)
        check("%d rejected headers in a row from %04x: their right views are discarded, and "
              "the next frame takes its own" % (count, first),
              [frame.errors for frame in result.frames] == [0, total, 0, 0]
              and all(own_right(frame) for frame in result.frames[1:]),
              str([frame.errors for frame in result.frames]))

    # R72 with counted numbers: 40 headers in a row, each with its right view
    def counted_run(first, send, errors_each):
        case = frame_case([first - 1])
        for number in range(first, first + 40):
            header = gen_cases.pair_header(number)
            send(case, header)
            case.lines(*gen_cases.pair_lines(header))
        for number in range(first + 40, first + 43):
            gen_cases.pair_frame(case, number, "")
        try:
            result = stream(case)
            errors = [frame.errors for frame in result.frames]
            paired = all(own_right(frame) for frame in result.frames[1:])
        except ValueError as fault:
            errors, paired = str(fault), False
        pixels = gen_cases.PAIR_WIDTH * gen_cases.PAIR_HEIGHT
        return errors == [0, 40 * (errors_each + 2 * pixels), 0, 0] and paired, str(errors)

    def beat0_lost(case, header):
        case.header(header, beat0=False)

    def beat1_held(case, header):
        case.header(header, flags=((1, 0), (1, 0)), beat0=False, reserved=0x15)

    def stray_pixel(case, header):
        _, word1 = model.header_words(header)
        case.header(header, beats=1)
        case.left += [(0, 0, 9), (1, 1, word1 | 0x15 << 24)]

    check("40 headers without beat 0 in a row: each counts one on, their right views are "
          "discarded, and the next frame takes its own", *counted_run(0x478, beat0_lost, 1))
    check("40 headers in a row whose beat 1 without tlast comes alone: each counts one on, and "
          "the next frame takes its own right view", *counted_run(0x4b8, beat1_held, 0))
    check("40 headers in a row with a stray pixel between the header beats: each counts one "
          "on, and the next frame takes its own right view", *counted_run(0x4f8, stray_pixel, 2))

    # while the parser runs, a count drops the start of its frame and of up to 32 frames before
    dropped_text = "start-of-frame beat of a counted frame"
    hunted_text = "start-of-frame beat of an earlier frame"

    def view(tag):
        return [(0, model.RIGHT_START | tag << 10), (1, tag << 10)]

    parser = model.StreamParser([], [])
    owners = [parser.drop_owner(model.RIGHT_START | tag << 10, gen_cases.pair_header(0x250),
                                0, [0x08]) for tag in (0x08, 0x07, 0x28, 0x09, 0x27)]
    check("a count numbered 08 drops starts tagged 08, 07 and 28, 0, 1 and 32 frames before it, "
          "and not 09 or 27", owners == [0, 0, 0, None, None], str(owners))

    parser = model.StreamParser([], view(0x04) + view(0x05) + view(0x06) + view(0x07) + view(0x08))
    found = parser.await_right_start(gen_cases.pair_header(0x208), [0x05, 0x06, 0x07])
    check("counts 05, 06 and 07 drop the starts of 04 to 07, and the frame takes 08",
          found and parser.right_index == 8 and parser.log.count(dropped_text) == 4
          and parser.log.count(hunted_text) == 0, str(parser.log))

    parser = model.StreamParser([], view(0x04) + view(0x06) + view(0x07) + view(0x08))
    found = parser.await_right_start(gen_cases.pair_header(0x208), [0x05])
    check("a start that no count covers waits for the accepted header's hunt",
          found and parser.right_index == 6 and parser.log.count(dropped_text) == 1
          and parser.log.count(hunted_text) == 2, str(parser.log))

    case = frame_case([0x2d0])
    lone = gen_cases.pair_header(0x2d1)
    case.header(lone, beat0=False)
    case.lines(*gen_cases.pair_lines(lone))
    for number in (0x2d2, 0x2d3):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    log = result.frames[1].error_log
    check("a rejected frame's own start is dropped once its first line is discarded",
          [frame.errors for frame in result.frames] == [0, 121, 0]
          and log.count(hunted_text) == 0 and log.count(dropped_text) == 1
          and own_right(result.frames[1]), str(log))

    result, total = rejected_run(6, 0x2e0)
    log = result.frames[1].error_log
    check("in a run of the six kinds of rejected header each drops its own start",
          log.count(dropped_text) == 6 and log.count(hunted_text) == 0
          and result.frames[1].errors == total, str(log))

    # stray beats leave the next frame its start
    case = frame_case([0x2c3])
    _, stray = model.header_words(gen_cases.pair_header(0x2c4))
    case.left.append((1, 1, stray))
    for number in (0x2c4, 0x2c5):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    check("a stray beat with tuser and tlast counts nothing, and frame 2c4 takes its own start",
          [frame.errors for frame in result.frames] == [0, 1, 0]
          and all(own_right(frame) for frame in result.frames), str(result.frames[1].error_log))

    # a frame cut by a stray beat: its lines that follow close no count
    case = frame_case([0x2c7])
    gen_cases.strays_inside_fast(case, 0x2c8, [])
    result = stream(case)
    check("two stray beats among a frame's pixels count nothing, and the next frame takes its "
          "own start", [frame.errors for frame in result.frames] == [0, 1, 57, 0, 0]
          and all(own_right(frame) for frame in result.frames[2:])
          and result.frames[2].error_log.count(dropped_text) == 0,
          str([frame.errors for frame in result.frames]))
    parser = model.StreamParser(case.left, case.right)
    parser.frames()
    check("the rest of a frame cut at row 0 is its three lines", parser.cut_lines == 0)

    case = frame_case([0x2c3])
    double = gen_cases.pair_header(0x2c4)
    case.header(double, flags=((1, 1), (1, 0)))
    case.lines(*gen_cases.pair_lines(double))
    for number in (0x2c5, 0x2c6):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    check("a header with tlast on beat 0 and not on beat 1 counts once, as 2c4, and frame 2c5 "
          "takes its own start", [frame.errors for frame in result.frames] == [0, 121, 0]
          and all(own_right(frame) for frame in result.frames)
          and result.frames[1].error_log.count(dropped_text) == 1,
          str(result.frames[1].error_log))

    # a rejected header with the accepted header's number leaves that frame its start
    case = frame_case([0x4f])
    bad = gen_cases.pair_header(0x50, 21, 3)
    case.header(bad)
    gen_cases.pair_frame(case, 0x50, "")
    result = stream(case)
    check("a start-of-frame beat of the accepted header's frame is never a rejected header's",
          [frame.errors for frame in result.frames] == [0, 1] and own_right(result.frames[1]))

    # beat 1 of a header whose beat 0 has tlast gives no frame number of its own
    for number in (0x9f, 0xaf, 0xbf):
        case = frame_case([number - 1])
        case.header(gen_cases.pair_header(number), flags=((1, 1), (1, 1)))
        for follower in range(number + 1, number + 3):
            gen_cases.pair_frame(case, follower, "")
        result = stream(case)
        check("after header beat 0 with tlast and beat 1, frame %04x takes its own start"
              % (number + 1), [frame.errors for frame in result.frames] == [0, 1, 0]
              and all(own_right(frame) for frame in result.frames),
              str([frame.errors for frame in result.frames]))

    # a header cut after beat 0 takes the next header's beat 0 as its beat 1
    case = frame_case([0x5f])
    case.header(gen_cases.pair_header(0x60), beats=1)
    gen_cases.pair_frame(case, 0x61, "")
    for number in (0x62, 0x63):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    check("a header cut after beat 0 loses the next frame as well",
          [frame.header.frame for frame in result.frames] == [0x5f, 0x62, 0x63]
          and result.frames[1].errors == 122 and own_right(result.frames[1]),
          str([frame.errors for frame in result.frames]))

    # a line of exactly W beats without tlast costs the next line
    case = frame_case([0x6f])
    header = gen_cases.pair_header(0x70)
    left_lines, right_lines = gen_cases.pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0], tlast=False)
    case.right_line(right_lines[0], tlast=False)
    case.lines(left_lines[1:], right_lines[1:])
    gen_cases.pair_frame(case, 0x71, "")
    result = stream(case)
    frame = result.frames[1]
    clean = stream(frame_case([0x70])).frames[0]
    check("a line of W beats without tlast drops the next line, and the next frame ends the "
          "frame one line short", [found.errors for found in result.frames] == [0, 4, 0]
          and [pixel.key for pixel in frame.raw[1]] == [pixel.key for pixel in clean.raw[2]]
          and all(pixel.uniqueness_failed for pixel in frame.raw[2])
          and own_right(result.frames[2]), str([found.errors for found in result.frames]))

    # a right input that lost a frame start
    case = frame_case([0x10])
    header = gen_cases.pair_header(0x11)
    left_lines, _ = gen_cases.pair_lines(header)
    case.header(header)
    for line in left_lines:
        case.left_line(line)
    for number in (0x12, 0x13):
        gen_cases.pair_frame(case, number, "")
    result = stream(case)
    check("a later frame start leaves the header's frame without right pixels",
          [frame.errors for frame in result.frames] == [0, 1, 0, 0]
          and no_right(result.frames[1]) and own_right(result.frames[2]))

    # a stray start-of-frame bit is an earlier frame's start for the next header
    case = frame_case([0x20])
    header = gen_cases.pair_header(0x21)
    left_lines, right_lines = gen_cases.pair_lines(header)
    case.header(header)
    for line in left_lines:
        case.left_line(line)
    case.right_line(right_lines[0])
    case.right_start = True
    case.right_line(right_lines[1])
    case.right_line(right_lines[2])
    gen_cases.pair_frame(case, 0x22, "")
    result = stream(case)
    check("a stray start-of-frame bit ends the right view and is then discarded",
          [frame.errors for frame in result.frames] == [0, 1, 40] and own_right(result.frames[2]))

    # a header beat inside an open left frame ends it and is kept for the parser
    case = frame_case([0x30])
    header = gen_cases.pair_header(0x31)
    left_lines, right_lines = gen_cases.pair_lines(header)
    case.header(header)
    case.left_line(left_lines[0])
    case.left_line(left_lines[1][:7], tlast=False)
    for line in right_lines:
        case.right_line(line)
    gen_cases.pair_frame(case, 0x32, "")
    result = stream(case)
    check("a header beat inside a frame ends the frame, and its header is taken",
          [frame.errors for frame in result.frames] == [0, 1, 0]
          and all(pixel.uniqueness_failed for pixel in result.frames[1].raw[1][7:])
          and own_right(result.frames[2]))

    # discards up to tlast
    for row, extra, errors in ((0, 0, 2), (2, 0, 1), (2, 5, 1)):
        case = frame_case([0x50])
        header = gen_cases.pair_header(0x51)
        left_lines, right_lines = gen_cases.pair_lines(header)
        case.header(header)
        for r, line in enumerate(left_lines):
            case.left_line(line + left_lines[0][:extra if r == row else 0], tlast=r != row)
        for line in right_lines:
            case.right_line(line)
        gen_cases.pair_frame(case, 0x52, "")
        result = stream(case)
        check("a missing left tlast on row %d with %d more pixels: %d errors, and the next "
              "header is taken" % (row, extra, errors),
              [frame.errors for frame in result.frames] == [0, errors, 0]
              and own_right(result.frames[2]))

    # a rejected header counts one error whatever its faults
    case = frame_case([0x60])
    bad = gen_cases.pair_header(0x61, 21, 1)
    case.header(bad, flags=((1, 0), (1, 0)))
    case.left.extend([(0, 0, 1), (0, 1, 2), (0, 0, 3), (0, 1, 4)])
    gen_cases.pair_frame(case, 0x62, "")
    result = stream(case)
    check("a header out of range and without tlast is one error, and the discard takes one line",
          [frame.errors for frame in result.frames] == [0, 3], str(result.frames[-1].errors))

    # a pixel reset
    case = frame_case([0x70])
    header = gen_cases.pair_header(0x71)
    left_beats, right_beats = gen_cases.frame_beats(header, *gen_cases.pair_lines(header))
    case.left.extend(left_beats[:4])
    case.reset()
    case.left.extend(left_beats[4:])
    case.right.extend(right_beats)
    gen_cases.pair_frame(case, 0x72, "")
    result = model.run(case.left, case.right, resets=case.resets)
    check("a pixel reset drops the cut frame, and the next frame pairs with its own right view",
          [frame.header.frame for frame in result.frames] == [0x70, 0x72]
          and result.frames[1].errors == 58 + 60 and own_right(result.frames[1]))

    case = frame_case([0x70])
    case.left.extend(left_beats[:2] + left_beats[2:4])
    case.right.extend(right_beats[:1])
    case.reset()
    try:
        model.run(case.left, case.right, resets=case.resets)
        refused = False
    except ValueError:
        refused = True
    check("a reset that cuts a frame both lanes began is refused", refused)


# Output words and trailer

def test_words():
    entry = [0x7FFFFF, 1, 4095, 2, 4094, (1 << 35) - 1]
    word = model.descriptor_word(1023, entry, 1 << 22, 0x1234, 3840, 2160)
    fields = model.decode_descriptor(word)
    check("descriptor fields", fields["label"] == 1023 and fields["count"] == 0x7FFFFF
          and fields["x_min"] == 1 and fields["x_max"] == 4095 and fields["y_min"] == 2
          and fields["y_max"] == 4094 and fields["sum"] == (1 << 35) - 1
          and fields["speckle"] == 0 and fields["frame"] == 0x34 and fields["kind"] == 0)
    check("speckle below S", model.decode_descriptor(
        model.descriptor_word(1, [4, 3, 3, 2, 2, 0], 5, 0, 16, 8))["speckle"] == 1)
    check("no speckle at S", model.decode_descriptor(
        model.descriptor_word(1, [5, 3, 3, 2, 2, 0], 5, 0, 16, 8))["speckle"] == 0)
    pairs = [(700, 3), (1023, 0), (1, 1022), (512, 511)]
    word = model.record_word(pairs, 2159, 0xBEEF)
    record = model.decode_record(word)
    check("merge record fields", record == {"kind": 1, "count": 4, "records": pairs, "row": 2159,
                                            "frame": 0xBEEF, "well_formed": True}, str(record))
    expected = (700 | 3 << 10 | 1023 << 20 | 1 << 40 | 1022 << 50 | 512 << 60 | 511 << 70
                | 2159 << 80 | 4 << 92 | 0xBEEF << 96 | 1 << 126)
    check("merge record bit positions", word == expected, "%032x" % word)
    word = model.record_word([(5, 2)], 7, 1)
    check("one record leaves the other slots zero", word == 5 | 2 << 10 | 7 << 80 | 1 << 92
          | 1 << 96 | 1 << 126, "%032x" % word)
    check("a stray bit in an unused slot is flagged",
          not model.decode_record(word | 1 << 20)["well_formed"])
    check("a stray bit above the frame number is flagged",
          not model.decode_record(word | 1 << 112)["well_formed"])
    check("a record count of zero is flagged",
          not model.decode_record(word & ~(7 << 92))["well_formed"])
    merges = [(k, k - 1) for k in range(10, 19)]
    beats = [model.decode_record(beat) for beat in model.record_beats(merges, 3, 9)]
    check("nine records of a row pack into beats of 4, 4 and 1",
          [beat["count"] for beat in beats] == [4, 4, 1]
          and [pair for beat in beats for pair in beat["records"]] == merges)
    check("a row without merges gives no record beat", model.record_beats([], 3, 9) == [])
    header = model.Header(64, 8, 9, 0, 0, 0, 0, 0)
    loose = [(0, model.record_word(merges[:3], 3, 9)), (0, model.record_word(merges[3:7], 3, 9)),
             (1, model.trailer_word(header, 0, 0, 0, 7))]
    check("packing check flags a short beat ahead of a full one",
          len(record_packing_faults(loose)) == 1, str(record_packing_faults(loose)))
    tight = [(0, beat) for beat in model.record_beats(merges, 3, 9)]
    tight.append((1, model.trailer_word(header, 0, 0, 0, 9)))
    check("packing check passes the packed row", not record_packing_faults(tight))
    header = model.Header(3840, 2160, 0xABCD, 0, 0, 0, 0, 0)
    word = model.trailer_word(header, 70000, 5, 6, 7)
    check("trailer fields", word >> 126 == 2 and word & 0xFFFF == 0xABCD
          and (word >> 16) & 0xFFFF == 65535 and (word >> 32) & 0x7FFFFF == 5
          and (word >> 55) & 0xFFF == 2160 and (word >> 67) & 0xFFF == 3840
          and (word >> 79) & 0x7FFFFF == 6 and (word >> 102) & 0x7FFFFF == 7)
    check("pixel label is 0 when invalid",
          model.pixel_word(0x0123, 1, 1, 0, 5, 0) == 0x0123 | 3 << 13)
    check("pixel label is 0 on overflow",
          model.pixel_word(0x1123, 0, 0, 1, 0, 0) == 0x1123 | 1 << 15)


# Speckle flag at the frame border

def speckle_flag(entry, speckle_size, width, height):
    word = model.descriptor_word(5, entry, speckle_size, 1, width, height)
    return model.decode_descriptor(word)["speckle"]


def test_border_speckle():
    width, height, size = 32, 8, 6
    boxes = {
        "left border": (0, 1, 3, 4),
        "right border": (30, 31, 3, 4),
        "top border": (10, 12, 0, 1),
        "bottom border": (10, 12, 6, 7),
        "top-left corner": (0, 0, 0, 0),
        "top-right corner": (31, 31, 0, 0),
        "bottom-left corner": (0, 0, 7, 7),
        "bottom-right corner": (31, 31, 7, 7),
    }
    for name, (x_min, x_max, y_min, y_max) in boxes.items():
        for count in (1, size - 1, size):
            entry = [count, x_min, x_max, y_min, y_max, 0]
            check("%s, count %d of S %d, is no speckle" % (name, count, size),
                  speckle_flag(entry, size, width, height) == 0)

    inside = {
        "a pixel inside the left border": (1, 1, 3, 3),
        "a pixel inside the right border": (30, 30, 3, 3),
        "a pixel inside the top border": (10, 10, 1, 1),
        "a pixel inside the bottom border": (10, 10, 6, 6),
        "a box inside all four borders": (1, 30, 1, 6),
    }
    for name, (x_min, x_max, y_min, y_max) in inside.items():
        below = [size - 1, x_min, x_max, y_min, y_max, 0]
        at = [size, x_min, x_max, y_min, y_max, 0]
        check("%s below S is a speckle" % name, speckle_flag(below, size, width, height) == 1)
        check("%s at S is no speckle" % name, speckle_flag(at, size, width, height) == 0)

    spanning = [width * height, 0, width - 1, 0, height - 1, 0]
    check("a region spanning the frame is no speckle below S",
          speckle_flag(spanning, width * height + 1, width, height) == 0)

    # the same boxes against another frame's size
    entry = [1, 17, 17, 2, 2, 0]
    check("x_max 17 is the border at W 18 only",
          speckle_flag(entry, 2, 18, 8) == 0 and speckle_flag(entry, 2, 32, 8) == 1)
    entry = [1, 4, 4, 6, 6, 0]
    check("y_max 6 is the border at H 7 only",
          speckle_flag(entry, 2, 16, 7) == 0 and speckle_flag(entry, 2, 16, 8) == 1)

    # the whole model takes W and H from each frame's header
    case = gen_cases.Case("border")
    for frame, frame_width in ((1, 18), (2, 16)):
        image = [[None] * frame_width for _ in range(3)]
        image[1][15] = gen_cases.HIGH
        case.image_frame(model.Header(frame_width, 3, frame, 20, 15, 2, 4, 1), image, "")
    flags = [model.decode_descriptor(word)["speckle"] for _, word in stream(case).desc_beats
             if word >> 126 == 0]
    check("a pixel in column 15 is a speckle at W 18 and none at W 16", flags == [1, 0],
          str(flags))


# Probe against flood fill

def test_probe():
    legend = {"b": gen_cases.HIGH, "c": gen_cases.LOW}
    clean = gen_cases.Case("probe")
    image = art(["b.b.cc..........", "b.b..c.b........", "bbb.cc.b........",
                 "....c..b........"], legend)
    clean.image_frame(model.Header(16, 4, 1, 20, 15, 2, 20, 1), image, "")
    result = stream(clean)
    regions, differences = model.probe_frame(result.frames[0])
    check("flood fill finds three regions", len(regions) == 3, str(len(regions)))
    check("probe finds no difference on a clean image", not differences, str(differences))
    check("consumer places every pixel of a clean image",
          model.uncovered_pixels(result.frames[0]) == 0)

    # the one-level lookup of design review R12 splits these regions, the followed one does not
    stale = gen_cases.Case("probe")
    image = art([".cbccbcc........", ".c.b..bc........", "b.cbcccb........",
                 "bc.cbcbc........"], legend)
    stale.image_frame(model.Header(16, 4, 1, 20, 15, 2, 20, 1), image, "")
    result = model.run(stale.left, stale.right, one_level=True)
    output = io.StringIO()
    _, differences = model.probe_frame(result.frames[0], output)
    check("probe reports the one-level lookup case", len(differences) == 1
          and "descriptor" in output.getvalue(), output.getvalue())
    result = stream(stale)
    _, differences = model.probe_frame(result.frames[0], io.StringIO())
    check("followed lookup leaves the case whole", not differences, str(differences))

    # the smallest case of the design review, one bin
    stale = gen_cases.Case("probe")
    image = art(["b.......bb......", "b.bbbbbbbb......", "bb.bb..........."], legend)
    stale.image_frame(model.Header(16, 3, 1, 20, 15, 2, 20, 1), image, "")
    result = model.run(stale.left, stale.right, one_level=True)
    _, differences = model.probe_frame(result.frames[0], io.StringIO())
    check("probe reports the review's one-bin case", len(differences) == 1, str(differences))
    anomalies = result.frames[0].labels["anomalies"]
    check("one-level lookup takes a merged-away label", anomalies["stale_label"] > 0,
          str(anomalies))
    result = stream(stale)
    _, differences = model.probe_frame(result.frames[0], io.StringIO())
    check("followed lookup leaves the one-bin case whole", not differences, str(differences))
    anomalies = result.frames[0].labels["anomalies"]
    check("followed lookup takes no merged-away label",
          not any(anomalies[name] for name in model.EXCLUDED_EVENTS), str(anomalies))
    # a small random field of the probe, which the one-level lookup splits
    values, bin_width, seed = probe_fields.FIELDS["two_bins"]
    field = probe_fields.field_case(values, bin_width, seed, 128, 12)
    _, differences = model.probe_frame(model.run(field.left, field.right, one_level=True).frames[0])
    check("probe field splits regions under the one-level lookup", len(differences) == 3,
          str(len(differences)))
    _, differences = model.probe_frame(stream(field).frames[0])
    check("probe field is whole under the followed lookup", not differences, str(differences))

    # columns 3 to 6 of row 1 carry 2, which points at 1, merged into 0 at column 1 of row 2
    stats = result.frames[0].labels["row_stats"][2]
    check("one follow step on the review's row 2, written back for the rest",
          stats["follows"] == 1 and stats["followed"] == 1 and stats["deepest"] == 1,
          str(stats))
    # columns 3 to 6 still name 1 without the write-back, and 7 to 9 store 1, whose entry is 0
    check("four lookups of a label merged away on the review's row 2",
          stats["merged_lookups"] == 4, str(stats))


# Consumer rule for reused labels

def test_consumer_rule():
    case = gen_cases.reuse_order_case()
    result = stream(case)
    frame = result.frames[0]
    beats = frame.desc_beats
    records = [beat for beat in beats if beat[1] >> 126 == 1]
    others = [beat for beat in beats if beat[1] >> 126 != 1]

    def with_beats(desc_beats):
        return model.FrameResult(frame.header, frame.raw, frame.filtered, frame.labels,
                                 frame.errors, frame.error_log, frame.pixel_beats, desc_beats)

    for name, desc_beats in (("stream order", beats), ("record ahead of the old descriptor",
                                                        records + others)):
        _, differences = model.probe_frame(with_beats(desc_beats))
        check("consumer rule places reuse_order whole, %s" % name, not differences,
              str(differences))

    # the same record with row 0 names the old allocation of 10, which the rule must reject
    word = records[0][1]
    wrong = word & ~(0xFFF << 80)
    _, differences = model.probe_frame(with_beats([(records[0][0], wrong)] + others))
    check("consumer rule rejects a record on the wrong row", len(differences) > 0)
    check("uncovered count sees the wrong row",
          model.uncovered_pixels(with_beats([(records[0][0], wrong)] + others)) > 0)

    # a descriptor sent twice is the region of no pixel the second time
    descriptor = [beat for beat in others if beat[1] >> 126 == 0][0]
    _, differences = model.probe_frame(with_beats(beats[:-1] + [descriptor, beats[-1]]))
    check("probe reports a descriptor sent twice",
          any("reached by no pixel" in text for _, _, text in differences), str(differences))


# Committed cases

def record_packing_faults(beats):
    """Checks record beats against the packing rule, from the beats alone."""
    faults = []
    rows = []
    records = 0
    for last, word in beats:
        kind = word >> 126
        if kind == 1:
            beat = model.decode_record(word)
            if not beat["well_formed"]:
                faults.append("malformed record beat %032x" % word)
            if rows and beat["row"] < rows[-1][0]:
                faults.append("row %d after row %d" % (beat["row"], rows[-1][0]))
            if rows and rows[-1][0] == beat["row"]:
                rows[-1][1].append(beat["count"])
            else:
                rows.append((beat["row"], [beat["count"]]))
            records += beat["count"]
        elif kind == 2:
            sent = (word >> 102) & model.COUNT_MASK
            if sent != records:
                faults.append("trailer counts %d records, beats hold %d" % (sent, records))
            for row, counts in rows:
                if any(count != 4 for count in counts[:-1]):
                    faults.append("row %d packs %s" % (row, counts))
            rows = []
            records = 0
    return faults


def test_cases():
    if not os.path.isdir(CASES):
        check("committed cases present", False, CASES)
        return
    names = [name for name in sorted(os.listdir(CASES))
             if os.path.isdir(os.path.join(CASES, name))]
    check("committed cases present", len(names) > 0, CASES)
    for name in names:
        directory = os.path.join(CASES, name)
        left, right, live_regions, resets = model.read_case(directory)
        result = model.run(left, right, live_regions, resets=resets)
        with open(os.path.join(directory, "pix.txt")) as handle:
            pixels = [tuple(int(field, 16) for field in line.split()) for line in handle]
        with open(os.path.join(directory, "desc.txt")) as handle:
            descriptors = [tuple(int(field, 16) for field in line.split()) for line in handle]
        check("case %s pixels match the model" % name, pixels == result.pixel_beats)
        check("case %s descriptors match the model" % name, descriptors == result.desc_beats)
        faults = record_packing_faults(descriptors)
        check("case %s record beats follow the packing rule" % name, not faults, str(faults[:3]))
        with open(os.path.join(directory, "meta.txt")) as handle:
            meta = dict(line.split() for line in handle)
        uncovered = sum(model.uncovered_pixels(frame) for frame in result.frames)
        check("case %s meta matches the model" % name,
              int(meta["frames"]) == len(result.frames)
              and int(meta["pix_beats"]) == len(pixels)
              and int(meta["desc_beats"]) == len(descriptors)
              and int(meta["uncovered_pixels"]) == uncovered)
        timing = [frame.header.frame for frame in result.frames
                  if any(frame.labels["anomalies"][key] for key in model.UNDETERMINED_EVENTS)]
        check("case %s has no undetermined label event" % name, not timing, str(timing))
        excluded = [frame.header.frame for frame in result.frames
                    if any(frame.labels["anomalies"][key] for key in model.EXCLUDED_EVENTS)]
        check("case %s has no stale label or dead merge" % name, not excluded, str(excluded))


def main():
    for test in (test_fitter, test_lr_check, test_median, test_connectivity, test_resolution,
                 test_pool, test_one_level_lookup, test_parser, test_pairing, test_words,
                 test_border_speckle,
                 test_probe, test_consumer_rule, test_cases):
        print("-- %s" % test.__name__, flush=True)
        test()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
