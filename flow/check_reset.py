#!/usr/bin/env python3
# Reset check from an unknown state

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = "tests/reset_x_tb.sv"
TOP = "reset_x_tb"
RESULT = re.compile(r"^reset_x: (PASS|FAIL) unknown control outputs after reset: (\d+) of (\d+)$")
STEP = re.compile(r"^reset_x: ")


def fail(text):
    print(f"check-reset: FAIL {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulates both resets from an unknown state and checks the control outputs.")
    parser.add_argument("--netlist", required=True, help="gate netlist, such as build/dru/synth/dru.v")
    parser.add_argument("--cells", required=True, help="cell models written by flow/cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list and top are added")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    # Check the inputs
    for path in [BENCH, args.netlist, args.cells] + args.macros:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "reset_files.f")
    with open(file_list, "w", encoding="utf-8") as text:
        text.write("\n".join(os.path.abspath(p) for p in [BENCH, args.netlist, args.cells] + args.macros) + "\n")
    print(f"check-reset: netlist {args.netlist}, four states, every flop unknown at the start", flush=True)

    # Run the simulation
    command = shlex.split(args.simulator) + ["--top", TOP, "-f", file_list]
    log_path = os.path.join(args.work, "reset.log")
    print(f"check-reset: running {' '.join(command)}", flush=True)
    result = None
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                if STEP.match(line):
                    print(line, flush=True)
                found = RESULT.match(line)
                if found:
                    result = found
            code = process.wait(timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"simulation took longer than {args.timeout} s")

    # Judge the result line and the exit code together
    if result is None:
        fail(f"no result line from the testbench (exit code {code}, log {log_path})")
    verdict, unknown, total = result.group(1), int(result.group(2)), int(result.group(3))
    if verdict == "PASS" and code != 0:
        fail(f"simulator exit code {code} after a passing testbench (log {log_path})")
    if verdict == "FAIL" or unknown:
        fail(f"unknown control outputs after reset: {unknown} of {total}")
    print(f"check-reset: PASS unknown control outputs after reset: {unknown} of {total}", flush=True)


if __name__ == "__main__":
    main()
