# Lookup probe on random fields

import argparse
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dru_model as model
import gen_cases

# field name: 8.4 values drawn with equal weight, bin width, first seed
FIELDS = {
    "two_bins": ((gen_cases.LOW, gen_cases.HIGH), 2, 1000),
    "eight_bins": (tuple(range(8)), 0, 2000),
}


def field_case(values, bin_width, seed, width, height):
    rng = random.Random(seed)
    image = [[rng.choice(values) for _ in range(width)] for _ in range(height)]
    case = gen_cases.Case("probe")
    header = gen_cases.directed_header(seed & 0xFFFF, width, height, bin_width=bin_width)
    case.image_frame(header, image, "random field, seed %d" % seed)
    return case


def overflow_job(job):
    name, seed, live_regions, width, height = job
    if name == "workload":
        case = gen_cases.workload_case()
    else:
        values, bin_width, _ = FIELDS[name]
        case = field_case(values, bin_width, seed, width, height)
    result = model.run(case.left, case.right, live_regions)
    overflow = sum(frame.labels["overflow"] for frame in result.frames)
    valid = sum(key >> 12 & 1 for frame in result.frames for row in frame.filtered for key in row)
    return name, live_regions, len(result.frames), overflow, valid


def overflow_table(args):
    contents = ["workload"] + args.fields
    jobs = []
    for live_regions in args.live_regions:
        jobs.append(("workload", 0, live_regions, 0, 0))
        for name in args.fields:
            first_seed = FIELDS[name][2]
            for seed in range(first_seed, first_seed + args.frames):
                jobs.append((name, seed, live_regions, args.width, args.height))
    print("label overflow: %d model runs on %d processes" % (len(jobs), args.jobs), flush=True)

    # add up the frames of each content and pool size
    totals = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for name, live_regions, frames, overflow, valid in pool.imap_unordered(overflow_job,
                                                                              jobs):
            entry = totals.setdefault((name, live_regions), [0, 0, 0])
            entry[0] += frames
            entry[1] += overflow
            entry[2] += valid
            print("  %s at LIVE_REGIONS %d: %d frames done" % (name, live_regions, entry[0]),
                  flush=True)

    heading = "%-12s %7s %13s" % ("content", "frames", "valid pixels")
    for live_regions in args.live_regions:
        heading += " %22s" % ("overflow at %d" % live_regions)
    print(heading)
    for name in contents:
        frames, _, valid = totals[(name, args.live_regions[0])]
        line = "%-12s %7d %13d" % (name, frames, valid)
        for live_regions in args.live_regions:
            overflow = totals[(name, live_regions)][1]
            line += " %13d (%5.1f%%)" % (overflow, 100.0 * overflow / valid)
        print(line, flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Probe the labeler against flood fill on random fields and count the "
        "lookup's follow steps",
        epilog="The label-overflow table at LIVE_REGIONS 512 and 1,024 comes from "
        "'python3 model/probe_fields.py --overflow --jobs 4', which runs in a few minutes.")
    parser.add_argument("--fields", nargs="*", default=sorted(FIELDS), choices=sorted(FIELDS))
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--width", type=int, default=3840)
    parser.add_argument("--height", type=int, default=32)
    parser.add_argument("--one-level", action="store_true",
                        help="use the one-level lookup of the earlier revision")
    parser.add_argument("--overflow", action="store_true",
                        help="tabulate the label-overflow pixels of the workload and the fields")
    parser.add_argument("--live-regions", type=int, nargs="+", default=[512, 1024])
    parser.add_argument("--jobs", type=int, default=1, help="model processes")
    args = parser.parse_args()
    if args.overflow:
        overflow_table(args)
        return

    failed = False
    for name in args.fields:
        values, bin_width, first_seed = FIELDS[name]
        seeds = list(range(first_seed, first_seed + args.frames))
        print("%s: %d frames of %d x %d, bin width %d, seeds %d to %d%s"
              % (name, args.frames, args.width, args.height, bin_width, seeds[0], seeds[-1],
                 ", one-level lookup" if args.one_level else ""), flush=True)
        regions_total = 0
        differing_total = 0
        overflow_total = 0
        row_follows = []
        row_followed = []
        row_merges = []
        deepest = 0
        for seed in seeds:
            start = time.time()
            case = field_case(values, bin_width, seed, args.width, args.height)
            result = model.run(case.left, case.right, one_level=args.one_level)
            frame = result.frames[0]
            regions, differences = model.probe_frame(frame)
            stats = frame.labels["row_stats"][1:]
            follows = [row["follows"] for row in stats]
            row_follows.extend(follows)
            row_followed.extend(row["followed"] for row in stats)
            row_merges.extend(row["merges"] for row in stats)
            deepest = max([deepest] + [row["deepest"] for row in stats])
            regions_total += len(regions)
            differing_total += len(differences)
            overflow_total += frame.labels["overflow"]
            print("  seed %d: regions %d, differing %d, overflow %d, follows a row mean %.1f "
                  "max %d, deepest %d, %.1f s"
                  % (seed, len(regions), len(differences), frame.labels["overflow"],
                     sum(follows) / len(follows), max(follows),
                     max(row["deepest"] for row in stats), time.time() - start), flush=True)

        mean = sum(row_follows) / len(row_follows)
        print("%s total: regions %d, differing %d, overflow pixels %d, merges a row mean %.1f "
              "max %d" % (name, regions_total, differing_total, overflow_total,
                          sum(row_merges) / len(row_merges), max(row_merges)))
        print("%s follows a row (rows 1 to %d): mean %.2f, max %d, deepest chain %d"
              % (name, args.height - 1, mean, max(row_follows), deepest), flush=True)
        print("%s lookups that followed a row, each ending in a table write: mean %.2f, max %d"
              % (name, sum(row_followed) / len(row_followed), max(row_followed)), flush=True)
        # a step takes three cycles (read, lane select, check), the table write one
        pauses = [3 * steps + writes for steps, writes in zip(row_follows, row_followed)]
        print("%s pause cycles a row, three a step and one a table write: mean %.2f, max %d"
              % (name, sum(pauses) / len(pauses), max(pauses)), flush=True)
        if differing_total and not args.one_level:
            failed = True

    if failed:
        print("PROBE FAIL: regions differ from flood fill")
        sys.exit(1)
    print("PROBE PASS" if not args.one_level else "probe done (one-level lookup)")


if __name__ == "__main__":
    main()
