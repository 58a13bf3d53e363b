# Llanes-DRU reference model

import argparse
import sys
from dataclasses import dataclass, field

LIVE_REGIONS_DEFAULT = 512
COUNT_MASK = (1 << 23) - 1
SUM_MASK = (1 << 35) - 1
ERROR_MAX = 65535


@dataclass
class Header:
    width: int
    height: int
    frame: int
    uniqueness: int
    tolerance: int
    bin_width: int
    speckle: int
    bypass: int


def header_words(header, bin_field=None):
    bins = header.bin_width if bin_field is None else bin_field
    word0 = (header.width & 0xFFF) | (header.height & 0xFFF) << 12
    word0 |= (header.frame & 0xFFFF) << 24 | (header.uniqueness & 0xFF) << 40
    word0 |= (header.tolerance & 0xF) << 48 | (bins & 0xF) << 52
    word1 = (header.speckle & 0x7FFFFF) | (header.bypass & 1) << 23
    return word0, word1


def decode_header(word0, word1):
    return Header(
        width=word0 & 0xFFF,
        height=(word0 >> 12) & 0xFFF,
        frame=(word0 >> 24) & 0xFFFF,
        uniqueness=(word0 >> 40) & 0xFF,
        tolerance=(word0 >> 48) & 0xF,
        bin_width=min((word0 >> 52) & 0xF, 11),
        speckle=word1 & 0x7FFFFF,
        bypass=(word1 >> 23) & 1,
    )


def header_in_range(header):
    width_ok = header.width % 2 == 0 and 16 <= header.width <= 3840
    height_ok = 2 <= header.height <= 2160
    return width_ok and height_ok


def left_word(d, cost_minus, cost_zero, cost_plus, cost_second):
    word = d & 0xFF
    word |= (cost_minus & 0x3FFF) << 8
    word |= (cost_zero & 0x3FFF) << 22
    word |= (cost_plus & 0x3FFF) << 36
    word |= (cost_second & 0x3FFF) << 50
    return word


RIGHT_START = 1 << 9
TAG_MASK = 0x3F


def right_word(d, valid):
    return (d & 0xFF) | (valid & 1) << 8


def right_tag(word):
    return (word >> 10) & TAG_MASK


def tag_distance(word, frame):
    """Frames from the header's frame to the beat's, modulo 64."""
    return (right_tag(word) - frame) & TAG_MASK


# Input streams

@dataclass
class FrameInput:
    header: Header
    left_lines: list
    right_lines: list
    errors: int
    error_log: list


class StreamEnd(Exception):
    pass


class StreamParser:
    """Splits the two input streams into frames as the input unit does.

    The left input is taken to hold every beat that follows the last line of
    a frame until the frame's flush line is issued, so an error between two
    frames belongs to the next frame. The right input starts a frame at the
    start-of-frame beat whose tag matches the header's frame number. A
    discard up to tlast that outlives a lane's close ends before the parser
    runs, so it is finished at once here.

    The right beats ahead of a frame's start are taken to reach the lane in
    the order of their headers, and a start with the accepted header's tag to
    come after that header. While the parser runs, the left side counts the
    frames that it discards: a tuser beat that the parser takes opens a count,
    and the next line that it discards, a beat without tuser and with tlast,
    closes it as the frame after the last number known, which is the last
    counted frame's since the last accepted header, or else the accepted
    header's. After a left header ends an open frame at row r, the next H - r
    discarded lines are that frame's and close no count. Until a header is
    accepted after a reset no number is known, and a closed count has none.
    Any other start-of-frame beat that lies 0 to 32 frames before a counted
    number is dropped with the beats behind it while the parser runs after
    that count, by the first such count from the one that dropped the start
    ahead of it on. A start that no count drops waits at the head for the
    accepted header, whose hunt discards it and the beats behind it as an
    earlier frame's.

    With abandon set the streams end at a pixel reset: a frame still open
    there is dropped, and so are the errors counted since the last frame.
    """

    def __init__(self, left_beats, right_beats, abandon=False):
        self.left = left_beats
        self.right = right_beats
        self.abandon = abandon
        self.left_index = 0
        self.right_index = 0
        self.errors = 0
        self.log = []
        self.counts = []
        self.last_number = None
        self.count_open = False
        self.cut_lines = 0
        self.kept_plain = False

    def error(self, text):
        self.errors += 1
        self.log.append(text)

    def peek_left(self):
        if self.left_index >= len(self.left):
            return None
        return self.left[self.left_index]

    def next_left(self):
        beat = self.peek_left()
        if beat is not None:
            self.left_index += 1
        return beat

    def peek_right(self):
        if self.right_index >= len(self.right):
            return None
        return self.right[self.right_index]

    def discard_left_to_last(self, closed=False):
        """Drops left beats up to a tlast; returns True when a header beat stops it.

        With closed set the lane is closed, so a dropped beat with tlast is a discarded line.
        """
        while True:
            beat = self.peek_left()
            if beat is None:
                return False
            if beat[0]:
                return True
            self.left_index += 1
            if beat[1]:
                if closed:
                    self.line_discarded()
                return False

    def discard_right_to_last(self):
        """Drops right beats up to a tlast; returns True when a frame start stops it."""
        while True:
            beat = self.peek_right()
            if beat is None:
                return False
            if beat[1] & RIGHT_START:
                return True
            self.right_index += 1
            if beat[0]:
                return False

    def line_discarded(self):
        """A line that the parser discards ends a cut frame's lines or closes the open count."""
        if self.cut_lines:
            self.cut_lines -= 1
        elif self.count_open:
            self.count_open = False
            if self.last_number is not None:
                self.last_number = (self.last_number + 1) & TAG_MASK
                self.counts.append(self.last_number)

    def await_header(self):
        while True:
            beat0 = self.next_left()
            if beat0 is None:
                return None
            user0, last0, word0 = beat0
            if not user0:
                self.error("pixel beat while no frame is open")
                if last0:
                    self.line_discarded()
                continue
            # every tuser beat that the parser takes opens a count
            self.count_open = True
            if last0:
                self.error("header beat 0 with tlast")
                # take a tuser beat with tlast right after it as its beat 1
                beat1 = self.peek_left()
                if beat1 is not None and beat1[0] and beat1[1]:
                    self.left_index += 1
                continue

            beat1 = self.next_left()
            if beat1 is None:
                return None
            user1, last1, word1 = beat1
            if not user1:
                self.error("header beat 1 without tuser")
                continue
            if not last1:
                self.error("header beat 1 without tlast")
                self.discard_left_to_last(closed=True)
                continue
            header = decode_header(word0, word1)
            if not header_in_range(header):
                self.error("width or height out of range")
                continue
            self.last_number = header.frame & TAG_MASK
            self.count_open = False
            self.cut_lines = 0
            return header

    def drop_owner(self, word, header, first, counts):
        """The first count from first on that drops this start-of-frame beat."""
        if tag_distance(word, header.frame) == 0:
            return None
        return self.first_drop(word, first, counts)

    def first_drop(self, word, first, counts):
        """The first count from first on whose number the start equals or lies 1 to 32 before."""
        for index in range(first, len(counts)):
            distance = tag_distance(word, counts[index])
            if distance == 0 or distance >= 32:
                return index
        return None

    def await_right_start(self, header, counts=()):
        """Returns True at the frame's start, False when a later frame's beat shows it lost."""
        # drop a kept beat without the start-of-frame bit
        if self.kept_plain:
            self.kept_plain = False
            self.right_index += 1
            self.error("right beat while the parser runs")

        # drop the right views of counted frames
        owner = 0
        while owner < len(counts):
            beat = self.peek_right()
            if beat is None:
                raise StreamEnd("right stream ends before a frame start")
            word = beat[1]
            if word & RIGHT_START:
                found = self.drop_owner(word, header, owner, counts)
                if found is None:
                    break
                owner = found
                self.right_index += 1
                self.error("start-of-frame beat of a counted frame")
            else:
                self.right_index += 1
                self.error("right beat while the parser runs")

        # wait for the frame's start
        while True:
            beat = self.peek_right()
            if beat is None:
                raise StreamEnd("right stream ends before a frame start")
            word = beat[1]
            start = word & RIGHT_START
            distance = tag_distance(word, header.frame)
            if distance == 0 and start:
                return True
            if 0 < distance < 32:
                self.error("right beat of a later frame")
                self.kept_plain = not start
                return False
            self.right_index += 1
            if start:
                self.error("start-of-frame beat of an earlier frame")
            else:
                self.error("right beat outside a frame")

    def left_lines(self, header, taken):
        width = header.width
        lines = []
        ended = False
        for row in range(header.height):
            pixels = []
            while not ended and len(pixels) < width:
                beat = self.peek_left()
                if beat is None:
                    raise StreamEnd("left stream ends inside a frame")
                user, last, word = beat
                if user:
                    # the frame's lines from this row on may still come, while the parser runs
                    self.error("left beat with tuser inside a frame")
                    self.cut_lines = header.height - row
                    ended = True
                    break
                self.left_index += 1
                taken[0] += 1
                pixels.append(word)
                if last and len(pixels) < width:
                    self.error("early tlast on the left input")
                    break
                if len(pixels) == width and not last:
                    self.error("missing tlast on the left input")
                    if self.discard_left_to_last() and row < header.height - 1:
                        # the lane has moved on to the next row
                        self.error("header beat ends a discard inside a frame")
                        self.cut_lines = header.height - row - 1
                        ended = True
            taken[0] += width - len(pixels)
            pixels.extend([None] * (width - len(pixels)))
            lines.append(pixels)
        return lines

    def right_lines(self, header, taken):
        width = header.width
        lines = []
        ended = False
        for row in range(header.height):
            pixels = []
            while not ended and len(pixels) < width:
                beat = self.peek_right()
                if beat is None:
                    raise StreamEnd("right stream ends inside a frame")
                last, word = beat
                if word & RIGHT_START and (row or pixels):
                    self.error("start-of-frame beat inside a frame")
                    ended = True
                    break
                self.right_index += 1
                taken[0] += 1
                pixels.append(word)
                if last and len(pixels) < width:
                    self.error("early tlast on the right input")
                    break
                if len(pixels) == width and not last:
                    self.error("missing tlast on the right input")
                    if self.discard_right_to_last() and row < header.height - 1:
                        self.error("start-of-frame beat ends a discard inside a frame")
                        ended = True
            taken[0] += width - len(pixels)
            pixels.extend([None] * (width - len(pixels)))
            lines.append(pixels)
        return lines

    def frames(self):
        result = []
        while True:
            header = self.await_header()
            if header is None:
                break
            left_taken = [0]
            right_taken = [0]
            try:
                counts = self.counts
                self.counts = []
                left_lines = self.left_lines(header, left_taken)
                if self.await_right_start(header, counts):
                    right_lines = self.right_lines(header, right_taken)
                else:
                    right_lines = [[None] * header.width for _ in range(header.height)]
            except StreamEnd as end:
                if not self.abandon:
                    raise ValueError("%s in frame %04x" % (end, header.frame))
                if left_taken[0] and (right_taken[0] or self.right_index < len(self.right)):
                    raise ValueError("frame %04x is cut by the reset after both lanes began it"
                                     % header.frame)
                return result, 0
            result.append(FrameInput(header, left_lines, right_lines, self.errors, self.log))
            self.errors = 0
            self.log = []
        if self.abandon:
            return result, 0
        if self.right_index < len(self.right):
            raise ValueError("right beats left over after the last frame")
        return result, self.errors


# Subpixel fitter and left-right check

def fit(word, uniqueness):
    d = word & 0xFF
    cost_minus = (word >> 8) & 0x3FFF
    cost_zero = (word >> 22) & 0x3FFF
    cost_plus = (word >> 36) & 0x3FFF
    cost_second = (word >> 50) & 0x3FFF
    numerator = cost_minus - cost_plus
    denominator = cost_minus - 2 * cost_zero + cost_plus
    if denominator > 0:
        magnitude = min(8, (8 * abs(numerator)) // denominator)
    else:
        magnitude = 0
    offset = -magnitude if numerator < 0 else magnitude
    disparity = min(max(16 * d + offset, 0), 4095)
    unique = 256 * cost_zero <= (256 - uniqueness) * cost_second
    return d, disparity, unique


@dataclass
class RawPixel:
    key: int
    uniqueness_failed: int
    lr_failed: int


def raw_line(left_line, right_line, header):
    width = header.width
    right_valid = []
    right_disparity = []
    for word in right_line:
        if word is None:
            right_valid.append(0)
            right_disparity.append(0)
        else:
            right_valid.append((word >> 8) & 1)
            right_disparity.append(word & 0xFF)

    pixels = []
    for x in range(width):
        word = left_line[x]
        if word is None:
            pixels.append(RawPixel(0, 1, 0))
            continue
        d, disparity, unique = fit(word, header.uniqueness)
        column = x - d
        lr_pass = (column >= 0 and right_valid[column]
                   and abs(right_disparity[column] - d) <= header.tolerance)
        valid = 1 if unique and lr_pass else 0
        pixels.append(RawPixel(valid << 12 | disparity,
                               0 if unique else 1, 0 if lr_pass else 1))
    return pixels


# Median

MEDIAN_WEIGHTS = ((1, 2, 1), (2, 3, 2), (1, 2, 1))


def weighted_median(rows, x, width):
    columns = (max(x - 1, 0), x, min(x + 1, width - 1))
    keys = []
    for row, weights in zip(rows, MEDIAN_WEIGHTS):
        for column, weight in zip(columns, weights):
            keys.extend([row[column]] * weight)
    keys.sort()
    return keys[7]


def filter_frame(raw_keys, bypass):
    height = len(raw_keys)
    width = len(raw_keys[0])
    filtered = []
    for r in range(height):
        if bypass:
            filtered.append(list(raw_keys[r]))
            continue
        top = raw_keys[0] if r == 0 else filtered[r - 1]
        bottom = raw_keys[min(r + 1, height - 1)]
        rows = (top, raw_keys[r], bottom)
        filtered.append([weighted_median(rows, x, width) for x in range(width)])
    return filtered


# Labeler and region table

ANOMALY_NAMES = {
    "stale_label": "a connected neighbor's label is not live",
    "merge_dead": "a merge of a label that is no longer live",
    "adjacent_merges": "merges on two adjacent pixels",
    "three_labels": "more than two distinct labels at one pixel",
    "closed_touched": "a label closed at the end of the previous row is updated",
    "free_touched": "a label in the pool is updated",
    "unwritten_read": "a merger-table or region entry never written since reset is used",
    "merge_bound": "more than LIVE_REGIONS - 1 merges in one row",
    "release_live": "a live label is returned to the pool",
}

# The outcome of these events depends on timing or on memory contents, or the specification
# leaves it open, so no test case may contain them.
UNDETERMINED_EVENTS = ("three_labels", "closed_touched", "unwritten_read", "merge_bound",
                       "release_live", "free_touched")

# The followed lookup rules these out, so one in a case is a fault of the model. Only the
# one-level copy of the self-test makes them.
EXCLUDED_EVENTS = ("stale_label", "merge_dead")


def priority_candidates(left_label, above):
    """Neighbor labels in the decision order of Bailey and Johnston.

    The pixel takes the label of L, else A, else AL, and AR joins in only
    when A is not connected.
    """
    above_left, above_center, above_right = above
    group = left_label
    if group is None:
        group = above_center if above_center is not None else above_left
    candidates = [] if group is None else [group]
    if above_center is None and above_right is not None:
        candidates.append(above_right)
    return candidates


class Labeler:
    """Label decision, merger table, label pool and region table.

    The merger table and the region entries keep their contents across
    frames, as the memories do, and only a reset clears the model's record of
    which entries were ever written.
    """

    def __init__(self, live_regions=LIVE_REGIONS_DEFAULT, one_level=False):
        self.live_regions = live_regions
        self.one_level = one_level
        self.table = list(range(live_regions))
        self.entries = {}
        self.table_written = set()

    def frame(self, header, filtered, on_row=None):
        width = header.width
        height = header.height
        shift = header.bin_width
        labels_all = self.live_regions

        free = set(range(labels_all))
        live = set()
        release = {}
        closed_last = set()
        anomalies = {name: 0 for name in ANOMALY_NAMES}
        anomaly_log = []
        records = []
        rows_out = []
        overflow_count = 0
        row_stats = []

        previous_labels = [0] * width
        previous_labeled = [0] * width
        previous_bins = [0] * width

        def note(name, r, x, text):
            anomalies[name] += 1
            if len(anomaly_log) < 200:
                anomaly_log.append((name, r, x, text))

        def check_touch(label, r, x):
            if label in closed_last:
                note("closed_touched", r, x, "label %d" % label)
            elif label in free:
                note("free_touched", r, x, "label %d" % label)
            if label not in self.entries:
                note("unwritten_read", r, x, "entry %d" % label)

        for r in range(height):
            # turn the pool over
            if r >= 2:
                for label in sorted(release.pop(r - 2, set())):
                    if label in live:
                        note("release_live", r, -1, "label %d" % label)
                    free.add(label)
            snapshot = sorted(free)
            next_new = 0

            seen = set()
            merges = []
            merged_row = set()
            follows = 0
            followed = 0
            deepest = 0
            merged_lookups = 0
            before_write = {}
            labels = [0] * width
            labeled = [0] * width
            bins = [0] * width
            overflow = [0] * width
            last_merge_x = -3
            keys = filtered[r]

            def lookup(stored):
                # follow labels merged away on this row to the label that their merges lead to
                value = self.table[stored]
                depth = 0
                while value in merged_row and not self.one_level:
                    value = self.table[value]
                    depth += 1
                return value, depth

            for x in range(width):
                # count the follow steps of the column that enters the window as AR
                column = x + 1
                if r > 0 and column < width and previous_labeled[column]:
                    stored = previous_labels[column]
                    # count the lookups whose table entry, without the follows' write-backs,
                    # names a label merged away on this row
                    if before_write.get(stored, self.table[stored]) in merged_row:
                        merged_lookups += 1
                    value, depth = lookup(stored)
                    follows += depth
                    deepest = max(deepest, depth)
                    # write the label found back into the stored label's entry, as the
                    # hardware does after a follow, so later columns of s need no step
                    if depth:
                        before_write.setdefault(stored, self.table[stored])
                        self.table[stored] = value
                        followed += 1

                key = keys[x]
                if not key >> 12 & 1:
                    continue
                disparity = key & 0xFFF
                bin_value = disparity >> shift
                bins[x] = bin_value

                candidates = []
                left_label = None
                if x > 0 and labeled[x - 1] and bins[x - 1] == bin_value:
                    left_label = labels[x - 1]
                    candidates.append(left_label)
                above = [None, None, None]
                if r > 0:
                    for index, column in enumerate((x - 1, x, x + 1)):
                        if (0 <= column < width and previous_labeled[column]
                                and previous_bins[column] == bin_value):
                            stored = previous_labels[column]
                            if stored not in self.table_written:
                                note("unwritten_read", r, x, "table %d" % stored)
                            above[index] = lookup(stored)[0]
                            candidates.append(above[index])
                candidates = priority_candidates(left_label, above)
                distinct = sorted(set(candidates))

                for label in distinct:
                    if label not in live:
                        note("stale_label", r, x, "label %d" % label)

                if not distinct:
                    if next_new >= len(snapshot):
                        overflow[x] = 1
                        overflow_count += 1
                        continue
                    label = snapshot[next_new]
                    next_new += 1
                    free.discard(label)
                    live.add(label)
                    self.table[label] = label
                    self.table_written.add(label)
                    self.entries[label] = [1, x, x, r, r, disparity]
                else:
                    label = distinct[0]
                    check_touch(label, r, x)
                    # keep the smallest and merge the largest when the lookup gives three
                    if len(distinct) > 2:
                        note("three_labels", r, x, str(distinct))
                    if len(distinct) >= 2:
                        merged = distinct[-1]
                        check_touch(merged, r, x)
                        if merged not in live:
                            note("merge_dead", r, x, "%d into %d" % (merged, label))
                        if x - last_merge_x < 2:
                            note("adjacent_merges", r, x, "")
                        last_merge_x = x
                        self.table[merged] = label
                        self.table_written.add(merged)
                        before_write.pop(merged, None)
                        kept_entry = self.entries.setdefault(label, [0, 4095, 0, 4095, 0, 0])
                        merged_entry = self.entries.setdefault(merged, [0, 4095, 0, 4095, 0, 0])
                        kept_entry[0] = (kept_entry[0] + merged_entry[0]) & COUNT_MASK
                        kept_entry[1] = min(kept_entry[1], merged_entry[1])
                        kept_entry[2] = max(kept_entry[2], merged_entry[2])
                        kept_entry[3] = min(kept_entry[3], merged_entry[3])
                        kept_entry[4] = max(kept_entry[4], merged_entry[4])
                        kept_entry[5] = (kept_entry[5] + merged_entry[5]) & SUM_MASK
                        merges.append((merged, label))
                        merged_row.add(merged)
                        release.setdefault(r, set()).add(merged)
                        live.discard(merged)
                        records.append((merged, label, r))
                    entry = self.entries.setdefault(label, [0, 4095, 0, 4095, 0, 0])
                    entry[0] = (entry[0] + 1) & COUNT_MASK
                    entry[1] = min(entry[1], x)
                    entry[2] = max(entry[2], x)
                    entry[3] = min(entry[3], r)
                    entry[4] = max(entry[4], r)
                    entry[5] = (entry[5] + disparity) & SUM_MASK

                seen.add(label)
                labels[x] = label
                labeled[x] = 1

            if len(merges) > labels_all - 1:
                note("merge_bound", r, -1, "%d merges" % len(merges))

            # resolve the row's merges
            for merged, kept in reversed(merges):
                self.table[merged] = self.table[kept]

            # close regions
            if r == height - 1:
                closed = sorted(live)
            else:
                closed = sorted(live - seen)
            descriptors = []
            for label in closed:
                entry = self.entries.setdefault(label, [0, 4095, 0, 4095, 0, 0])
                descriptors.append((label, list(entry)))
                live.discard(label)
            release.setdefault(r, set()).update(closed)
            closed_last = set(closed)

            rows_out.append((labels, labeled, overflow, descriptors, len(merges)))
            row_stats.append({"merges": len(merges), "closings": len(closed),
                              "new_labels": next_new, "live": len(live),
                              "follows": follows, "followed": followed,
                              "deepest": deepest, "merged_lookups": merged_lookups})
            if on_row is not None:
                on_row(r, merges, descriptors)

            previous_labels = labels
            previous_labeled = labeled
            previous_bins = bins

        return {
            "rows": rows_out,
            "records": records,
            "overflow": overflow_count,
            "anomalies": anomalies,
            "anomaly_log": anomaly_log,
            "row_stats": row_stats,
        }


# Output formats

def pixel_word(key, uniqueness_failed, lr_failed, overflow, label, labeled):
    valid = key >> 12 & 1
    word = key & 0x1FFF
    word |= uniqueness_failed << 13 | lr_failed << 14 | overflow << 15
    if valid and labeled and not overflow:
        word |= (label & 0x3FF) << 16
    return word


def on_border(entry, width, height):
    _, x_min, x_max, y_min, y_max, _ = entry
    return x_min == 0 or x_max == width - 1 or y_min == 0 or y_max == height - 1


def descriptor_word(label, entry, speckle_size, frame, width, height):
    count, x_min, x_max, y_min, y_max, total = entry
    # a region cut by the frame border is never a speckle, whatever its count
    speckle = count < speckle_size and not on_border(entry, width, height)
    word = label & 0x3FF
    word |= (count & COUNT_MASK) << 10
    word |= (x_min & 0xFFF) << 33
    word |= (x_max & 0xFFF) << 45
    word |= (y_min & 0xFFF) << 57
    word |= (y_max & 0xFFF) << 69
    word |= (total & SUM_MASK) << 81
    word |= (1 if speckle else 0) << 116
    word |= (frame & 0x1FF) << 117
    return word


RECORDS_PER_BEAT = 4


def record_word(pairs, row, frame):
    """Merge-record beat of one to four (merged, kept) pairs of one row, in merge order."""
    if not 1 <= len(pairs) <= RECORDS_PER_BEAT:
        raise ValueError("a record beat holds 1 to 4 records, not %d" % len(pairs))
    word = 0
    for slot, (merged, kept) in enumerate(pairs):
        word |= ((merged & 0x3FF) | (kept & 0x3FF) << 10) << (20 * slot)
    word |= (row & 0xFFF) << 80
    word |= len(pairs) << 92
    word |= (frame & 0xFFFF) << 96
    word |= 1 << 126
    return word


def record_beats(merges, row, frame):
    """Packs a row's merges four to a beat, the last beat taking the rest."""
    return [record_word(merges[start:start + RECORDS_PER_BEAT], row, frame)
            for start in range(0, len(merges), RECORDS_PER_BEAT)]


def trailer_word(header, errors, overflow, descriptors, records):
    word = header.frame & 0xFFFF
    word |= min(errors, ERROR_MAX) << 16
    word |= (overflow & COUNT_MASK) << 32
    word |= (header.height & 0xFFF) << 55
    word |= (header.width & 0xFFF) << 67
    word |= (descriptors & COUNT_MASK) << 79
    word |= (records & COUNT_MASK) << 102
    word |= 2 << 126
    return word


def decode_descriptor(word):
    return {
        "kind": word >> 126,
        "label": word & 0x3FF,
        "count": (word >> 10) & COUNT_MASK,
        "x_min": (word >> 33) & 0xFFF,
        "x_max": (word >> 45) & 0xFFF,
        "y_min": (word >> 57) & 0xFFF,
        "y_max": (word >> 69) & 0xFFF,
        "sum": (word >> 81) & SUM_MASK,
        "speckle": (word >> 116) & 1,
        "frame": (word >> 117) & 0x1FF,
    }


RECORD_USED_BITS = (1 << 95) - 1 | 0xFFFF << 96 | 3 << 126


def decode_record(word):
    count = (word >> 92) & 7
    pairs = []
    for slot in range(min(count, RECORDS_PER_BEAT)):
        record = (word >> (20 * slot)) & 0xFFFFF
        pairs.append((record & 0x3FF, record >> 10))
    slots = sum(0xFFFFF << (20 * slot) for slot in range(len(pairs)))
    stray = word & ~RECORD_USED_BITS | word & ((1 << 80) - 1) & ~slots
    return {
        "kind": word >> 126,
        "count": count,
        "records": pairs,
        "row": (word >> 80) & 0xFFF,
        "frame": (word >> 96) & 0xFFFF,
        "well_formed": 1 <= count <= RECORDS_PER_BEAT and not stray,
    }


# Whole model

@dataclass
class FrameResult:
    header: Header
    raw: list
    filtered: list
    labels: dict
    errors: int
    error_log: list
    pixel_beats: list = field(default_factory=list)
    desc_beats: list = field(default_factory=list)


@dataclass
class ModelResult:
    frames: list
    pixel_beats: list
    desc_beats: list
    trailing_errors: int


def split_inputs(left_beats, right_beats, resets):
    """Frames of each stretch of the streams, cut where a pixel reset falls."""
    stretches = []
    left_from = 0
    right_from = 0
    for left_at, right_at in resets:
        parser = StreamParser(left_beats[left_from:left_at], right_beats[right_from:right_at],
                              abandon=True)
        stretches.append(parser.frames())
        left_from = left_at
        right_from = right_at
    stretches.append(StreamParser(left_beats[left_from:], right_beats[right_from:]).frames())
    return stretches


def run(left_beats, right_beats, live_regions=LIVE_REGIONS_DEFAULT, one_level=False, resets=()):
    frames = []
    all_pixels = []
    all_desc = []
    trailing_errors = 0
    for inputs, trailing_errors in split_inputs(left_beats, right_beats, resets):
        # a reset clears the record of written table entries
        labeler = Labeler(live_regions, one_level)
        run_frames(inputs, labeler, frames, all_pixels, all_desc)
    return ModelResult(frames, all_pixels, all_desc, trailing_errors)


def run_frames(inputs, labeler, frames, all_pixels, all_desc):
    for frame_input in inputs:
        header = frame_input.header
        raw = [raw_line(left, right, header)
               for left, right in zip(frame_input.left_lines, frame_input.right_lines)]
        raw_keys = [[pixel.key for pixel in line] for line in raw]
        filtered = filter_frame(raw_keys, header.bypass)

        desc_beats = []

        def on_row(r, merges, descriptors):
            for word in record_beats(merges, r, header.frame):
                desc_beats.append((0, word))
            for label, entry in descriptors:
                desc_beats.append((0, descriptor_word(label, entry, header.speckle,
                                                      header.frame, header.width,
                                                      header.height)))

        labels = labeler.frame(header, filtered, on_row)

        descriptor_count = sum(len(row[3]) for row in labels["rows"])
        desc_beats.append((1, trailer_word(header, frame_input.errors, labels["overflow"],
                                           descriptor_count, len(labels["records"]))))

        pixel_beats = []
        for r in range(header.height):
            row_labels, row_labeled, row_overflow = labels["rows"][r][:3]
            for x in range(header.width):
                pixel = raw[r][x]
                word = pixel_word(filtered[r][x], pixel.uniqueness_failed, pixel.lr_failed,
                                  row_overflow[x], row_labels[x], row_labeled[x])
                first = 1 if r == 0 and x == 0 else 0
                last = 1 if x == header.width - 1 else 0
                pixel_beats.append((first, last, word))

        result = FrameResult(header, raw, filtered, labels, frame_input.errors,
                             frame_input.error_log, pixel_beats, desc_beats)
        frames.append(result)
        all_pixels.extend(pixel_beats)
        all_desc.extend(desc_beats)


# Flood-fill ground truth and probe

def flood_fill(frame):
    """Returns the 8-connected components by bins of the labeled pixels."""
    header = frame.header
    width = header.width
    height = header.height
    shift = header.bin_width
    member = {}
    for r in range(height):
        overflow = frame.labels["rows"][r][2]
        for x in range(width):
            key = frame.filtered[r][x]
            if key >> 12 & 1 and not overflow[x]:
                member[(r, x)] = (key & 0xFFF) >> shift
    component = {}
    regions = []
    for start in sorted(member):
        if start in component:
            continue
        index = len(regions)
        pixels = []
        stack = [start]
        component[start] = index
        while stack:
            r, x = stack.pop()
            pixels.append((r, x))
            for dr in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    neighbor = (r + dr, x + dx)
                    if (neighbor in member and neighbor not in component
                            and member[neighbor] == member[(r, x)]):
                        component[neighbor] = index
                        stack.append(neighbor)
        regions.append(pixels)
    return regions, component


def region_stats(pixels, filtered):
    count = len(pixels)
    rows = [p[0] for p in pixels]
    columns = [p[1] for p in pixels]
    total = sum(filtered[r][x] & 0xFFF for r, x in pixels)
    return [count, min(columns), max(columns), min(rows), max(rows), total]


def label_events(desc_beats):
    """Gathers the merge records and descriptors of a frame by label, in row order.

    A label's events are the records that merge it away and its descriptors.
    Each allocation of a label ends with exactly one of them, and a new
    allocation starts at least two rows after the old one ended, so sorting
    by row alone gives the same list whatever order the beats arrived in.
    """
    events = {}
    index = 0
    for _, word in desc_beats:
        kind = word >> 126
        if kind == 1:
            beat = decode_record(word)
            for merged, kept in beat["records"]:
                events.setdefault(merged, []).append((beat["row"], index, None, kept))
                index += 1
        elif kind == 0:
            descriptor = decode_descriptor(word)
            events.setdefault(descriptor["label"], []).append(
                (descriptor["y_max"], index, descriptor, None))
            index += 1
    for label in events:
        events[label].sort(key=lambda event: event[0])
    return events


def region_event(events, label, row):
    """Follows a label seen on a row to the descriptor of its region.

    The label belongs to the allocation that the first event of the label
    with a row of ``row`` or later ends. A record leads on to its kept label
    at the record's row, which names the allocation of the kept label that
    was live then. Returns the descriptor's event, or None.
    """
    def first(label, row):
        for event in events.get(label, []):
            if event[0] >= row:
                return event
        return None

    event = first(label, row)
    steps = 0
    while event is not None and event[2] is None and steps < 4096:
        event = first(event[3], event[0])
        steps += 1
    if event is None or event[2] is None:
        return None
    return event


def consumer_groups(frame):
    """Maps every labeled pixel to a descriptor from the output streams alone.

    Groups are keyed by the descriptor's place in the stream. A pixel that
    reaches no descriptor is left out of every group.
    """
    events = label_events(frame.desc_beats)
    width = frame.header.width
    groups = {}
    group_descriptor = {}
    for index, (_, _, word) in enumerate(frame.pixel_beats):
        if not (word >> 12 & 1) or word >> 15 & 1:
            continue
        row, column = divmod(index, width)
        event = region_event(events, word >> 16 & 0x3FF, row)
        if event is None:
            continue
        groups.setdefault(event[1], []).append((row, column))
        group_descriptor[event[1]] = [event[2]]
    return groups, group_descriptor


def probe_frame(frame, out=None, limit=None):
    """Compares the consumer's regions with flood fill; returns the differences."""
    regions, _ = flood_fill(frame)
    groups, group_descriptor = consumer_groups(frame)
    differences = []

    pixel_group = {}
    for group, members in groups.items():
        for pixel in members:
            pixel_group[pixel] = group

    for index, pixels in enumerate(regions):
        truth = region_stats(pixels, frame.filtered)
        owners = sorted({pixel_group.get(p, -1) for p in pixels})
        text = None
        if owners[0] < 0:
            text = "%d pixels reach no descriptor" % sum(p not in pixel_group for p in pixels)
        elif len(owners) != 1:
            text = "split over %d descriptors" % len(owners)
        else:
            group = owners[0]
            descriptors = group_descriptor.get(group, [])
            if len(groups[group]) != len(pixels):
                text = "label group holds %d pixels" % len(groups[group])
            elif len(descriptors) != 1:
                text = "%d descriptors" % len(descriptors)
            else:
                found = descriptors[0]
                fields = [found["count"], found["x_min"], found["x_max"], found["y_min"],
                          found["y_max"], found["sum"]]
                if fields != truth:
                    text = "descriptor %d gives %s" % (found["label"], fields)
        if text is not None:
            differences.append((index, truth, text))

    # every descriptor must be the region of some pixel, so a repeated one shows
    reached = set(groups)
    for events in label_events(frame.desc_beats).values():
        for row, index, descriptor, _ in events:
            if descriptor is not None and index not in reached:
                differences.append((-1, [descriptor["count"], descriptor["x_min"],
                                         descriptor["x_max"], descriptor["y_min"], row,
                                         descriptor["sum"]],
                                    "descriptor of label %d reached by no pixel"
                                    % descriptor["label"]))

    if out is not None:
        shown = differences if limit is None else differences[:limit]
        for index, truth, text in shown:
            out.write("  frame %04x region %d count %d x %d..%d y %d..%d sum %d: %s\n"
                      % (frame.header.frame, index, truth[0], truth[1], truth[2], truth[3],
                         truth[4], truth[5], text))
        if limit is not None and len(differences) > limit:
            out.write("  ... %d more\n" % (len(differences) - limit))
    return regions, differences


def uncovered_pixels(frame):
    """Counts the labeled pixels that the testbench's consumer cannot place.

    The consumer follows each pixel's label to a descriptor as region_event
    does, and checks that the pixel lies in that descriptor's box.
    """
    events = label_events(frame.desc_beats)
    width = frame.header.width
    missed = 0
    for index, (_, _, word) in enumerate(frame.pixel_beats):
        if not (word >> 12 & 1) or word >> 15 & 1:
            continue
        row, column = divmod(index, width)
        event = region_event(events, word >> 16 & 0x3FF, row)
        if event is None:
            missed += 1
            continue
        box = event[2]
        if not (box["x_min"] <= column <= box["x_max"] and box["y_min"] <= row <= box["y_max"]):
            missed += 1
    return missed


def summary(result, out):
    for frame in result.frames:
        header = frame.header
        stats = frame.labels["row_stats"]
        regions, differences = probe_frame(frame)
        out.write("frame %04x: %dx%d, errors %d, overflow %d, records %d, "
                  "max merges/row %d, max closings/row %d, regions %d, differing %d\n"
                  % (header.frame, header.width, header.height, frame.errors,
                     frame.labels["overflow"], len(frame.labels["records"]),
                     max(s["merges"] for s in stats), max(s["closings"] for s in stats),
                     len(regions), len(differences)))
        for text in frame.error_log:
            out.write("  error: %s\n" % text)
        for name, count in frame.labels["anomalies"].items():
            if count:
                out.write("  %s: %d\n" % (ANOMALY_NAMES[name], count))
        for name, r, x, text in frame.labels["anomaly_log"]:
            if name in UNDETERMINED_EVENTS:
                out.write("  row %d column %d: %s %s\n" % (r, x, ANOMALY_NAMES[name], text))


# Case files

def read_case(directory):
    left = []
    with open(directory + "/left.txt") as handle:
        for line in handle:
            user, last, data = line.split()
            left.append((int(user, 16), int(last, 16), int(data, 16)))
    right = []
    with open(directory + "/right.txt") as handle:
        for line in handle:
            last, data = line.split()
            right.append((int(last, 16), int(data, 16)))
    meta = {}
    with open(directory + "/meta.txt") as handle:
        for line in handle:
            key, value = line.split()
            meta[key] = value
    live_regions = int(meta.get("live_regions", LIVE_REGIONS_DEFAULT))
    resets = []
    while "reset_left_%d" % len(resets) in meta:
        resets.append((int(meta["reset_left_%d" % len(resets)]),
                       int(meta["reset_right_%d" % len(resets)])))
    return left, right, live_regions, resets


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case and probe its regions")
    parser.add_argument("case", help="case directory (tests/cases/NAME)")
    parser.add_argument("--limit", type=int, help="differences shown per frame (all by default)")
    args = parser.parse_args()

    left, right, live_regions, resets = read_case(args.case)
    print("running the model on %s (LIVE_REGIONS %d)" % (args.case, live_regions), flush=True)
    result = run(left, right, live_regions, resets=resets)
    summary(result, sys.stdout)
    total = 0
    regions_total = 0
    for frame in result.frames:
        print("probe of frame %04x against flood fill" % frame.header.frame)
        regions, differences = probe_frame(frame, sys.stdout, args.limit)
        total += len(differences)
        regions_total += len(regions)
    print("%d of %d regions differ from flood fill" % (total, regions_total))


if __name__ == "__main__":
    main()
