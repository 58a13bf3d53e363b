# Pairing probes: sequences at the limits of the count of discarded frames, outside tests/cases

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dru_model as model
import gen_cases

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FIRST = 0x3c3
RESET_FIRST = 0x4c0
STRAY = gen_cases.STRAY_WORD
FRAME_BEATS = gen_cases.PAIR_WIDTH * gen_cases.PAIR_HEIGHT


class OwnTagOpenParser(model.StreamParser):
    """The stream parser without the rule that a start with the accepted frame's tag is its own.

    A run of rejected headers over 64 frames long sends right views with the tag of the frame
    after the run, where that rule misfires. Every frame's own start comes after its header in
    these runs, so the rule can be left out.
    """

    def drop_owner(self, word, header, first, counts):
        return self.first_drop(word, first, counts)


def outcome(frames):
    text = []
    for frame in frames:
        disparity = gen_cases.pair_disparity(frame.header.frame)
        failed = [pixel.lr_failed for line in frame.raw for pixel in line[disparity + 1:]]
        view = "own view" if not any(failed) else "no right pixel" if all(failed) else "part"
        text.append("%04x %s, %s"
                    % (frame.header.frame, gen_cases.error_count(frame.errors), view))
    return "; ".join(text)


def taken_views(case, parser_class=model.StreamParser, left_at=0, right_at=0):
    """What the frames take from the given beats on, and how many right beats are left over.

    The model refuses a case with right beats left over, so this parses the streams as up to a
    pixel reset.
    """
    parser = parser_class(case.left[left_at:], case.right[right_at:], abandon=True)
    frames, _ = parser.frames()
    groups = []
    for frame in frames:
        number = frame.header.frame
        words = [word for line in frame.right_lines for word in line if word is not None]
        if not words:
            kind = "no right pixel"
        elif all(model.tag_distance(word, number) == 0 for word in words):
            kind = "a view with their tag"
        else:
            kind = "a view with another tag"
        if groups and groups[-1][2] == kind and groups[-1][1] + 1 == number:
            groups[-1][1] = number
        else:
            groups.append([number, number, kind])
    left_over = len(case.right) - right_at - parser.right_index
    text = ["%04x to %04x take %s" % tuple(group) if group[0] != group[1]
            else "%04x takes %s" % (group[0], group[2]) for group in groups]
    if left_over:
        text.append("%d right beats left over, so a view with their tag is that of the frame "
                    "%d before" % (left_over, left_over // FRAME_BEATS))
    else:
        text.append("no right beat left over")
    return "; ".join(text)


# Probes on the bench

def overcount2(row):
    """Stray header beats between two frames, the second with a fast right source.

    The release 1.7 unit counted each stray as a frame, two too many, and dropped the start of
    the frame after them.
    """
    name = "weak_overcount2_row" if row else "weak_overcount2"
    case = gen_cases.Case(name)
    gen_cases.pair_frame(case, FIRST, "well formed")
    middle = (1, 1, STRAY) if row else (0, 0, STRAY)
    case.left += [(1, 1, STRAY), middle, (1, 1, STRAY)]
    case.fast_starts.append(1)
    gen_cases.pair_followers(case, FIRST + 1)
    if row:
        shows = "three stray beats with tuser and tlast in a row, the second passed over as the "
        shows += "first one's beat 1,"
    else:
        shows = "a stray beat with tuser and tlast, a stray pixel and another such beat"
    shows += (" bring no discarded line, so they count nothing, and %04x takes its own start, "
              "which arrives while the parser runs" % (FIRST + 1))
    return case, shows, ""


def junk_line():
    """A stray beat with tuser and tlast and a line of pixel beats of no frame between two frames.

    The line closes the count that the stray beat opened, so the design counts the next frame
    before its header and drops its start, which arrives while the parser runs.
    """
    case = gen_cases.Case("weak_junk_line")
    gen_cases.pair_frame(case, FIRST, "well formed")
    case.left.append((1, 1, STRAY))
    case.left_line([STRAY] * gen_cases.PAIR_WIDTH)
    case.fast_starts.append(1)
    gen_cases.pair_followers(case, FIRST + 1)
    shows = ("a stray beat with tuser and tlast and a line of %d pixel beats of no frame count "
             "%04x before its header, so the design drops its start, which arrives while the "
             "parser runs" % (gen_cases.PAIR_WIDTH, FIRST + 1))
    return case, shows, ""


def reset_run5():
    case = gen_cases.Case("weak_reset_run5")
    gen_cases.pair_frame(case, RESET_FIRST, "well formed")
    case.reset()
    gen_cases.beat0_lost_frames(case, RESET_FIRST + 1, 5)
    gen_cases.pair_followers(case, RESET_FIRST + 6)
    shows = ("after a pixel reset, five headers without beat 0 before any number is known drop "
             "no start, and the first one's start holds the right input through the run")
    return case, shows, " +reset=pix_running"


def same_lag():
    case = gen_cases.Case("weak_same_lag")
    gen_cases.pair_frame(case, FIRST, "well formed")
    header = gen_cases.pair_header(FIRST + 1)
    case.header(header, beats=1)
    case.lines(*gen_cases.pair_lines(header))
    header = gen_cases.pair_header(FIRST + 2)
    case.header(header, beat0=False)
    case.lines(*gen_cases.pair_lines(header))
    case.fast_starts.append(1)
    gen_cases.pair_followers(case, FIRST + 3)
    shows = ("frame %04x loses beat 1 and %04x beat 0: the first pixel rejects %04x's beat 0 and "
             "its first line counts it, and %04x's lone beat 1 opens a count of its own, so the "
             "count keeps pace" % (FIRST + 1, FIRST + 2, FIRST + 1, FIRST + 2))
    return case, shows, ""


# Outcomes in the model only

def reset_run33():
    case = gen_cases.Case("reset_run33")
    gen_cases.pair_frame(case, RESET_FIRST, "")
    case.reset()
    gen_cases.beat0_lost_frames(case, RESET_FIRST + 1, 33)
    for number in range(RESET_FIRST + 34, RESET_FIRST + 74):
        gen_cases.pair_frame(case, number, "")
    return taken_views(case, left_at=case.resets[0][0], right_at=case.resets[0][1])


def lost_left(lost, followers=3):
    """A run of 2k + 7 headers without beat 0 in which every other left frame is lost whole.

    The right source sends every frame's view, so the count falls a frame behind the tags for
    each lost left frame.
    """
    case = gen_cases.Case("weak_lost_left_%d" % lost)
    gen_cases.pair_frame(case, FIRST, "well formed")
    count = 2 * lost + 7
    for index, number in enumerate(range(FIRST + 1, FIRST + 1 + count)):
        header = gen_cases.pair_header(number)
        left_lines, right_lines = gen_cases.pair_lines(header)
        if index % 2 and index < 2 * lost:
            case.right_view(header, right_lines)
            continue
        case.header(header, beat0=False)
        case.lines(left_lines, right_lines)
    for number in range(FIRST + 1 + count, FIRST + 1 + count + followers):
        gen_cases.pair_frame(case, number, "well formed")
    shows = ("%d frames without header beat 0, %d of them lost whole on the left, so the count "
             "falls behind the tags and the next header discards the held views" % (count, lost))
    return case, shows, ""


def main():
    parser = argparse.ArgumentParser(description="Write the pairing probes into DIR and print "
                                     "what each shows and what the model predicts")
    parser.add_argument("out", metavar="DIR")
    args = parser.parse_args()
    cases_dir = os.path.realpath(CASES_DIR)
    if os.path.commonpath([os.path.realpath(args.out), cases_dir]) == cases_dir:
        parser.error("the probes are no sign-off cases, so DIR may not lie in tests/cases")

    for case, shows, plusargs in (overcount2(False), overcount2(True), junk_line(), reset_run5(),
                                  lost_left(1), same_lag()):
        print("writing %s" % case.name, flush=True)
        result = gen_cases.write_case(case, args.out, model.LIVE_REGIONS_DEFAULT)
        print("  shows: %s" % shows)
        print("  model: %s" % outcome(result.frames))
        print("  run:   +cases_dir=%s +case=%s%s" % (args.out, case.name, plusargs), flush=True)

    print("model only: 33 headers without beat 0 after a pixel reset, then 40 frames", flush=True)
    print("  model: %s" % reset_run33(), flush=True)
    for lost in (31, 32):
        case, _, _ = lost_left(lost, 40)
        print("model only: %d frames without header beat 0, %d of them lost whole on the left, "
              "then 40 frames, with the model's own-tag rule left out" % (2 * lost + 7, lost),
              flush=True)
        print("  model: %s" % taken_views(case, OwnTagOpenParser), flush=True)


if __name__ == "__main__":
    main()
