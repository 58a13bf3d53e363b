#!/usr/bin/env python3
# Line budget on the directed worst rows

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

LIMIT = 5140
FIGURE = re.compile(r"^FIGURE line_slot_(\S+) (\d+)$")
WORST = re.compile(r"^worst line slot (\d+) cycles$")
TRAILER = re.compile(r"^\[\d+\] frame \d+: trailer, \d+ errors, (\d+) overflow pixels")


def fail(text):
    print(f"check-line-budget: FAIL {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--builder", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg for every run, such as +cases_dir=DIR")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    # Build the testbench on the RTL
    with open(args.design, encoding="utf-8") as text:
        design = json.load(text)
    files = design["files"] + args.models + design["bench"]["files"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    objects = os.path.join(args.work, "obj")
    command = shlex.split(args.builder) + ["-Mdir", objects, "-o", "dru_tb"] + files
    print(f"check-line-budget: building the testbench in {objects}", flush=True)
    with open(os.path.join(args.work, "build.log"), "w", encoding="utf-8") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {args.work}/build.log")
    binary = os.path.join(objects, "dru_tb")

    # Run each case alone with ready sinks
    results = []
    for case in args.cases:
        print(f"check-line-budget: running {case}", flush=True)
        log_path = os.path.join(args.work, f"{case}.log")
        try:
            run = subprocess.run([binary, f"+case={case}"] + args.plusarg, capture_output=True, text=True,
                                 timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{case} ran past {args.timeout} s")
        with open(log_path, "w", encoding="utf-8") as log:
            log.write(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        passed = "BENCH PASS" in lines
        failed = any(line.startswith("BENCH FAIL") for line in lines)
        if passed == failed:
            fail(f"{case} gave no verdict, see {log_path}")
        slots = [int(m.group(2)) for m in map(FIGURE.match, lines) if m and m.group(1) == case]
        worst = [int(m.group(1)) for m in map(WORST.match, lines) if m]
        if not slots and not worst:
            fail(f"{case} printed no line slot, see {log_path}")
        slot = max(slots + worst)
        trailers = [int(m.group(1)) for m in map(TRAILER.match, lines) if m]
        overflow = str(sum(trailers)) if trailers else "-"
        reason = next((line for line in lines if line.startswith("BENCH FAIL")), "")
        results.append((case, slot, overflow, passed, reason))

    # Report every case, then judge them all
    print("check-line-budget: case, worst line slot (cycles), label-overflow pixels, limit %d"
          % LIMIT)
    for case, slot, overflow, passed, reason in results:
        verdict = "pass" if passed and slot <= LIMIT else "FAIL"
        print(f"  {case:16s} {slot:6d} {overflow:>8s}  {verdict} {reason}")
    misses = [case for case, slot, _, passed, _ in results if not passed or slot > LIMIT]
    if misses:
        fail(f"{len(misses)} of {len(results)} cases miss the line budget: {', '.join(misses)}")
    print(f"check-line-budget: PASS {len(results)} of {len(results)} cases within {LIMIT} cycles")


if __name__ == "__main__":
    main()
