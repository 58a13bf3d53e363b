#!/usr/bin/env python3
# Setup slack by stage against the stage margins

import argparse
import os
import re
import sys


def fail(text):
    print(f"check-stages: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, encoding="utf-8", errors="replace") as text:
        return text.read()


def find(path, pattern, what):
    found = re.search(pattern, read_text(path), re.M)
    if not found:
        fail(f"no {what} in {path}")
    return found


def read_margins(path):
    text = read_text(path)
    margins = {}
    for stage in ("synth", "place", "cts", "route"):
        found = re.search(rf"^set {stage}\(setup_margin\) (-?[\d.]+)\s*$", text, re.M)
        if not found:
            fail(f"{path} sets no {stage}(setup_margin)")
        margins[stage] = float(found.group(1))
    return margins


def read_step_table(path, label):
    """Read a table of steps and slacks written by a stage: a header, then one row a step."""
    rows = {}
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if header is None:
            header = fields
            if header[:2] != ["step", "setup_wns"]:
                fail(f"{path}:{number}: expected the columns step setup_wns ..., found {line}")
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            rows[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if label not in rows:
        fail(f"no step {label} in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds each stage margin against the setup slack that the next stage loses.")
    parser.add_argument("--config", required=True, help="flow/config.tcl")
    parser.add_argument("--synth", required=True, help="results.rpt of synthesis")
    parser.add_argument("--place", required=True, help="log of the placement stage")
    parser.add_argument("--cts", required=True, help="log of the clock tree stage")
    parser.add_argument("--groute", required=True, help="global_route_slack.txt of the route stage")
    parser.add_argument("--eco", required=True, help="eco_slack.txt of the ECO stage, timed with the extracted parasitics")
    parser.add_argument("--out", required=True, help="table to write (rst)")
    args = parser.parse_args()

    margins = read_margins(args.config)
    print(f"check-stages: margins {', '.join(f'{k} {v:g} ps' for k, v in margins.items())}", flush=True)

    # Slack of each stage as it starts and as it ends, in ps
    # Synthesis times with its margin added to the setup uncertainty, so the
    # margin is added back to give the slack against the constraints.
    reported = float(find(args.synth, r"^worst slack (-?[\d.]+)\s*$", "'worst slack' line").group(1))
    synth = reported + margins["synth"]
    place = find(args.place, r"^place: WNS (-?[\d.]+) ps, TNS \S+ ps, stage margin (-?[\d.]+) ps", "'place: WNS' line")
    cts_start = find(args.cts, r"^cts: before repair WNS (-?[\d.]+) ps", "'cts: before repair WNS' line")
    cts_end = find(args.cts, r"^cts: WNS (-?[\d.]+) ps, .*stage margin (-?[\d.]+) ps", "'cts: WNS' line")
    groute = read_step_table(args.groute, "global_route")
    read_step_table(args.groute, "after_repair")
    eco = read_step_table(args.eco, "before_eco")
    read_step_table(args.eco, "after_eco")
    for stage, found in (("place", place), ("cts", cts_end)):
        if float(found.group(2)) != margins[stage]:
            fail(f"the {stage} log was made with a margin of {found.group(2)} ps, flow/config.tcl sets {margins[stage]:g} ps")
    stages = [
        ("synthesis", "synth", synth, synth),
        ("placement", "place", float(place.group(1)), float(place.group(1))),
        ("clock tree", "cts", float(cts_start.group(1)), float(cts_end.group(1))),
        ("global route", "route", groute["global_route"], groute["after_repair"]),
        ("ECO, extracted", None, eco["before_eco"], eco["after_eco"]),
    ]
    print(f"check-stages: synthesis reports {reported:.1f} ps with its {margins['synth']:g} ps margin in the uncertainty, "
          f"{synth:.1f} ps against the constraints", flush=True)

    # Compare each stage's margin with the loss from its end to the next stage's start
    rows = []
    misses = []
    for (name, key, start, end), (next_name, _, next_start, _) in zip(stages, stages[1:]):
        # Round to the 0.1 ps of the logs, so that a loss equal to its margin is covered
        loss = round(end - next_start, 1)
        covered = loss <= margins[key]
        rows.append((name, start, end, margins[key], next_name, next_start, loss, covered))
        if not covered:
            misses.append(name)
        print(f"check-stages: {name:12s} ends at {end:8.1f} ps, {next_name} starts at {next_start:8.1f} ps: "
              f"loss {loss:7.1f} ps, margin {margins[key]:4g} ps, {'covered' if covered else 'NOT COVERED'}", flush=True)
    last = stages[-1]
    rows.append((last[0], last[2], last[3], None, "", None, None, None))

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    lines = [
        ".. Generated by flow/check_stages.py from the stage logs and flow/config.tcl",
        "",
        "Setup slack by stage",
        "====================",
        "",
        "Worst setup slack in ps at the slow corner. A stage starts before its own repair and ends after it.",
        "The loss is the slack that the next stage starts with below this stage's end, and the stage margin",
        "must cover it. Synthesis slack is by ideal clocks and fan-out wires, before any repair.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - stage",
        "     - start",
        "     - end",
        "     - margin",
        "     - loss to the next stage",
        "     - covered",
    ]
    for name, start, end, margin, _, _, loss, covered in rows:
        lines += [f"   * - {name}", f"     - {start:.1f}", f"     - {end:.1f}",
                  f"     - {margin:g}" if margin is not None else "     -",
                  f"     - {loss:.1f}" if loss is not None else "     -",
                  f"     - {'yes' if covered else 'no'}" if covered is not None else "     -"]
    with open(args.out, "w", encoding="utf-8") as text:
        text.write("\n".join(lines) + "\n")
    print(f"check-stages: table written to {args.out}", flush=True)

    if misses:
        fail(f"stage margins covering the next loss: {len(rows) - 1 - len(misses)} of {len(rows) - 1} (not {', '.join(misses)})")
    print(f"check-stages: PASS stage margins covering the next loss: {len(rows) - 1} of {len(rows) - 1}", flush=True)


if __name__ == "__main__":
    main()
