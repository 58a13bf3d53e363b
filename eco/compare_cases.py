#!/usr/bin/env python3
# Case set comparison for the border speckle change

import argparse
import os
import re
import sys

CASE_FILES = ("left.txt", "right.txt", "pix.txt", "desc.txt", "meta.txt")
LINE_FORMATS = {
    "left.txt": re.compile(r"^[01] [01] [0-9a-f]{16}$"),
    "right.txt": re.compile(r"^[01] [0-9a-f]{4}$"),
    "pix.txt": re.compile(r"^[01] [01] [0-9a-f]{8}$"),
    "desc.txt": re.compile(r"^[01] [0-9a-f]{32}$"),
    "meta.txt": re.compile(r"^[a-z0-9_]+ [0-9]+$"),
}
SPECKLE_BIT = 1 << 116
BORDERS = ("left", "right", "top", "bottom")
BEAT = re.compile(r"\b([01]) ([0-9a-f]{32})\b")
INDEXED = re.compile(r"m_desc beat (\d+) of kind 0 ")


class Mismatch(Exception):
    pass


def read_lines(path, name):
    if not os.path.isfile(path):
        raise Mismatch("missing file %s" % path)
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not LINE_FORMATS[name].match(line):
            raise Mismatch("%s line %d is not parsed: %r" % (path, number, line[:60]))
    return lines


def header_frames(left_lines):
    """Frames that the header rules open in left.txt, as (W, H, S, frame number).

    The rules are those the testbench applies: a header is a tuser beat without tlast
    followed by a tuser beat with tlast, and its W must be even and 16 to 3,840 and its H 2
    to 2,160. A frame then takes H lines of pixel beats, each ending with tlast.
    """
    frames = []
    state = "idle"
    beat0 = 0
    lines = 0
    for line in left_lines:
        user, last, word = line.split()
        user = user == "1"
        last = last == "1"
        word = int(word, 16)
        if state == "idle":
            if user and not last:
                beat0 = word
                state = "beat1"
        elif state == "beat1":
            if user and last:
                width = beat0 & 0xFFF
                height = (beat0 >> 12) & 0xFFF
                if width % 2 == 0 and 16 <= width <= 3840 and 2 <= height <= 2160:
                    frames.append((width, height, word & 0x7FFFFF, (beat0 >> 24) & 0xFFFF))
                    lines = 0
                    state = "frame"
                else:
                    state = "idle"
            elif user:
                state = "discard"
            else:
                state = "idle"
        elif state == "discard":
            if last:
                state = "idle"
        elif not user and last:
            lines += 1
            if lines == frames[-1][1]:
                state = "idle"
    if state == "frame":
        raise Mismatch("left.txt ends inside frame %d" % (len(frames) - 1))
    return frames


def region_fields(word):
    return {
        "label": word & 0x3FF,
        "count": (word >> 10) & 0x7FFFFF,
        "x_min": (word >> 33) & 0xFFF,
        "x_max": (word >> 45) & 0xFFF,
        "y_min": (word >> 57) & 0xFFF,
        "y_max": (word >> 69) & 0xFFF,
        "speckle": (word >> 116) & 1,
    }


def borders_of(fields, width, height):
    touched = []
    if fields["x_min"] == 0:
        touched.append("left")
    if fields["x_max"] == width - 1:
        touched.append("right")
    if fields["y_min"] == 0:
        touched.append("top")
    if fields["y_max"] == height - 1:
        touched.append("bottom")
    return touched


def compare_case(name, original, regenerated):
    """Returns the changed regions of one case, each with its place and borders."""
    texts = {}
    for file_name in CASE_FILES:
        texts[file_name] = (read_lines(os.path.join(original, file_name), file_name),
                            read_lines(os.path.join(regenerated, file_name), file_name))
    for file_name in ("left.txt", "right.txt", "pix.txt", "meta.txt"):
        old, new = texts[file_name]
        if old != new:
            changed = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                           min(len(old), len(new)))
            raise Mismatch("%s: %s differs at line %d" % (name, file_name, changed + 1))

    frames = header_frames(texts["left.txt"][0])
    old_desc, new_desc = texts["desc.txt"]
    if len(old_desc) != len(new_desc):
        raise Mismatch("%s: desc.txt has %d lines, the regenerated one %d"
                       % (name, len(old_desc), len(new_desc)))

    changed = []
    frame = 0
    region_index = 0
    for number, (old_line, new_line) in enumerate(zip(old_desc, new_desc), 1):
        old_last, old_word = old_line.split()
        new_last, new_word = new_line.split()
        old_word = int(old_word, 16)
        new_word = int(new_word, 16)
        kind = old_word >> 126
        place = "%s: desc.txt line %d" % (name, number)
        if frame >= len(frames):
            raise Mismatch("%s lies after the %d frames of left.txt" % (place, len(frames)))
        width, height, speckle_size, frame_number = frames[frame]

        if old_last != new_last or (old_word ^ new_word) & ~SPECKLE_BIT:
            raise Mismatch("%s differs outside bit 116" % place)
        if kind == 2:
            if ((old_word >> 67) & 0xFFF, (old_word >> 55) & 0xFFF, old_word & 0xFFFF) != \
                    (width, height, frame_number):
                raise Mismatch("%s: trailer does not match header %d of left.txt"
                               % (place, frame))
            frame += 1
            continue
        if kind != 0:
            if old_word != new_word:
                raise Mismatch("%s: bit 116 differs on a beat of kind %d" % (place, kind))
            continue

        fields = region_fields(old_word)
        touched = borders_of(fields, width, height)
        affected = bool(touched) and fields["count"] < speckle_size
        if affected and old_word == new_word:
            raise Mismatch("%s: region of label %d with %d pixels on the %s border, S %d, "
                           "is unchanged" % (place, fields["label"], fields["count"],
                                             " and ".join(touched), speckle_size))
        if not affected and old_word != new_word:
            raise Mismatch("%s: region of label %d with %d pixels in x %d..%d y %d..%d, frame "
                           "%d x %d, S %d, changes its flag"
                           % (place, fields["label"], fields["count"], fields["x_min"],
                              fields["x_max"], fields["y_min"], fields["y_max"], width, height,
                              speckle_size))
        if affected and not (fields["speckle"] == 1 and new_word >> 116 & 1 == 0):
            raise Mismatch("%s: flag goes from %d to %d" % (place, fields["speckle"],
                                                            new_word >> 116 & 1))
        if affected:
            changed.append({"case": name, "frame": frame, "index": region_index,
                            "old": old_word, "new": new_word, "fields": fields,
                            "borders": touched})
        region_index += 1

    if frame != len(frames):
        raise Mismatch("%s: desc.txt has %d trailers, left.txt opens %d frames"
                       % (name, frame, len(frames)))
    return changed


def check_bench_log(path, changed_by_case):
    """Checks a locked-bench log against the changed regions; returns its summary line."""
    if not os.path.isfile(path):
        raise Mismatch("missing bench log %s" % path)
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    cases = None
    current = None
    verdict = None
    for line in lines:
        match = re.match(r"^dru_tb: cases (\S+),", line)
        if match:
            cases = match.group(1).split(",")
        match = re.match(r"^case (\S+): \d+ frames,", line)
        if match:
            current = match.group(1)
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
            break
    if cases is None or verdict is None:
        raise Mismatch("%s holds no case list or no verdict" % path)

    if verdict.startswith("BENCH PASS"):
        affected = [case for case in cases if changed_by_case.get(case)]
        if affected:
            raise Mismatch("%s passes, but its cases %s hold changed regions"
                           % (path, ",".join(affected)))
        return "pass, and its cases hold no changed region"

    if current is None:
        raise Mismatch("%s fails before a case was loaded: %s" % (path, verdict))
    beats = [int(word, 16) for _, word in BEAT.findall(verdict)]
    if not beats:
        raise Mismatch("%s: the failure names no beat: %s" % (path, verdict))
    candidates = changed_by_case.get(current, [])
    indexed = INDEXED.search(verdict)
    if indexed:
        candidates = [region for region in candidates if region["index"] == int(indexed.group(1))]
    got = beats[0]
    expected = beats[1] if len(beats) > 1 else None
    found = [region for region in candidates if region["new"] == got
             and (expected is None or region["old"] == expected)]
    if len(found) != 1:
        raise Mismatch("%s: the failure of case %s is not a changed region: %s"
                       % (path, current, verdict))
    region = found[0]
    fields = region["fields"]
    return ("%s frame %d region %d, label %d, %d pixels, x %d..%d y %d..%d, %s border"
            % (current, region["frame"], region["index"], fields["label"], fields["count"],
               fields["x_min"], fields["x_max"], fields["y_min"], fields["y_max"],
               " and ".join(region["borders"])))


def main():
    parser = argparse.ArgumentParser(description="Compare the original case set with the one "
                                     "regenerated under the border speckle rule")
    parser.add_argument("original", help="original tests/cases")
    parser.add_argument("regenerated", help="regenerated tests/cases")
    parser.add_argument("--bench-log", nargs="+", default=[],
                        help="logs of the locked testbench on the changed RTL, each checked "
                        "against the changed regions")
    args = parser.parse_args()

    try:
        for root in (args.original, args.regenerated):
            if not os.path.isdir(root):
                raise Mismatch("missing case folder %s" % root)
        names = sorted(name for name in os.listdir(args.original)
                       if os.path.isdir(os.path.join(args.original, name)))
        if not names:
            raise Mismatch("no case in %s" % args.original)
        added = sorted(name for name in os.listdir(args.regenerated)
                       if os.path.isdir(os.path.join(args.regenerated, name))
                       and name not in names)

        changed_by_case = {}
        print("compare_cases: %d cases of %s against %s" % (len(names), args.original,
                                                            args.regenerated), flush=True)
        print("%-20s %8s %8s %8s %8s %8s %8s" % ("case", "regions", "changed", *BORDERS))
        totals = [0, 0] + [0] * len(BORDERS)
        for name in names:
            regenerated = os.path.join(args.regenerated, name)
            if not os.path.isdir(regenerated):
                raise Mismatch("case %s is missing from %s" % (name, args.regenerated))
            changed = compare_case(name, os.path.join(args.original, name), regenerated)
            changed_by_case[name] = changed
            with open(os.path.join(args.original, name, "desc.txt"), encoding="ascii") as handle:
                regions = sum(1 for line in handle if int(line.split()[1], 16) >> 126 == 0)
            row = [regions, len(changed)] + [sum(border in region["borders"] for region in changed)
                                             for border in BORDERS]
            totals = [a + b for a, b in zip(totals, row)]
            print("%-20s %8d %8d %8d %8d %8d %8d" % (name, *row), flush=True)
        print("%-20s %8d %8d %8d %8d %8d %8d" % ("all", *totals))
        print("compare_cases: a region on two borders counts under both")
        if added:
            print("compare_cases: not in the original set, not compared: %s" % ", ".join(added))

        for path in args.bench_log:
            print("bench log %s: %s" % (path, check_bench_log(path, changed_by_case)), flush=True)
    except Mismatch as problem:
        print("compare_cases: FAIL %s" % problem)
        return 1

    print("compare_cases: PASS, %d changed regions, every one a region below S on the border, "
          "and nothing else differs" % totals[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
