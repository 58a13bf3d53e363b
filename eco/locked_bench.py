#!/usr/bin/env python3
# Release 1.4's testbench on the patched RTL

import argparse
import json
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def fail(text):
    print(f"locked bench: FAIL {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Runs every run of the base design description's bench, "
                                     "with the base cases, on the RTL of another design description")
    parser.add_argument("--design", required=True, help="the base design.json: bench, runs and cases")
    parser.add_argument("--rtl-from", required=True, help="the design.json whose RTL files are simulated")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--builder", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Build the base bench on the other RTL
    try:
        base = json.load(open(args.design))
        changed = json.load(open(args.rtl_from))
    except (OSError, ValueError) as error:
        fail(f"cannot read a design description: {error}")
    files = changed["files"] + args.models + base["bench"]["files"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    objects = os.path.join(args.work, "obj")
    command = shlex.split(args.builder) + ["-Mdir", objects, "-o", "dru_tb"] + files
    print(f"locked bench: building {base['bench']['files'][0]} on {len(changed['files'])} files of "
          f"{args.rtl_from} in {objects}", flush=True)
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {args.work}/build.log")
    binary = os.path.join(objects, "dru_tb")
    period = base["clocks"][0]["period_ns"]

    # Run each run of the base bench with the base cases
    def run(number, plusargs):
        log_path = os.path.join(args.work, f"run_{number:02d}.log")
        line = shlex.split(plusargs) + [f"+period_ns={period}"]
        try:
            result = subprocess.run([binary] + line, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"locked bench: ran past {args.timeout} s\n"
        with open(log_path, "w") as log:
            log.write(output)
        lines = output.splitlines()
        verdict = next((text for text in lines if text.startswith("BENCH FAIL")), None)
        if verdict is None:
            verdict = "BENCH PASS" if "BENCH PASS" in lines else "no verdict"
        return number, plusargs, log_path, verdict

    runs = list(enumerate(base["bench"]["plusargs"], 1))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(*item), runs))
    for number, plusargs, log_path, verdict in results:
        print(f"locked bench: run {number:2d} {verdict[:150]}", flush=True)
    if any(verdict == "no verdict" for _, _, _, verdict in results):
        fail("a run gave no verdict")
    print(f"locked bench: {sum(v.startswith('BENCH FAIL') for *_, v in results)} of {len(results)} runs failed, "
          f"logs in {args.work}", flush=True)


if __name__ == "__main__":
    main()
